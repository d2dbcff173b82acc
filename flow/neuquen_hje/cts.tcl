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

# ---------------------------------------------------------------- gates across the buffer banks
# The output buffer banks leave no horizontal track free over them
# (EST-0332), so a gated clock that crosses them detours: a leaf clock
# gate east of the banks clocked a port register west of them through
# 150 um of wire, 52 ps after the port registers' mean arrival. A leaf
# gate with registers on the far side of the banks, level with them,
# gets a copy on that side, with the same clock, enable and test enable,
# that takes those registers.
set bank_x0 {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
    set box [$inst getBBox]
    if {$bank_x0 eq ""} {
      lassign [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]] bank_x0 bank_x1 bank_y0 bank_y1
    }
    set bank_x0 [expr {min($bank_x0, [$box xMin])}]
    set bank_x1 [expr {max($bank_x1, [$box xMax])}]
    set bank_y0 [expr {min($bank_y0, [$box yMin])}]
    set bank_y1 [expr {max($bank_y1, [$box yMax])}]
  }
}
set bank_middle [expr {($bank_x0 + $bank_x1) / 2}]

proc bank_side {x} {
  return [expr {$x < $::bank_middle ? "west" : "east"}]
}

set copies 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]] || [string match *u_gate_* [$gate getName]]} {
    continue
  }
  set gated [[$gate findITerm GCLK] getNet]
  if {$gated eq "NULL"} {
    continue
  }
  set side [bank_side [lindex [[$gate findITerm GCLK] getAvgXY] 1]]
  set far {}
  foreach term [$gated getITerms] {
    lassign [$term getAvgXY] found x y
    if {![$term isOutputSignal] && $y >= $bank_y0 && $y <= $bank_y1 && [bank_side $x] ne $side} {
      lappend far $term
    }
  }
  if {[llength $far] == 0} {
    continue
  }

  set far_side [expr {$side eq "west" ? "east" : "west"}]
  set copy [odb::dbInst_create $block [$gate getMaster] [$gate getName]_$far_side]
  set copy_net [odb::dbNet_create $block [$gated getName]_$far_side]
  foreach pin {CLK ENA SE} {
    [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
  }
  [$copy findITerm GCLK] connect $copy_net
  set sum_x 0
  set sum_y 0
  foreach term $far {
    lassign [$term getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
    $term disconnect
    $term connect $copy_net
  }
  $copy setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
  $copy setPlacementStatus PLACED
  incr copies
  puts "clock gate [$gate getName]: [llength $far] registers beyond the buffer banks to [$copy getName]"
}
puts "clock gates copied beyond the buffer banks: $copies"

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
