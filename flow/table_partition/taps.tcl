# ======================================================================
# taps.tcl : every cell within reach of a tap in its row
# ======================================================================

# Sign-off wants each cell within 30 um of a well tap. Taps are indexed
# by row, and each cell is measured to the nearest one in its own row.
set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set reach  [expr {30 * $micron}]

set taps [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    set box [$inst getBBox]
    dict lappend taps [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

set checked 0
set far     {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || [string match FILLER* [$master getName]]} {
    continue
  }
  set box  [$inst getBBox]
  set best -1
  if {[dict exists $taps [$box yMin]]} {
    foreach tap [dict get $taps [$box yMin]] {
      lassign $tap low high
      set gap [expr {max(0, max($low - [$box xMax], [$box xMin] - $high))}]
      if {$best < 0 || $gap < $best} {
        set best $gap
      }
    }
  }
  if {$best < 0 || $best > $reach} {
    lappend far [$inst getName]
  }
  incr checked
}

puts "tap check: $checked cells, [llength $far] beyond 30 um of a tap in their row"
foreach name [lrange $far 0 19] {
  puts "  far from a tap: $name"
}
