# ======================================================================
# scan_chains.tcl : neuquen_hje scan chains stitched by location
# ======================================================================

# Chain i runs from scan_in[i] through a segment of top flops, then a
# lockup latch, into scan_in[i % 8] of partition i / 8, whose own chain
# comes out at its scan_out pin and reaches scan_out[i] through the test
# mode gate of the RTL. The top segments are cut so that the whole
# chains differ by one flop at most.
set block       [ord::get_db_block]
set db          [ord::get_db]
set chains      32
set per_block   8
set latch       [$db findMaster DLLx1_ASAP7_75t_L]
set chain_file  $::env(SCAN_CHAINS)

# ---------------------------------------------------------------- partition segments
# The partition's chain file gives the length and polarity of each of
# its chains; without it, its placed DEF is counted (SDFH flops over
# eight chains, odd lengths inverting).
if {[file exists $::env(PARTITION_CHAINS)]} {
  set handle [open $::env(PARTITION_CHAINS)]
  foreach line [split [read $handle] \n] {
    regexp {^chain\s+(\d+)} $line -> index
    if {[regexp {^length\s+(\d+)} $line -> length]} {
      set partition_length($index) $length
    }
    if {[regexp {^inverted\s+(\w+)} $line -> inverted]} {
      set partition_inverted($index) [expr {$inverted eq "yes"}]
    }
  }
  close $handle
  set partition_source [file tail $::env(PARTITION_CHAINS)]
} else {
  set handle [open $::env(PARTITION_DEF)]
  set flops [regexp -all -line {^\s*-\s+\S+\s+SDFH} [read $handle]]
  close $handle
  for {set index 0} {$index < $per_block} {incr index} {
    set partition_length($index) [expr {$flops / $per_block + ($index < $flops % $per_block)}]
    set partition_inverted($index) [expr {$partition_length($index) % 2}]
  }
  set partition_source [file tail $::env(PARTITION_DEF)]
}

# ---------------------------------------------------------------- clock branches
# A flop's branch is the gate at the end of its clock path: the root
# port, the decode branch gate or the emission branch gate. Leaf gates
# that synthesis inferred, and buffers, are traced through.
proc branch_of {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return root
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq ""} {
      return unknown
    }
    set name [$driver getName]
    if {[string match *u_gate_front* $name]} {
      return front
    }
    if {[string match *u_gate_emission* $name]} {
      return emission
    }
    set input ""
    foreach term [$driver getITerms] {
      if {[$term isInputSignal] && [[$term getMTerm] getName] in {CLK A}} {
        set input [$term getNet]
      }
    }
    if {$input eq "" || $input eq "NULL"} {
      return unknown
    }
    set net $input
  }
  return unknown
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set branch_order {root front emission}
foreach branch $branch_order {
  set members($branch) {}
}
set branch_cache [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [string match u_tap.* [$inst getName]]} {
    continue
  }
  set clock [[$inst findITerm CLK] getNet]
  set key [$clock getName]
  if {![dict exists $branch_cache $key]} {
    dict set branch_cache $key [branch_of $clock]
  }
  set branch [dict get $branch_cache $key]
  if {$branch eq "unknown"} {
    error "scan: no clock branch found for [$inst getName]"
  }
  lassign [centre $inst] x y
  lappend members($branch) [list $inst $x $y]
}

# ---------------------------------------------------------------- order
# Flops behind one leaf clock gate follow each other, so that neighbours
# on a chain share a branch of the tree and their shift paths need few
# hold buffers. Each branch is walked in bands 5 um high, west to east
# and back, gate group by gate group (by their centres) and within each
# group; flops on a branch clock itself count as groups of one. The
# branches follow each other from the root to the emission branch, so a
# chain changes branch twice at most.
set band [expr {5.0 * [$block getDbUnitsPerMicron]}]

proc walk_key {x y} {
  global band
  set row [expr {int($y / $band)}]
  return [list $row [expr {$row % 2 ? -$x : $x}]]
}

proc walk {items} {
  set keyed {}
  foreach item $items {
    lassign $item payload x y
    lappend keyed [concat [walk_key $x $y] [list $payload]]
  }
  return [lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $item 2}]
}

set order {}
foreach branch $branch_order {
  array unset groups
  foreach member $members($branch) {
    lassign $member inst x y
    set clock [[$inst findITerm CLK] getNet]
    set driver ""
    foreach term [$clock getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver ne "" && [string match ICG* [[$driver getMaster] getName]] &&
        ![string match *u_gate_* [$driver getName]]} {
      lappend groups([$clock getName]) $member
    } else {
      lappend groups([$inst getName]) $member
    }
  }

  set centres {}
  foreach key [array names groups] {
    set sum_x 0.0
    set sum_y 0.0
    foreach member $groups($key) {
      set sum_x [expr {$sum_x + [lindex $member 1]}]
      set sum_y [expr {$sum_y + [lindex $member 2]}]
    }
    set count [llength $groups($key)]
    lappend centres [list $key [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  }
  foreach key [walk $centres] {
    foreach inst [walk $groups($key)] {
      lappend order [list $inst $branch]
    }
  }
}

# Whole chains of equal length within one flop, less each partition
# segment, give the top segments.
set total [llength $order]
for {set chain 0} {$chain < $chains} {incr chain} {
  incr total $partition_length([expr {$chain % $per_block}])
}
for {set chain 0} {$chain < $chains} {incr chain} {
  set whole [expr {$total / $chains + ($chain < $total % $chains)}]
  set top_length($chain) [expr {$whole - $partition_length([expr {$chain % $per_block}])}]
}

# ---------------------------------------------------------------- stitch
proc output_net {inst pin name} {
  global block
  set term [$inst findITerm $pin]
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $term connect $net
  }
  return $net
}

# The latch is open while its clock is low, so it holds the bit of the
# flop before it for the half period in which the next branch's clock
# may still rise.
proc add_lockup {name clock from_net location} {
  global block latch
  set inst [odb::dbInst_create $block $latch $name]
  set net  [odb::dbNet_create $block ${name}_q]
  [$inst findITerm CLK] connect $clock
  [$inst findITerm D] connect $from_net
  [$inst findITerm Q] connect $net
  lassign $location x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  return [list $inst $net]
}

proc distance {first second} {
  return [expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}]
}

