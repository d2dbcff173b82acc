# ======================================================================
# synth.tcl : gatesyn synthesis of one level at SS
# ======================================================================

lassign $argv design out_dir partition_lib

set platform  $::env(FLOW_HOME)/platforms/asap7
set lib_dir   $platform/lib/NLDM
set lef_dir   $platform/lef

set macros(table_partition) {fakeram_256x64}
set macros(neuquen_hje)     {fakeregfile_128x64 fakeram7_64x256}

# ---------------------------------------------------------------- libraries
# LVT comes first: it gives the time unit (ps), the flops and the clock
# buffers. Other flavours are only mixed in where slack needs them.
set flavours {L}
if {[info exists ::env(FLAVOURS)]} {
  set flavours $::env(FLAVOURS)
}

foreach flavour $flavours {
  foreach group {INVBUF SIMPLE AO OA} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${flavour}VT_SS_nldm_2*.lib.gz]
  }
  read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${flavour}VT_SS_nldm_2*.lib]
}

# macro views last, in ns and pF
foreach macro $macros($design) {
  read_liberty $lib_dir/$macro.lib
}
if {$partition_lib ne ""} {
  read_liberty $partition_lib
}

read_lef -tech $lef_dir/asap7_tech_1x_201209.lef
foreach flavour $flavours {
  read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $macros($design) {
  read_lef $lef_dir/$macro.lef
}

# ---------------------------------------------------------------- cells
# DFFHQx4 has no scan twin, so every flop maps to DFFHQN and is swapped
# for SDFH after the floorplan. The rest is what the platform bars.
set barred {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_ASAP7*}

# ---------------------------------------------------------------- clock gating
# At the top, register enables become clock gates, because its wide
# holding registers cost a multiplexer per bit otherwise. The partition
# keeps its one root gate. Layout ties each gate's SE pin to the scan
# enable.
if {$design eq "table_partition"} {
  lappend barred ICG*
} else {
  set_clock_gating -cells ICGx2_ASAP7_75t_L -min_bits 8
}
set_dont_use $barred

# ---------------------------------------------------------------- sources
set sources {}
set includes {}
# A patched copy of the sources names its own list.
set list_file rtl/files.f
if {[info exists ::env(SYNTH_FILE_LIST)]} {
  set list_file $::env(SYNTH_FILE_LIST)
}
set list_dir  [file dirname $list_file]
set handle [open $list_file]
foreach line [split [read $handle] \n] {
  regsub {(//|#).*$} $line {} line
  foreach word $line {
    if {[regexp {^\+incdir\+(.*)$} $word -> folder]} {
      lappend includes $folder
    } elseif {[regexp {\.s?v$} $word]} {
      if {![file exists $word]} {
        set word [file join $list_dir $word]
      }
      # simulation models stay out: the macros come from Liberty
      if {![string match models/* $word]} {
        lappend sources $word
      }
    }
  }
}
close $handle

set read_options [list -top $design]
foreach folder $includes {
  lappend read_options -include $folder
}
if {$design ne "table_partition"} {
  lappend read_options -blackbox table_partition
}
read_rtl {*}$read_options {*}$sources

# ---------------------------------------------------------------- design rules
# The RTL check pairs registers by name and stored value.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set threads 8
if {[info exists ::env(SYNTH_THREADS)]} {
  set threads $::env(SYNTH_THREADS)
}
set_thread_count $threads

# ---------------------------------------------------------------- constraints
read_sdc -read_dir /opt/signoff constraints/${design}_func.sdc

# The kit cells inside the clock gate and static buffer wrappers stay as
# written, also where an enable is constant in a mode.
set wrapped [get_cells -hierarchical -quiet {*u_icg *u_buf}]
if {[llength $wrapped]} {
  set_dont_touch $wrapped
}

# ---------------------------------------------------------------- build
file mkdir $out_dir
synthesize -stages $out_dir/stages
write_hints $out_dir/stages

report_results                 > $out_dir/synth_results.txt
report_cell_usage              > $out_dir/synth_cells.txt
report_estimate -path_count 4  > $out_dir/synth_estimate.txt
report_checks -path_count 20   > $out_dir/synth_paths.txt

write_netlist $out_dir/synth.v
