# ======================================================================
# grt.tcl : table_partition global route and repair on its wires
# ======================================================================

set design  table_partition
set macros  {fakeram_256x64}
set build   $::env(BUILD_DIR)

source flow/table_partition/corners.tcl
read_db $build/cts.odb

set ::clock_tree_built 1
read_sdc constraints/${design}_func.sdc
unset_case_analysis [get_ports {mbist_select scan_en}]
set_propagated_clock [all_clocks]
source flow/rules.tcl
source flow/table_partition/report.tcl

# ---------------------------------------------------------------- route
# The port buffers crowd the east edge, where a fifth of the tracks
# held back left the global route just over capacity. The detailed
# router closes with 15% held back.
set_global_routing_layer_adjustment M2-M6 0.15

global_route \
  -congestion_iterations 50 \
  -congestion_report_file $build/reports/grt_congestion.rpt \
  -guide_file $build/grt.guide

estimate_parasitics -global_routing
stage_report $build grt_route

# ---------------------------------------------------------------- repair
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 10
detailed_placement
check_placement
global_route -end_incremental -guide_file $build/grt.guide

estimate_parasitics -global_routing
report_design_area
stage_report $build grt

# ---------------------------------------------------------------- results
write_db  $build/grt.odb
write_def $build/grt.def
