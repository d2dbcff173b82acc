# ======================================================================
# release_1_2_final.tcl : release 1.2 database, parasitics and netlist
# ======================================================================

set design neuquen_hje
set macros {fakeregfile_128x64 fakeram7_64x256}
set build  $::env(BUILD_DIR)

source flow/neuquen_hje/corners.tcl
set_thread_count 4

# ---------------------------------------------------------------- design
# The spliced DEF is the layout. The dont_touch marks that a DEF does
# not hold are set again from the patched database's list.
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavour $flavours {
  read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $lef_dir/$macro.lef
}
read_lef $::env(PARTITION_LEF)
read_def $build/spliced.def

set block [ord::get_db_block]
set handle [open $build/dont_touch.txt]
foreach line [split [string trim [read $handle]] \n] {
  lassign $line kind name
  if {$kind eq "cell"} {
    [$block findInst $name] setDoNotTouch 1
  } else {
    [$block findNet $name] setDoNotTouch 1
  }
}
close $handle

write_db  $build/final.odb
write_def $build/final.def

# ---------------------------------------------------------------- views
file mkdir $build/views
write_verilog -remove_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL TAPCELL_ASAP7_75t_L} \
  $build/views/${design}.v

# ---------------------------------------------------------------- parasitics
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
