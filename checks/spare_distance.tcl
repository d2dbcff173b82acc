# ======================================================================
# spare_distance.tcl : spare cell groups and their reach over a level
# ======================================================================

set level $::env(LEVEL)
set name  spare_distance_$level
set limit 20.0
if {[info exists ::env(SPARE_DISTANCE_UM)] && $::env(SPARE_DISTANCE_UM) ne ""} {
  set limit $::env(SPARE_DISTANCE_UM)
}

proc fail {name message} {
  puts "error: $message"
  puts "CHECK FAIL $name no_figure"
  exit 1
}

if {![string is double -strict $limit] || $limit <= 0} {
  fail $name "distance limit '$limit' is not a positive number of microns"
}

set database $::env(DB)
if {![file exists $database]} {
  fail $name "missing input $database"
}
if {[catch {read_db $database} error]} {
  fail $name "cannot read $database: $error"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail $name "no block in $database"
}
set micron [expr {double([$block getDbUnitsPerMicron])}]

# ---------------------------------------------------------------- instances
# Standard cells are all but blocks, fill, decaps, well taps and spares.
set cells       {}
set cell_area   0.0
set spare_cells 0
set spare_area  0.0
set unparsed    {}
set unplaced    {}
foreach inst [$block getInsts] {
  set master    [$inst getMaster]
  set inst_name [$inst getName]
  set area      [expr {double([$master getWidth]) * [$master getHeight] / ($micron * $micron)}]
  set box       [$inst getBBox]

  if {[string match spare_* $inst_name]} {
    if {![regexp {^spare_([0-9]+)_.} $inst_name -> group]} {
      lappend unparsed $inst_name
      continue
    }
    if {![$inst isPlaced]} {
      lappend unplaced $inst_name
      continue
    }
    set group [scan $group %d]
    if {[info exists extent($group)]} {
      lassign $extent($group) x1 y1 x2 y2
      set extent($group) [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
                               [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
    } else {
      set extent($group) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    incr spare_cells
    set spare_area [expr {$spare_area + $area}]
    continue
  }

  set master_name [$master getName]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"
      || [string match FILLER* $master_name] || [string match DECAP* $master_name]
      || [string match TAPCELL* $master_name]} {
    continue
  }
  if {![$inst isPlaced]} {
    lappend unplaced $inst_name
    continue
  }
  lappend cells [list $inst_name [expr {([$box xMin] + [$box xMax]) / (2.0 * $micron)}] \
                                 [expr {([$box yMin] + [$box yMax]) / (2.0 * $micron)}]]
  set cell_area [expr {$cell_area + $area}]
}

if {[llength $unparsed]} {
  fail $name "[llength $unparsed] instances named spare_ without a group number, first [lindex $unparsed 0]"
}
if {$spare_cells == 0} {
  fail $name "no spare cell (spare_<group>_<cell>) in $database"
}
if {[llength $unplaced]} {
  fail $name "[llength $unplaced] cells not placed, first [lindex $unplaced 0]"
}
if {[llength $cells] == 0} {
  fail $name "no standard cell in $database"
}

# ---------------------------------------------------------------- group places
set places {}
foreach group [array names extent] {
  lassign $extent($group) x1 y1 x2 y2
  lappend places [list [expr {($x1 + $x2) / (2.0 * $micron)}] [expr {($y1 + $y2) / (2.0 * $micron)}] $group]
}
set places  [lsort -real -index 0 $places]
set place_x [lmap place $places {lindex $place 0}]
set last    [expr {[llength $places] - 1}]

# ---------------------------------------------------------------- nearest group
# The places are sorted by x, so the search walks out from the cell's x
# in both directions and stops once x alone is farther than the best.
set farthest -1.0
foreach cell $cells {
  lassign $cell cell_name x y
  set best  -1.0
  set start [lsearch -sorted -real -bisect $place_x $x]
  foreach step {-1 1} first [list $start [expr {$start + 1}]] {
    for {set index $first} {$index >= 0 && $index <= $last} {incr index $step} {
      lassign [lindex $places $index] place_x_um place_y_um group
      if {$best >= 0 && abs($place_x_um - $x) >= $best} {
        break
      }
      set distance [expr {hypot($place_x_um - $x, $place_y_um - $y)}]
      if {$best < 0 || $distance < $best} {
        set best       $distance
        set best_group $group
      }
    }
  }
  if {$best > $farthest} {
    set farthest       $best
    set farthest_cell  $cell
    set farthest_group $best_group
  }
}

# ---------------------------------------------------------------- figures
lassign $farthest_cell cell_name x y
set share [expr {100.0 * $spare_area / $cell_area}]
puts [format "spare groups       %d" [llength $places]]
puts [format "spare cells        %d" $spare_cells]
puts [format "spare area         %.2f um2, %.2f%% of %.2f um2 of standard cells" $spare_area $share $cell_area]
puts [format "standard cells     %d" [llength $cells]]
puts [format "farthest cell      %s at (%.2f, %.2f) um" $cell_name $x $y]
puts [format "farthest distance  %.2f um to group %d (limit %.1f um)" $farthest $farthest_group $limit]

set verdict PASS
if {$farthest > $limit} {
  puts "farthest distance over the limit of $limit um"
  set verdict FAIL
}
puts [format "CHECK %s %s groups_%d_cells_%d_share_%.2f_pct_farthest_%.2f_um" $verdict $name \
  [llength $places] $spare_cells $share $farthest]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
