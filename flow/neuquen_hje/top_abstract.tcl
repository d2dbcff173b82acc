# ======================================================================
# top_abstract.tcl : neuquen_hje abstract for the chip
# ======================================================================

set design neuquen_hje
set build  $::env(BUILD_DIR)
set views  $build/views

set_thread_count 4
read_db $build/final.odb

file mkdir $views
write_abstract_lef $views/${design}.lef
