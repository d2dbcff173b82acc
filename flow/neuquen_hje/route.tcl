# ======================================================================
# route.tcl : neuquen_hje detailed route, fill and routed database
# ======================================================================

set design  neuquen_hje
set macros  {fakeregfile_128x64 fakeram7_64x256}
set build   $::env(BUILD_DIR)
set reports $build/reports

source flow/neuquen_hje/corners.tcl
read_db $build/grt.odb

set ::clock_tree_built 1
read_sdc constraints/${design}_func.sdc
source flow/neuquen_hje/layout_modes.tcl
set_propagated_clock [all_clocks]

source flow/rules.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
file mkdir $reports

# ---------------------------------------------------------------- decaps
# Half of every row gap, which leaves the other half, next to the cells,
# for the buffers of the repair on the routed wires.
set decap_share 0.5
source flow/decaps.tcl

# ---------------------------------------------------------------- detailed route
read_guides $build/grt.guide
source flow/neuquen_hje/pin_guard.tcl
file delete -force $reports/route_drc.rpt

detailed_route \
  -output_drc $reports/route_drc.rpt \
  -verbose 1

# A second call goes on from the first one's wires where that left
# violations: on the pins of the partitions it took 192 down to 48.
set left 0
if {[file exists $reports/route_drc.rpt]} {
  set handle [open $reports/route_drc.rpt]
  set left [regexp -all {violation type} [read $handle]]
  close $handle
}
if {$left > 0} {
  detailed_route \
    -output_drc $reports/route_drc.rpt \
    -verbose 1
}

foreach guard $guards {
  odb::dbObstruction_destroy $guard
}

# ---------------------------------------------------------------- fill and checks
# Plain fillers only, of both flavours, since a gap takes the implant of
# the cells beside it; decaps placed after routing can come too close to
# the wires.
filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
global_connect
check_placement
source flow/table_partition/taps.tcl

# ---------------------------------------------------------------- results
# The database and DEF are written ahead of extraction, which drops the
# router's patches.
write_db  $build/route.odb
write_def $build/route.def

# ---------------------------------------------------------------- extracted timing
# The SPEF is read once a corner: read once, it left hold at FF a few
# ps off sign-off's. Shorts that the router left only warn here, since
# the ECO stage routes again.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -allow_connection_faults
write_spef $build/route.spef
foreach corner $corners {
  read_spef -corner $corner $build/route.spef
}

report_design_area
foreach corner $corners {
  puts [format "route %s: setup %.1f ps (tns %.1f), hold %.1f ps (tns %.1f)" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/route_electrical.txt
