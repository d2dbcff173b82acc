# ======================================================================
# cts.tcl : neuquen_hje clock trees and timing repair at SS and FF
# ======================================================================

set design  neuquen_hje
set macros  {fakeregfile_128x64 fakeram7_64x256}
set build   $::env(BUILD_DIR)
set reports $build/reports

source flow/neuquen_hje/corners.tcl
read_db $build/place.odb
read_sdc constraints/${design}_func.sdc
source flow/neuquen_hje/layout_modes.tcl

source flow/rules.tcl
unset_dont_use {SDFH*}
set_routing_layers -signal M2-M7 -clock M4-M7

set block [ord::get_db_block]
file mkdir $reports

# ---------------------------------------------------------------- memories off the tree
# The tree builder would put the memories on a macro tree of their own,
# clocked well before the flops around them. Their clock pins come off
# here, with the flops that shared their net, and go back on the
# register tree next to those flops once it is built. Flops behind the
# leaf clock gates are no candidates, since their clock is gated
# further, and spare flops are none either.
set memory_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] eq "table_partition"} {
    continue
  }
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [[$pin getMTerm] getName] ni {clk wclk rclk}} {
      continue
    }
    set neighbours {}
    foreach other [$net getITerms] {
      if {[string match SDFH* [[[$other getInst] getMaster] getName]] && ![string match spare_* [[$other getInst] getName]]} {
        lappend neighbours $other
      }
    }
    lappend memory_pins [list $pin $net $neighbours]
  }
}
foreach record $memory_pins {
  [lindex $record 0] disconnect
}

# ---------------------------------------------------------------- tree
# Clock wires are estimated on M5, where the trunks go, and not by the
# platform's mean value, which is more than twice as resistive. The
# partitions' clk pins are sinks with the insertion delay of their
# timing views.
set_wire_rc -clock -layer M5

set tree_args {}
if {[info exists ::env(CTS_ARGS)]} {
  set tree_args $::env(CTS_ARGS)
}

clock_tree_synthesis \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  {*}$tree_args

# ---------------------------------------------------------------- memories on the tree
# Each memory clock pin takes the leaf net, among those that now clock
# the flops of its former net, whose driver stands nearest, through a
# buffer of its own beside the pin. A memory clock pin loads 25 fF, as
# much as fifty flops: hung on a leaf directly, it slowed that leaf's
# edges to 91 ps at TT against sign-off's 60.
set units      [$block getDbUnitsPerMicron]
set pin_buffer BUFx12_ASAP7_75t_L
set pin_offset [expr {3 * $units}]
foreach record $memory_pins {
  lassign $record pin old_net neighbours
  lassign [$pin getAvgXY] found x y

  set best $old_net
  set best_distance -1
  foreach other $neighbours {
    set net [$other getNet]
    foreach term [$net getITerms] {
      if {![$term isOutputSignal]} {
        continue
      }
      lassign [$term getAvgXY] found driver_x driver_y
      set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  $pin connect $best

  set memory [$pin getInst]
  set box    [$memory getBBox]
  if {$x - [$box xMin] < [$box xMax] - $x} {
    set buffer_x [expr {[$box xMin] - $pin_offset}]
  } else {
    set buffer_x [expr {[$box xMax] + $pin_offset}]
  }
  set pin_name [format "%s/%s" [$memory getName] [[$pin getMTerm] getName]]
  set buffer [insert_buffer -buffer_cell $pin_buffer -load_pins [get_pins $pin_name] \
    -location [list [expr {double($buffer_x) / $units}] [expr {double($y) / $units}]] \
    -buffer_name memory_clock -net_name memory_clock]
  [$pin getNet] setSigType CLOCK

  puts [format "memory %s on %s, %.1f um from its driver" $pin_name [$best getName] \
    [expr {double(max($best_distance, 0)) / $units}]]
}

# ---------------------------------------------------------------- constraints again
# The port budgets count from the mean clock arrival at the registers,
# which is known only now.
set ::clock_tree_built 1
read_sdc constraints/${design}_func.sdc
source flow/neuquen_hje/layout_modes.tcl
set_propagated_clock [all_clocks]

estimate_parasitics -placement
report_clock_skew                                      > $reports/cts_tree_skew.txt
report_clock_latency -include_internal_latency         > $reports/cts_tree_latency.txt
puts [format "tree: setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]

# ---------------------------------------------------------------- repair
# Hold keeps 10 ps in hand at both corners, where flat timing across
# the partition edge reads a few ps worse than its view. Setup keeps
# 20 ps in hand: from one netlist to the next the routed top moved by
# up to 48 ps (+49.6 and +1.3 ps in func, the synthesis of two
# partition views), so the flow aims past zero.
source flow/run_hook.tcl
run_hook repair_settings

repair_design
repair_timing -setup -setup_margin 20
repair_timing -hold -hold_margin 10
detailed_placement
check_placement

estimate_parasitics -placement
report_design_area
report_clock_skew > $reports/cts_skew.txt
foreach corner $corners {
  puts [format "cts %s: setup %.1f ps (tns %.1f), hold %.1f ps (tns %.1f)" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}

# ---------------------------------------------------------------- results
write_db  $build/cts.odb
write_def $build/cts.def
