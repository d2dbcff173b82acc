# ======================================================================
# cts.tcl : table_partition clock tree and timing repair at SS and FF
# ======================================================================

set design  table_partition
set macros  {fakeram_256x64}
set build   $::env(BUILD_DIR)

source flow/table_partition/corners.tcl
read_db $build/scan.odb
read_sdc constraints/${design}_func.sdc
unset_case_analysis [get_ports {mbist_select scan_en}]
source flow/rules.tcl

set block [ord::get_db_block]

# ---------------------------------------------------------------- banks off the tree
# The tree builder would give the banks a macro tree of their own,
# clocked well before the flops around them. Their clock pins are taken
# off the gated net here and hung on the register tree afterwards.
set gated_net [[[$block findInst u_clock_gate.u_icg] findITerm GCLK] getNet]
set bank_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    $pin disconnect
    lappend bank_pins $pin
  }
}

# ---------------------------------------------------------------- tree
# Clock wires are estimated on M5, where the trunks go, and not by the
# platform's mean value, which is more than twice as resistive.
set_wire_rc -clock -layer M5

# The skew bound, an option of the router's own, comes in CTS_ARGS.
set tree_args {}
if {[info exists ::env(CTS_ARGS)]} {
  set tree_args $::env(CTS_ARGS)
}

clock_tree_synthesis \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  {*}$tree_args

# ---------------------------------------------------------------- banks on the tree
# Each bank takes the leaf buffer nearest its clock pin, among the leaves
# that clock functional flops, so that no bank hangs on a leaf of spare
# flops alone.
set leaf_drivers {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || $net eq $gated_net} {
    continue
  }
  set sinks 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[string match SDFH* [[[$iterm getInst] getMaster] getName]] && ![string match spare_* [[$iterm getInst] getName]]} {
      incr sinks
    }
  }
  if {$sinks > 0 && $driver ne ""} {
    lappend leaf_drivers [list $net $driver]
  }
}

foreach pin $bank_pins {
  lassign [$pin getAvgXY] found x y
  set best ""
  set best_distance 0
  foreach leaf $leaf_drivers {
    lassign $leaf net driver
    lassign [[$driver findITerm Y] getAvgXY] found dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $pin connect $best
  puts "bank [[$pin getInst] getName] on [$best getName], [format %.1f [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]] um from its driver"
}

# ---------------------------------------------------------------- constraints again
# The port budgets count from the mean clock arrival at the registers,
# which is known only now.
set ::clock_tree_built 1
read_sdc constraints/${design}_func.sdc
unset_case_analysis [get_ports {mbist_select scan_en}]
set_propagated_clock [all_clocks]

estimate_parasitics -placement
source flow/table_partition/report.tcl
stage_report $build cts_tree

# ---------------------------------------------------------------- repair
# Hold keeps 10 ps in hand at both corners, because the partition's
# paths read 4 to 6 ps worse in the flat timing of the top.
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 10
detailed_placement
check_placement

estimate_parasitics -placement
report_design_area
stage_report $build cts

# ---------------------------------------------------------------- results
write_db  $build/cts.odb
write_def $build/cts.def
