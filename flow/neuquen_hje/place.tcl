# ======================================================================
# place.tcl : neuquen_hje global placement and design repair
# ======================================================================

set design  neuquen_hje
set macros  {fakeregfile_128x64 fakeram7_64x256}
set build   $::env(BUILD_DIR)

source flow/platform.tcl
if {[info exists ::env(PARTITION_VIEW)] && [file exists $::env(PARTITION_VIEW)]} {
  read_liberty $::env(PARTITION_VIEW)
}
read_db $build/floorplan.odb
read_sdc constraints/${design}_func.sdc

# The layout serves every mode at once: with the scan enable, test mode
# and MBIST select free, the shift, MBIST and functional paths are
# placed and repaired together.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_pins {u_tap.u_test_mode_buf.u_buf/Y u_mbist_ctrl.u_mbist_select_buf.u_buf/Y}]

source flow/rules.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# ---------------------------------------------------------------- placement
# The top's cells take about 30% of the spine and channel rows, so the
# target density only bounds the clusters at the pins and memories.
set density 0.60

global_placement -timing_driven -density $density
estimate_parasitics -placement

# ---------------------------------------------------------------- repair
repair_design
detailed_placement
improve_placement
check_placement

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns

# ---------------------------------------------------------------- results
write_db  $build/place.odb
write_def $build/place.def
