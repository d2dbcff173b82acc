# ======================================================================
# gate_clock_slew.tcl : clock slew at the clock gates' clock pins at TT
# ======================================================================

# A report, not a check: it prints the worst rising and falling slew at
# the CLK pin of every clock gate of one level, at TT with that level's
# TT parasitics. The registers' clock pins are sign-off's (clocks check)
# and are not measured here. It fails only when it cannot measure: a
# missing input, no clock gate, or a pin without a slew.
#
# Environment: LEVEL, DEF, SPEF (TT); for the top also PARTITION_LEF and
# PARTITION_LIB (the partition's TT timing view).

set level $::env(LEVEL)
set name  gate_clock_slew_$level

proc fail {name message} {
  puts "error: $message"
  puts "REPORT FAIL $name no_figure"
  exit 1
}

set macro_names(table_partition) {fakeram_256x64}
set macro_names(neuquen_hje)     {fakeregfile_128x64 fakeram7_64x256}

set inputs [list $::env(DEF) $::env(SPEF) constraints/${level}_func.sdc]
if {$level eq "neuquen_hje"} {
  lappend inputs $::env(PARTITION_LEF) $::env(PARTITION_LIB)
}
foreach path $inputs {
  if {![file exists $path]} {
    fail $name "missing input $path"
  }
}

if {[catch {
  # ---------------------------------------------------------------- views at TT
  set platform $::env(FLOW_HOME)/platforms/asap7
  set flavours [expr {[info exists ::env(FLAVOURS)] ? $::env(FLAVOURS) : "L"}]

  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavour $flavours {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    foreach group {INVBUF SIMPLE AO OA} {
      read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_TT_nldm_2*.lib.gz]
    }
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}VT_TT_nldm_2*.lib]
  }
  foreach macro $macro_names($level) {
    read_lef     $platform/lef/$macro.lef
    read_liberty $platform/lib/NLDM/$macro.lib
  }
  if {$level eq "neuquen_hje"} {
    read_lef     $::env(PARTITION_LEF)
    read_liberty $::env(PARTITION_LIB)
  }

  read_def $::env(DEF)
  read_spef $::env(SPEF)
  set ::clock_tree_built 1
  read_sdc constraints/${level}_func.sdc
  set_propagated_clock [all_clocks]

  # ---------------------------------------------------------------- clock pins
  # all_registers leaves the clock gates out, so they are found by master
  set count 0
  foreach edge {rise fall} {
    set worst($edge) -1.0
    set where($edge) ""
  }
  set missing {}
  foreach cell [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"] {
    set pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
    incr count
    foreach edge {rise fall} {
      set slew [get_property $pin slew_max_$edge]
      if {![string is double -strict $slew] || $slew < 0 || $slew > 1e6} {
        lappend missing [get_full_name $pin]
        continue
      }
      if {$slew > $worst($edge)} {
        set worst($edge) $slew
        set where($edge) [get_full_name $pin]
      }
    }
  }
} error]} {
  fail $name $error
}

if {$count == 0} {
  fail $name "no clock gate found"
}
if {[llength $missing]} {
  fail $name "no slew at [llength $missing] clock pins, first [lindex $missing 0]"
}

# ---------------------------------------------------------------- figures
foreach edge {rise fall} {
  puts [format "gate %-4s %6.1f ps at TT, worst of %d clock gates: %s" $edge $worst($edge) $count $where($edge)]
}
puts [format "REPORT PASS %s gates_%d_worst_%.1f_ps" $name $count [expr {max($worst(rise), $worst(fall))}]]
