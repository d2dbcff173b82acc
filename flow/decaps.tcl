# ======================================================================
# decaps.tcl : decoupling cells in part of each row gap
# ======================================================================

# Sourced before the first detailed route with decap_share set. Each gap
# between placed cells gets decaps over that share of its width, in its
# middle, so that both ends stay free next to the cells for the buffers
# of later repairs. Fill removal after this point must take FILLER cells
# only, since remove_fillers also takes the decaps.
set decap_block [ord::get_db_block]
set decap_db    [ord::get_db]

# Sizes in sites, largest first.
set decap_masters {}
foreach size {10 6 4 2 1} {
  set master [$decap_db findMaster DECAPx${size}_ASAP7_75t_L]
  if {$master eq "NULL"} {
    error "decaps: no master DECAPx${size}_ASAP7_75t_L"
  }
  lappend decap_masters $master
}

# ---------------------------------------------------------------- occupied spans
# Spans of the placed cells by row bottom; placement blockages count as
# occupied on every row they cover.
set occupied [dict create]
foreach inst [$decap_block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y [$master getHeight]} {
    dict lappend occupied $y [list [$box xMin] [$box xMax]]
  }
}
set blockages {}
foreach blockage [$decap_block getBlockages] {
  set box [$blockage getBBox]
  lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# ---------------------------------------------------------------- gaps
set decap_count 0
set decap_sites 0
set free_sites  0
foreach row [$decap_block getRows] {
  set box    [$row getBBox]
  set site   [[$row getSite] getWidth]
  set orient [$row getOrient]
  set spans  [expr {[dict exists $occupied [$box yMin]] ? [dict get $occupied [$box yMin]] : {}}]
  foreach blockage $blockages {
    lassign $blockage bx0 by0 bx1 by1
    if {$by0 < [$box yMax] && $by1 > [$box yMin]} {
      lappend spans [list $bx0 $bx1]
    }
  }
  lappend spans [list [$box xMax] [$box xMax]]

  set cursor [$box xMin]
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span low high
    if {$cursor >= [$box xMax]} {
      break
    }
    # Blockage edges need not lie on the site grid.
    set low    [expr {[$box xMin] + (min($low, [$box xMax]) - [$box xMin]) / $site * $site}]
    set cursor [expr {[$box xMin] + ($cursor - [$box xMin] + $site - 1) / $site * $site}]
    set gap    [expr {($low - $cursor) / $site}]
    if {$gap > 0} {
      incr free_sites $gap
      set budget [expr {int($gap * $decap_share)}]
      set x [expr {$cursor + (($gap - $budget) / 2) * $site}]
      foreach master $decap_masters {
        set width [expr {[$master getWidth] / $site}]
        while {$budget >= $width} {
          set inst [odb::dbInst_create $decap_block $master DECAP_[incr decap_count]]
          $inst setOrient $orient
          $inst setLocation $x [$box yMin]
          $inst setPlacementStatus PLACED
          incr x [$master getWidth]
          incr budget -$width
          incr decap_sites $width
        }
      }
    }
    set cursor [expr {max($cursor, $high)}]
  }
}

global_connect
puts [format "decaps: %d cells over %d of %d free sites (%.1f%%)" \
  $decap_count $decap_sites $free_sites [expr {100.0 * $decap_sites / max(1, $free_sites)}]]
