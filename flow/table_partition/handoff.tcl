# ======================================================================
# handoff.tcl : table_partition abstract, netlist, SDC and scan chains
# ======================================================================

set design  table_partition
set macros  {fakeram_256x64}
set build   $::env(BUILD_DIR)
set corners {ss}
set views   $build/views

source flow/table_partition/corners.tcl
read_db $build/final.odb
source flow/rules.tcl

set ::clock_tree_built 1
read_sdc constraints/${design}_func.sdc
set_propagated_clock [all_clocks]
read_spef $build/final.spef

# ---------------------------------------------------------------- views
file mkdir $views
write_abstract_lef $views/${design}.lef
write_verilog      -remove_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L TAPCELL_ASAP7_75t_L} $views/final.v
write_sdc          $views/${design}.sdc

set chain_file $views/${design}_scan_chains.txt
source flow/table_partition/scan_chains.tcl