proc midpoint {first second} {
  lassign $first x0 y0
  lassign $second x1 y1
  return [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "table_partition" && [regexp {u_partition_(\d)$} [$inst getName] -> index]} {
    set partition($index) $inst
  }
}

set start 0
set lockups 0
set records {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set length $top_length($chain)
  set segment [lrange $order $start [expr {$start + $length - 1}]]
  incr start $length

  set owner $partition([expr {$chain / $per_block}])
  set target [$owner findITerm "scan_in\[[expr {$chain % $per_block}]\]"]
  set port_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set target_location [lrange [$target getAvgXY] 1 2]

  # The end of the segment nearer the partition pin comes last.
  set head [centre [lindex $segment 0 0]]
  set tail [centre [lindex $segment end 0]]
  if {[distance $head $target_location] < [distance $tail $target_location]} {
    set segment [lreverse $segment]
  }

  $target disconnect
  set net $port_net
  set previous ""
  set cells {}
  set index 0
  foreach item $segment {
    lassign $item inst branch
    if {$previous ne "" && $branch ne [lindex $previous 1]} {
      set from [lindex $previous 0]
      set name scan_lockup_${chain}_[incr lockup_count($chain)]
      lassign [add_lockup $name [[$from findITerm CLK] getNet] $net [midpoint [centre $from] [centre $inst]]] lock net
      lappend cells [list latch [$lock getName]]
      incr lockups
    }
    [$inst findITerm SI] connect $net
    lappend cells [list flop [$inst getName] [expr {$index % 2}]]
    set net [output_net $inst QN scan_chain_${chain}_$index]
    set previous $item
    incr index
  }

  set from [lindex $previous 0]
  set name scan_lockup_${chain}_[incr lockup_count($chain)]
  lassign [add_lockup $name [[$from findITerm CLK] getNet] $net [midpoint [centre $from] $target_location]] lock net
  lappend cells [list latch [$lock getName]]
  incr lockups
  $target connect $net

  lappend records [list $chain $length $cells]
}

global_connect

# ---------------------------------------------------------------- chain file
# Every SDFH passes its bit on inverted from QN, so the polarity column
# tells whether a cell holds the bit that entered at scan_in (0) or its
# complement (1); latches pass it as it is.
file mkdir [file dirname $chain_file]
set handle [open $chain_file w]
puts $handle "# neuquen_hje scan chains"
puts $handle "#"
puts $handle "# Shift with scan_en high in SCAN_MODE on the rising edge of clk. Cells"
puts $handle "# are listed from scan_in to scan_out; each chain's partition segment"
puts $handle "# is named by reference to $partition_source."
foreach record $records {
  lassign $record chain length cells
  set block_index [expr {$chain / $per_block}]
  set block_chain [expr {$chain % $per_block}]
  set top_inverted [expr {$length % 2}]
  set inverted [expr {$top_inverted ^ $partition_inverted($block_chain)}]
  set latches [lsearch -all -inline -index 0 $cells latch]
  puts $handle ""
  puts $handle [format "%-10s %d" chain $chain]
  puts $handle [format "%-10s %s" scan_in "scan_in\[$chain\]"]
  puts $handle [format "%-10s %s" scan_out "scan_out\[$chain\]"]
  puts $handle [format "%-10s %d" length [expr {$length + $partition_length($block_chain)}]]
  puts $handle [format "%-10s %d" top $length]
  puts $handle [format "%-10s %d" partition $partition_length($block_chain)]
  puts $handle [format "%-10s %s" inverted [expr {$inverted ? "yes" : "no"}]]
  puts $handle [format "%-10s %s" lockups [join [lmap cell $latches {lindex $cell 1}] " "]]
  set position 0
  foreach cell $cells {
    if {[lindex $cell 0] eq "latch"} {
      puts $handle [format "%6s  %s  %s" - - [lindex $cell 1]]
    } else {
      puts $handle [format "%6d  %d  %s" $position [lindex $cell 2] [string map {\\ ""} [lindex $cell 1]]]
      incr position
    }
  }
  puts $handle [format "%6s  %s  u_partition_%d chain %d, scan_in\[%d\] to scan_out\[%d\], %d cells (%s), polarity %s" \
    "$position+" [expr {$top_inverted ? "~" : "="}] $block_index $block_chain $block_chain $block_chain \
    $partition_length($block_chain) $partition_source [expr {$top_inverted ? "inverted" : "as listed"}]]
}
close $handle

set lengths [lmap record $records {expr {[lindex $record 1] + $partition_length([expr {[lindex $record 0] % $per_block}])}}]
puts [format "scan chains: %d chains of %d to %d flops (top segments %d to %d), %d lockup latches, %s" \
  $chains [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] \
  [tcl::mathfunc::min {*}[lmap record $records {lindex $record 1}]] \
  [tcl::mathfunc::max {*}[lmap record $records {lindex $record 1}]] $lockups $chain_file]
