# ======================================================================
# ir_early.tcl : static IR drop of the floorplanned grid from the bumps
# ======================================================================

set design  neuquen_hje
set macros  {fakeregfile_128x64 fakeram7_64x256}
set build   $::env(BUILD_DIR)
set reports $build/ir

source flow/platform.tcl
read_db $build/floorplan.odb
source $platform/setRC.tcl

# The platform gives M8 and M9 no resistance, which stops the analysis
# (PSM-0021). Both take 0.01 per um at minimum width, 0.4 ohm a square,
# which is what signoff reads.
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01

file mkdir $reports

# ---------------------------------------------------------------- supply
# The SS libraries characterise the cells at 0.63 V (0.7 V less 10%),
# the corner at which the layout is timed.
set supply 0.63
set top_share_pct 1.9

set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0

# ---------------------------------------------------------------- load
# Peak power, estimated: 0.5 uW a placed cell at 1.1 GHz (a flop with
# its share of the tree about 1.2 uW, other cells about 0.2 uW, flops a
# quarter of the cells), and the memories at their datasheet figures.
# A partition draws through its M6 pins: 24,000 cells and four banks of
# 3 mW make 24 mW. The top's own cells, counted in its netlist, are not
# placed yet, so their power is spread over the spine and channel rows,
# which are filled for this run only.
set cell_power      0.5e-6
set partition_cells 24000
set memory_power(fakeram_256x64)     3.0e-3
set memory_power(fakeregfile_128x64) 2.5e-3
set memory_power(fakeram7_64x256)    4.0e-3

set block [ord::get_db_block]
# The unplaced cells are counted, then taken out of this session, as
# the fillers can only go in once every cell is placed.
set top_cells 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && ![$inst isPlaced]} {
    incr top_cells
    odb::dbInst_destroy $inst
  }
}
set partition_power [expr {$partition_cells * $cell_power + 4 * $memory_power(fakeram_256x64)}]

filler_placement -prefix IR_LOAD_ {DECAPx10_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect

set row_area 0.0
set row_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} {
    continue
  }
  lappend row_cells $inst
  set row_area [expr {$row_area + [$master getWidth] * [$master getHeight]}]
}

set total_power 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {$name eq "table_partition"} {
    set power $partition_power
  } elseif {[info exists memory_power($name)]} {
    set power $memory_power($name)
  } elseif {[$inst isPlaced]} {
    set power [expr {$top_cells * $cell_power * [$master getWidth] * [$master getHeight] / $row_area}]
  } else {
    set power 0.0
  }
  set_pdnsim_inst_power -inst [$inst getName] -power $power
  set total_power [expr {$total_power + $power}]
}
puts [format "ir load: %.1f mW in all, %.1f mW a partition, %d top cells over %d row cells" \
  [expr {$total_power * 1e3}] [expr {$partition_power * 1e3}] $top_cells [llength $row_cells]]

# ---------------------------------------------------------------- sources
# The bump feed points of bumps.toml, each a source on its M9 strap.
set strap_width 1.6

set handle [open flow/neuquen_hje/bumps.toml]
set rail ""
foreach line [split [read $handle] \n] {
  if {[regexp {^sources\.(\w+)} $line -> name]} {
    set rail $name
    set sources($rail) {}
  } elseif {$rail ne "" && [regexp {\["M9",\s*([-0-9.]+),\s*([-0-9.]+)\]} $line -> x y]} {
    lappend sources($rail) [list $x $y]
  }
}
close $handle

# ---------------------------------------------------------------- analysis
set summary [open $reports/early_summary.txt w]
puts $summary [format "%-5s %8s %8s %8s %8s %8s" rail sources worst_mv worst_pct limit_pct result]

foreach rail {VDD VSS} {
  set level [expr {$rail eq "VDD" ? $supply : 0.0}]
  set vsrc  $reports/$rail.vsrc
  set out   [open $vsrc w]
  foreach point $sources($rail) {
    lassign $point x y
    puts $out "$x,$y,$strap_width,$level"
  }
  close $out

  analyze_power_grid -net $rail -vsrc $vsrc \
    -voltage_file $reports/$rail.voltage.csv \
    -error_file   $reports/$rail.errors.txt

  # worst pin of the rail: lowest on VDD, highest on VSS
  set worst 0.0
  set handle [open $reports/$rail.voltage.csv]
  foreach line [split [read $handle] \n] {
    set fields [split $line ,]
    set volts  [lindex $fields end]
    if {![string is double -strict $volts]} {
      continue
    }
    set drop [expr {abs($volts - $level)}]
    if {$drop > $worst} {
      set worst $drop
    }
  }
  close $handle

  set percent [expr {100.0 * $worst / $supply}]
  set result  [expr {$percent <= $top_share_pct ? "pass" : "FAIL"}]
  puts $summary [format "%-5s %8d %8.2f %8.2f %8.1f %8s" $rail [llength $sources($rail)] \
    [expr {$worst * 1e3}] $percent $top_share_pct $result]
}

puts $summary [format "load %.1f mW at %.2f V, %d top cells at %.1f uW" \
  [expr {$total_power * 1e3}] $supply $top_cells [expr {$cell_power * 1e6}]]
close $summary

puts [read [open $reports/early_summary.txt]]
