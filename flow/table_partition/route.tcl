# ======================================================================
# route.tcl : table_partition detailed route, fill and final database
# ======================================================================

set design  table_partition
set macros  {fakeram_256x64}
set build   $::env(BUILD_DIR)

source flow/table_partition/corners.tcl
read_db $build/grt.odb

set ::clock_tree_built 1
read_sdc constraints/${design}_func.sdc
unset_case_analysis [get_ports {mbist_select scan_en}]
set_propagated_clock [all_clocks]
source flow/rules.tcl
source flow/table_partition/report.tcl

# ---------------------------------------------------------------- decaps
# Half of every row gap, as at the top, although no repair follows the
# route here.
set decap_share 0.5
source flow/decaps.tcl

# ---------------------------------------------------------------- detailed route
read_guides $build/grt.guide

detailed_route \
  -output_drc $build/reports/route_drc.rpt \
  -verbose 1

# ---------------------------------------------------------------- fill and checks
# Plain fillers only: decaps placed after routing can come too close to
# the wires.
filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L}
global_connect
check_placement
source flow/table_partition/taps.tcl

# ---------------------------------------------------------------- results
# The database is written ahead of extraction, which drops the router's
# patches.
write_db  $build/final.odb
write_def $build/final.def

# ---------------------------------------------------------------- extracted timing
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
read_spef  $build/final.spef
report_design_area
stage_report $build route
