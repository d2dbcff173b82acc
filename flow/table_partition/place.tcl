# ======================================================================
# place.tcl : table_partition global placement and design repair
# ======================================================================

set design  table_partition
set macros  {fakeram_256x64}
set build   $::env(BUILD_DIR)

source flow/platform.tcl
read_db $build/floorplan.odb
read_sdc constraints/${design}_func.sdc

# The layout serves every mode at once: with the mode pins free, the
# MBIST paths into the banks and the scan enable tree are timed and
# repaired together with the functional paths.
unset_case_analysis [get_ports {mbist_select scan_en}]

source flow/rules.tcl

# ---------------------------------------------------------------- placement
set density 0.60

global_placement -timing_driven -density $density

# ---------------------------------------------------------------- spares
# Every flop of the partition runs on its one gated clock, and the spare
# flop does too.
set block        [ord::get_db_block]
set spare_pitch  24
set spare_clock  [[[$block findInst u_clock_gate.u_icg] findITerm GCLK] getNet]
set spare_enable [[$block findBTerm scan_en] getNet]
source flow/spares.tcl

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
