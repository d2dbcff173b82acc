# ======================================================================
# top_views.tcl : neuquen_hje timing view of one corner
# ======================================================================

set design  neuquen_hje
set macros  {fakeregfile_128x64 fakeram7_64x256}
set build   $::env(BUILD_DIR)
set corner  $::env(CORNER)
set corners [list $corner]
set views   $build/views

# One corner a session: with several loaded, every view would get the
# slow corner's clock-to-output and hide hold at the chip.
source flow/neuquen_hje/corners.tcl
set_thread_count 4
read_db $build/final.odb

# ---------------------------------------------------------------- constraints
# The model is written without input drivers, because it would count
# the clock port's driver into every arc. The mode pins stay free, so
# that the scan, TAP and MBIST arcs are in the view too.
rename set_driving_cell kept_set_driving_cell
proc set_driving_cell {args} {}

set ::clock_tree_built 1
read_sdc constraints/${design}_func.sdc

rename set_driving_cell {}
rename kept_set_driving_cell set_driving_cell

unset_case_analysis [get_ports scan_en]
unset_case_analysis $test_mode_pin
unset_case_analysis $mbist_select_pin
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------- view
read_spef $build/final.spef
file mkdir $views
write_timing_model -corner $corner -library_name ${design}_${corner} $views/${design}_${corner}.lib
