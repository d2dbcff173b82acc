# ======================================================================
# views.tcl : table_partition timing view and SPEF of one corner
# ======================================================================

set design  table_partition
set macros  {fakeram_256x64}
set build   $::env(BUILD_DIR)
set corner  $::env(CORNER)
set corners [list $corner]
set views   $build/views

# One corner a session: with several loaded, every view would get the
# slow corner's clock-to-output and hide hold at the top.
source flow/table_partition/corners.tcl
read_db $build/final.odb
source flow/rules.tcl

# ---------------------------------------------------------------- constraints
# The model is written without input drivers, because it would count
# the clock port's driver into every arc. The mode pins stay free, so
# that the scan and MBIST arcs are in the view too.
rename set_driving_cell kept_set_driving_cell
proc set_driving_cell {args} {}

set ::clock_tree_built 1
read_sdc constraints/${design}_func.sdc

rename set_driving_cell {}
rename kept_set_driving_cell set_driving_cell

unset_case_analysis [get_ports {mbist_select scan_en}]
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------- views
file mkdir $views
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/${design}_${corner}.spef
read_spef  $views/${design}_${corner}.spef

write_timing_model -corner $corner -library_name ${design}_${corner} $views/${design}_${corner}.lib
