# ======================================================================
# scan.tcl : table_partition scan chains stitched by location
# ======================================================================

set design  table_partition
set macros  {fakeram_256x64}
set build   $::env(BUILD_DIR)

source flow/table_partition/corners.tcl
read_db $build/place.odb
read_sdc constraints/${design}_func.sdc
unset_case_analysis [get_ports {mbist_select scan_en}]
source flow/rules.tcl

set block  [ord::get_db_block]
set db     [ord::get_db]
set chains 8

# ---------------------------------------------------------------- tied outputs
# Synthesis drives scan_out from a tie cell through port buffers.
set tie_nets {}
for {set j 0} {$j < $chains} {incr j} {
  set port_net [[$block findBTerm "scan_out\[$j\]"] getNet]
  foreach iterm [$port_net getITerms] {
    set inst [$iterm getInst]
    lappend tie_nets [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
  }
}
foreach net [lsort -unique $tie_nets] {
  foreach iterm [$net getITerms] {
    odb::dbInst_destroy [$iterm getInst]
  }
  odb::dbNet_destroy $net
}

# ---------------------------------------------------------------- flops in bands
# Flops are cut into eight bands of equal count from south to north.
# Each chain starts at the east edge, runs west through the south half
# of its band and comes back east through the north half, so that both
# ends lie near the pins.
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set flops [lsort -integer -index 2 $flops]
set total [llength $flops]

# Bands go to the chains in the order of their pins, south first.
set pin_order {}
for {set j 0} {$j < $chains} {incr j} {
  set low  [[[$block findBTerm "scan_in\[$j\]"] getBBox] yMin]
  set high [[[$block findBTerm "scan_out\[$j\]"] getBBox] yMin]
  lappend pin_order [list $j [expr {($low + $high) / 2}]]
}
set pin_order [lsort -integer -index 1 $pin_order]

set gated_net [[[$block findInst u_clock_gate.u_icg] findITerm GCLK] getNet]
set lockup    [$db findMaster DLLx1_ASAP7_75t_L]
set core      [$block getCoreArea]
set micron    [$block getDbUnitsPerMicron]

set start 0
for {set band 0} {$band < $chains} {incr band} {
  set j      [lindex $pin_order $band 0]
  set length [expr {$total / $chains + ($band < $total % $chains)}]
  set members [lrange $flops $start [expr {$start + $length - 1}]]
  incr start $length

  set half  [expr {$length / 2}]
  set south [lsort -integer -decreasing -index 1 [lrange $members 0 [expr {$half - 1}]]]
  set north [lsort -integer -increasing -index 1 [lrange $members $half end]]
  set order [concat $south $north]

  # scan_in to the first flop
  set in_term [$block findBTerm "scan_in\[$j\]"]
  set net     [$in_term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$j\]"]
    $in_term connect $net
  }

  foreach flop $order {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
  }

  # Lockup latch on the gated clock, open while the clock is low, so
  # that the top's register on another branch captures a stable bit.
  set latch [odb::dbInst_create $block $lockup scan_lockup_$j]
  [$latch findITerm D]   connect $net
  [$latch findITerm CLK] connect $gated_net

  set out_term [$block findBTerm "scan_out\[$j\]"]
  [$latch findITerm Q] connect [$out_term getNet]

  set pin_y [[$out_term getBBox] yMin]
  $latch setLocation [expr {[$core xMax] - 2 * $micron}] $pin_y
  $latch setPlacementStatus PLACED

  puts "scan chain $j: $length flops"
}

global_connect

# ---------------------------------------------------------------- port buffers
# Every port meets a buffer, so the top sees one known driver and load.
buffer_ports -inputs -outputs

# ---------------------------------------------------------------- repair
estimate_parasitics -placement
repair_design
detailed_placement
check_placement

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_worst_slack -min

# ---------------------------------------------------------------- results
write_db  $build/scan.odb
write_def $build/scan.def

set chain_file $build/scan_chains.txt
source flow/table_partition/scan_chains.tcl
