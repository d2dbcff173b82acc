# ======================================================================
# handoff_sdc.tcl : constraints of one mode on the routed layout
# ======================================================================

set design $::env(DESIGN)
set mode   $::env(MODE)
set build  $::env(BUILD_DIR)
set macros $::env(MACROS)
set views  $build/views

source flow/platform.tcl
set_thread_count 4
if {[info exists ::env(PARTITION_VIEW)] && $::env(PARTITION_VIEW) ne ""} {
  read_liberty $::env(PARTITION_VIEW)
}
read_db $build/final.odb

# The port budgets count from the mean clock arrival of the routed tree,
# and the file is written with the clocks propagated.
set ::clock_tree_built 1
read_sdc constraints/${design}_${mode}.sdc
set_propagated_clock [all_clocks]

file mkdir $views
write_sdc $views/${design}_${mode}.sdc
