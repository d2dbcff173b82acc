# ======================================================================
# spares.tcl : spare cell groups on a grid over the rows
# ======================================================================

# Sourced after global placement with spare_pitch (um), spare_clock and
# spare_enable (the nets for the spare flop's CLK and SE) set. Each group
# stands at a node of a regular grid; a node that falls on a macro moves
# to the nearest row. The gates' inputs and the flop's D take the group's
# tie-low cell. The gates are dont_touch. The flop stays free for the
# tree builder and the chain stitching, which take it like any other
# scan flop.
set spare_block  [ord::get_db_block]
set spare_db     [ord::get_db]
set spare_micron [$spare_block getDbUnitsPerMicron]

# ---------------------------------------------------------------- group
set spare_group {
  inv_0    INVx2_ASAP7_75t_L
  inv_1    INVx2_ASAP7_75t_L
  nand2_0  NAND2x1_ASAP7_75t_L
  nand2_1  NAND2x1_ASAP7_75t_L
  nor2_0   NOR2x1_ASAP7_75t_L
  nor2_1   NOR2x1_ASAP7_75t_L
  aoi22_0  AOI22x1_ASAP7_75t_L
  oai22_0  OAI22x1_ASAP7_75t_L
  xor2_0   XOR2x1_ASAP7_75t_L
  buf_0    BUFx4_ASAP7_75t_L
  flop_0   SDFHx1_ASAP7_75t_L
  tiehi_0  TIEHIx1_ASAP7_75t_L
  tielo_0  TIELOx1_ASAP7_75t_L
}

set ::spare_width 0
foreach {kind master_name} $spare_group {
  set master [$spare_db findMaster $master_name]
  if {$master eq "NULL"} {
    error "spares: no master $master_name"
  }
  incr ::spare_width [$master getWidth]
}

# ---------------------------------------------------------------- row segments
# Rows are cut round the macros, so each row is one free segment. Well
# taps and placement blockages are kept clear, and a group is placed
# fixed on its sites, so that the legalizer moves the other cells round
# it and the group stays together.
set ::spare_rows {}
foreach row [$spare_block getRows] {
  set box [$row getBBox]
  if {[$box dx] >= $::spare_width} {
    lappend ::spare_rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$row getSite] getWidth] [$row getOrient]]
  }
}

set ::spare_fixed [dict create]
foreach inst [$spare_block getInsts] {
  if {[$inst getPlacementStatus] in {LOCKED FIRM FIXED} && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend ::spare_fixed [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
foreach blockage [$spare_block getBlockages] {
  set box [$blockage getBBox]
  foreach row $::spare_rows {
    lassign $row x0 y0 x1 y1
    if {$y0 < [$box yMax] && $y1 > [$box yMin]} {
      dict lappend ::spare_fixed $y0 [list [$box xMin] [$box xMax]]
    }
  }
}

proc spare_nearest_row {x y} {
  set best ""
  set best_distance 0
  foreach row $::spare_rows {
    lassign $row x0 y0 x1 y1 site orient
    set cx [expr {min(max($x, $x0 + $::spare_width / 2), $x1 - $::spare_width / 2)}]
    set distance [expr {hypot($cx - $x, max(0, max($y0 - $y, $y - $y1)))}]
    if {$best eq "" || $distance < $best_distance} {
      set best [list $cx $row]
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}

# The left edge nearest the wanted one, on the row's sites, at which the
# group clears every fixed cell and blockage of the row.
proc spare_left_edge {cx row} {
  lassign $row x0 y0 x1 y1 site orient
  set spans [expr {[dict exists $::spare_fixed $y0] ? [dict get $::spare_fixed $y0] : {}}]
  set wanted [expr {$x0 + int(($cx - $::spare_width / 2 - $x0) / $site) * $site}]
  for {set step 0} {$step < 400} {incr step} {
    foreach left [list [expr {$wanted + $step * $site}] [expr {$wanted - $step * $site}]] {
      if {$left < $x0 || $left + $::spare_width > $x1} {
        continue
      }
      set clear 1
      foreach span $spans {
        if {[lindex $span 0] < $left + $::spare_width && [lindex $span 1] > $left} {
          set clear 0
          break
        }
      }
      if {$clear} {
        return $left
      }
    }
  }
  return ""
}

# ---------------------------------------------------------------- grid
set core    [$spare_block getCoreArea]
set pitch   [expr {round($spare_pitch * $spare_micron)}]
set columns [expr {int(ceil(double([$core dx]) / $pitch))}]
set lines   [expr {int(ceil(double([$core dy]) / $pitch))}]
set step_x  [expr {double([$core dx]) / $columns}]
set step_y  [expr {double([$core dy]) / $lines}]

# A node may move up to one pitch to reach a row, and no two groups
# stand closer than half a pitch.
set spare_count   0
set spare_cells   0
set spare_dropped 0
set spare_places  {}
for {set line 0} {$line < $lines} {incr line} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {[$core xMin] + ($column + 0.5) * $step_x}]
    set y [expr {[$core yMin] + ($line + 0.5) * $step_y}]
    lassign [spare_nearest_row $x $y] place distance
    set left ""
    if {$place ne "" && $distance <= $pitch} {
      lassign $place cx row
      set left [spare_left_edge $cx $row]
    }
    if {$left ne ""} {
      set centre_x [expr {$left + $::spare_width / 2}]
      foreach other $spare_places {
        if {hypot([lindex $other 0] - $centre_x, [lindex $other 1] - [lindex $row 1]) < $pitch / 2} {
          set left ""
          break
        }
      }
    }
    if {$left eq ""} {
      incr spare_dropped
      continue
    }
    lassign $row x0 row_y x1 y1 site orient
    lappend spare_places [list [expr {$left + $::spare_width / 2}] $row_y]

    # one group
    set group spare_${spare_count}
    set tie_net [odb::dbNet_create $spare_block ${group}_tie]
    set cells {}
    foreach {kind master_name} $spare_group {
      set inst [odb::dbInst_create $spare_block [$spare_db findMaster $master_name] ${group}_$kind]
      $inst setOrient $orient
      $inst setLocation $left $row_y
      $inst setPlacementStatus LOCKED
      incr left [[$inst getMaster] getWidth]
      lappend cells $kind $inst
    }
    foreach {kind inst} $cells {
      if {$kind eq "tielo_0"} {
        [$inst findITerm L] connect $tie_net
      } elseif {$kind eq "flop_0"} {
        [$inst findITerm D]   connect $tie_net
        [$inst findITerm CLK] connect $spare_clock
        [$inst findITerm SE]  connect $spare_enable
        [$inst findITerm QN]  connect [odb::dbNet_create $spare_block ${group}_flop_qn]
      } else {
        foreach term [$inst getITerms] {
          if {[$term isInputSignal]} {
            $term connect $tie_net
          }
        }
      }
      if {$kind ne "flop_0"} {
        $inst setDoNotTouch 1
      }
    }
    $tie_net setDoNotTouch 1
    incr spare_count
    incr spare_cells [llength [dict keys $cells]]
  }
}

global_connect
puts [format "spares: %d groups of %d cells (%d cells), grid %d x %d at %.1f x %.1f um, %d nodes left out" \
  $spare_count [expr {[llength $spare_group] / 2}] $spare_cells $columns $lines \
  [expr {$step_x / $spare_micron}] [expr {$step_y / $spare_micron}] $spare_dropped]
