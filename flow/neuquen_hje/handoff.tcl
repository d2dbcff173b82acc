# ======================================================================
# handoff.tcl : neuquen_hje netlist, SDC and SPEF of each corner
# ======================================================================

set design  neuquen_hje
set macros  {fakeregfile_128x64 fakeram7_64x256}
set build   $::env(BUILD_DIR)
set views   $build/views

source flow/neuquen_hje/corners.tcl
read_db $build/final.odb
source flow/rules.tcl

set ::clock_tree_built 1
read_sdc constraints/${design}_func.sdc
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------- views
file mkdir $views
write_verilog -remove_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL TAPCELL_ASAP7_75t_L} $views/${design}.v
write_sdc     $views/${design}.sdc

# The kit has one set of extraction rules, so every corner takes the
# final extraction.
foreach corner $::env(CORNERS) {
  file copy -force $build/final.spef $views/${design}_${corner}.spef
}
