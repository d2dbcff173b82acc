# ======================================================================
# grt.tcl : neuquen_hje global route and repair on its wires
# ======================================================================

set design  neuquen_hje
set macros  {fakeregfile_128x64 fakeram7_64x256}
set build   $::env(BUILD_DIR)
set reports $build/reports

source flow/neuquen_hje/corners.tcl
read_db $build/cts.odb

set ::clock_tree_built 1
read_sdc constraints/${design}_func.sdc
source flow/neuquen_hje/layout_modes.tcl
set_propagated_clock [all_clocks]

source flow/rules.tcl
unset_dont_use {SDFH*}
set_routing_layers -signal M2-M7 -clock M4-M7
file mkdir $reports

# ---------------------------------------------------------------- route
# 15% of every layer's tracks is held back for the detailed router, as
# in the partition. The platform's quarter left 4,048 tracks across the
# spine's axis, where the memories stand, for 4,053 nets (GRT-1285).
set_global_routing_layer_adjustment M2-M7 0.15

global_route \
  -congestion_iterations 50 \
  -congestion_report_file $reports/grt_congestion.rpt \
  -guide_file $build/grt.guide

estimate_parasitics -global_routing
foreach corner $corners {
  puts [format "grt route %s: setup %.1f ps, hold %.1f ps" $corner \
    [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}

# ---------------------------------------------------------------- repair
# The routed wires read later than the placement's estimate and undo
# part of the hold repair at FF, so both are repaired again and the
# touched nets routed anew. Design repair keeps a fifth of each slew
# limit in hand: the broadcast request bus, which crosses the spine to
# the east partitions, reached 380 ps against 320 once its repaired
# nets were routed again with a tenth.
source flow/run_hook.tcl
run_hook repair_settings

global_route -start_incremental
repair_design -slew_margin 20
repair_timing -setup -setup_margin 20
repair_timing -hold -hold_margin 10
detailed_placement
check_placement
global_route -end_incremental -guide_file $build/grt.guide

estimate_parasitics -global_routing
report_design_area
foreach corner $corners {
  puts [format "grt %s: setup %.1f ps (tns %.1f), hold %.1f ps (tns %.1f)" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}

# ---------------------------------------------------------------- results
write_db  $build/grt.odb
write_def $build/grt.def
