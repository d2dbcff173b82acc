# ======================================================================
# timing.tcl : table_partition timing of one mode after a stage
# ======================================================================

set design  table_partition
set macros  {fakeram_256x64}
set build   $::env(BUILD_DIR)
set stage   $::env(STAGE)
set mode    $::env(MODE)
set corners {ss tt ff}

source flow/table_partition/corners.tcl
read_db $build/$stage.odb

set ::clock_tree_built 1
read_sdc constraints/${design}_${mode}.sdc
set_propagated_clock [all_clocks]
source flow/rules.tcl
source flow/table_partition/report.tcl

# The timer passes no clock edge through an ICG whose SE is held at 1,
# which would leave every register untimed in shift. The level is moved
# from the port to the scan flops' SE pins, so the gate stays free.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  foreach flop [get_cells -filter "ref_name =~ SDFH*"] {
    set_case_analysis 1 [get_pins [get_full_name $flop]/SE]
  }
}

# ---------------------------------------------------------------- parasitics
switch $stage {
  cts {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
  grt {
    read_guides $build/grt.guide
    estimate_parasitics -global_routing
  }
  default {
    read_spef $build/$stage.spef
  }
}

stage_report $build ${stage}_${mode}
