# ======================================================================
# bumps.tcl : bump feed points on the M9 straps, for signoff
# ======================================================================

# The bump array has a 50 um pitch, centred on the die, with VDD and
# VSS alternating in both directions. Each bump lands on a 20 um pad and
# feeds its rail where an M9 strap of that rail under the pad meets an
# M8 strap of the same rail, which is where the M8 to M9 vias stand.
set floorplan_db $::env(FLOORPLAN_DB)
set bump_file    $::env(BUMP_FILE)

set bump_pitch 50.0
set pad_size   20.0

read_db $floorplan_db
set block [ord::get_db_block]
set die   [$block getDieArea]
set die_width  [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]

proc strap_centres {net layer_name axis} {
  set centres {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} {
        continue
      }
      if {$axis eq "x"} {
        set centre [expr {([$box xMin] + [$box xMax]) / 2}]
      } else {
        set centre [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      lappend centres [ord::dbu_to_microns $centre]
    }
  }
  return [lsort -real -unique $centres]
}

foreach rail {VDD VSS} {
  set net [$block findNet $rail]
  set columns($rail) [strap_centres $net M9 x]
  set rows($rail)    [strap_centres $net M8 y]
  set points($rail)  {}
}

# ---------------------------------------------------------------- array
set columns_count [expr {int(floor(($die_width  - $pad_size) / $bump_pitch)) + 1}]
set rows_count    [expr {int(floor(($die_height - $pad_size) / $bump_pitch)) + 1}]
set first_x [expr {($die_width  - ($columns_count - 1) * $bump_pitch) / 2.0}]
set first_y [expr {($die_height - ($rows_count    - 1) * $bump_pitch) / 2.0}]
set half    [expr {$pad_size / 2.0}]

set bumps 0
for {set column 0} {$column < $columns_count} {incr column} {
  for {set row 0} {$row < $rows_count} {incr row} {
    set rail [expr {($column + $row) % 2 == 0 ? "VDD" : "VSS"}]
    set centre_x [expr {$first_x + $column * $bump_pitch}]
    set centre_y [expr {$first_y + $row * $bump_pitch}]
    incr bumps

    foreach x $columns($rail) {
      if {abs($x - $centre_x) > $half} {
        continue
      }
      foreach y $rows($rail) {
        if {abs($y - $centre_y) <= $half} {
          lappend points($rail) [list $x $y]
        }
      }
    }
  }
}

# ---------------------------------------------------------------- file
set handle [open $bump_file w]
puts $handle "# [string repeat = 70]"
puts $handle "# [file tail $bump_file] : bump feed points of neuquen_hje"
puts $handle "# [string repeat = 70]"
puts $handle ""
puts $handle "\[power\]"
foreach rail {VDD VSS} {
  puts $handle "sources.$rail = \["
  foreach point $points($rail) {
    lassign $point x y
    puts $handle [format "  \[\"M9\", %8.3f, %8.3f\]," $x $y]
  }
  puts $handle "\]"
}
close $handle

puts [format "bumps: %d x %d at %.0f um from (%.3f, %.3f), %d VDD and %d VSS feed points" \
  $columns_count $rows_count $bump_pitch $first_x $first_y \
  [llength $points(VDD)] [llength $points(VSS)]]
