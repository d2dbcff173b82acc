# ======================================================================
# scan_chains.tcl : chain definition traced from the layout
# ======================================================================

# Sourced by a stage with the design loaded and chain_file set. Each
# chain is followed from scan_in through buffers, scan flops and the
# lockup latch to scan_out, so the file shows what is really wired.

proc chain_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# The next chain element behind a net: {kind iterm inversions}, where
# kind is flop, latch or port. Buffers and inverters are passed. A scan
# flop or latch wins over a port, because a flop that ends a functional
# path to an output also feeds the next flop of its chain.
proc chain_next {net depth} {
  if {$depth > 8} {
    return {}
  }
  foreach iterm [chain_loads $net] {
    set master [[[$iterm getInst] getMaster] getName]
    set pin    [[$iterm getMTerm] getName]
    if {[string match SDFH* $master] && $pin eq "SI"} {
      return [list flop $iterm 0]
    }
    if {[string match DLL* $master] && $pin eq "D"} {
      return [list latch $iterm 0]
    }
  }

  set port {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      set port [list port $bterm 0]
    }
  }
  foreach iterm [chain_loads $net] {
    set master [[[$iterm getInst] getMaster] getName]
    if {![regexp {^(BUF|INV|HB)} $master kind]} {
      continue
    }
    set output {}
    foreach other [[$iterm getInst] getITerms] {
      if {[$other isOutputSignal]} {
        set output [$other getNet]
      }
    }
    if {$output eq "" || $output eq "NULL"} {
      continue
    }
    set found [chain_next $output [expr {$depth + 1}]]
    if {![llength $found]} {
      continue
    }
    lset found 2 [expr {[lindex $found 2] + ($kind eq "INV")}]
    if {[lindex $found 0] ne "port"} {
      return $found
    }
    if {![llength $port]} {
      set port $found
    }
  }
  return $port
}

set block  [ord::get_db_block]
set report [open $chain_file w]
puts $report "# table_partition scan chains"
puts $report "#"
puts $report "# Shift with scan_en high on the rising edge of clk. Cells are listed"
puts $report "# from scan_in to scan_out. The polarity column tells whether a cell"
puts $report "# holds the bit that entered at scan_in (0) or its complement (1)."
puts $report "# Every SDFH passes its bit on inverted from QN, and each chain ends"
puts $report "# in a lockup latch (DLLx1, open while the gated clock is low)."

set chain 0
while {[set in_term [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {
  set found    [chain_next [$in_term getNet] 0]
  set polarity 0
  set cells    {}
  while {[lindex $found 0] eq "flop"} {
    set polarity [expr {($polarity + [lindex $found 2]) % 2}]
    set inst [[lindex $found 1] getInst]
    lappend cells [list [string map {\\ ""} [$inst getName]] $polarity]
    set polarity [expr {1 - $polarity}]
    set found [chain_next [[$inst findITerm QN] getNet] 0]
  }

  set latch "none"
  if {[lindex $found 0] eq "latch"} {
    set polarity [expr {($polarity + [lindex $found 2]) % 2}]
    set inst  [[lindex $found 1] getInst]
    set latch [$inst getName]
    set found [chain_next [[$inst findITerm Q] getNet] 0]
  }

  set out_port "open"
  if {[lindex $found 0] eq "port"} {
    set polarity [expr {($polarity + [lindex $found 2]) % 2}]
    set out_port [[lindex $found 1] getName]
  }

  puts $report ""
  puts $report "chain     $chain"
  puts $report "scan_in   [$in_term getName]"
  puts $report "scan_out  $out_port"
  puts $report "length    [llength $cells]"
  puts $report "inverted  [expr {$polarity ? "yes" : "no"}]"
  puts $report "lockup    $latch"
  set index 0
  foreach cell $cells {
    puts $report [format "  %4d  %d  %s" $index [lindex $cell 1] [lindex $cell 0]]
    incr index
  }
  puts "scan chain $chain: [llength $cells] flops to $out_port, inverted [expr {$polarity ? "yes" : "no"}]"
  incr chain
}
close $report
