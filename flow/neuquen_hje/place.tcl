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

source flow/neuquen_hje/layout_modes.tcl

source flow/rules.tcl

# Scan flops stand in the netlist from the floorplan on, and repair may
# size them. Barred with the rest of SDF*, a loaded flop kept x1: the
# worst setup path at SS started at an SDFHx1 with 13 fF on its QN
# (134 ps, 173 ps of slew).
unset_dont_use {SDFH*}
set_routing_layers -signal M2-M7 -clock M4-M7

# ---------------------------------------------------------------- static buffers
# The mode constraints hold the outputs of the two static buffers, which
# timing-driven placement would otherwise drop as plain buffers.
set_dont_touch [get_cells {*u_test_mode_buf* *u_mbist_select_buf*}]

source flow/run_hook.tcl
run_hook repair_settings

# ---------------------------------------------------------------- placement
# The floorplan sizes the top's rows for its cells at 55%, and the row
# halos round the blocks leave the placer some 68%, which it raises by
# the timing repair it does on the way.
set density 0.70

global_placement -timing_driven -density $density

# ---------------------------------------------------------------- repair
# The qualified scan enable reaches every scan flop and clock gate, over
# 13,000 pins: a fanout limit gives it, and the other wide enables, a
# buffer tree.
set_max_fanout 24 [current_design]

estimate_parasitics -placement
repair_design

# ---------------------------------------------------------------- placed timing
# Some front-end cones are placed far from the register they feed, which
# stands at its port, and their last gates drive 100 um of unbuffered wire
# (149 ps of slew into the s_axis_tready register). Setup repair sizes
# the cells of the failing paths alone, with ideal clocks, before the
# chains are stitched.
repair_timing -setup -setup_margin 0 -few_cells -skip_pin_swap

# ---------------------------------------------------------------- spares
# Spare flops take the root clock, so that a patch can give a new
# register any branch, and join the chains with the root's own flops.
set block        [ord::get_db_block]
set spare_pitch  24
set spare_clock  [[$block findBTerm clk] getNet]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [string match *u_gate_front* [$inst getName]]} {
    set spare_enable [[$inst findITerm SE] getNet]
  }
}
source flow/spares.tcl

# ---------------------------------------------------------------- scan chains
# The chains are stitched once the repair is done, so that no buffer
# stands between two cells of a chain in the placed design.
source flow/neuquen_hje/scan_chains.tcl

# ---------------------------------------------------------------- port buffers
# Every switching port gets a buffer of its own. They go in after the
# stitching, so that the scan outputs, tied low until then, get theirs.
buffer_ports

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
