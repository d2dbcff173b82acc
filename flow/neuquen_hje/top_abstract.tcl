# ======================================================================
# top_abstract.tcl : neuquen_hje abstract for the chip
# ======================================================================

set design neuquen_hje
set build  $::env(BUILD_DIR)
set views  $build/views

set_thread_count 4
read_db $build/final.odb

file mkdir $views
write_abstract_lef $views/${design}.lef

# ---------------------------------------------------------------- pin stubs
# The metal that continues each signal pin inward on the pin's own track
# (wire and via pads of the pin's net, end to end) is listed in microns,
# so that the abstract can carry it as part of the pin.
set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set shape  [odb::dbShape]
set walker [odb::dbWireShapeItr]

# boxes of a wire or via shape on one layer
proc shape_boxes {layer shape} {
  if {![$shape isVia]} {
    if {[$shape getTechLayer] eq $layer} {
      return [list [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
    }
    return {}
  }
  set via    [$shape getTechVia]
  set origin [$via getBBox]
  set dx [expr {[$shape xMin] - [$origin xMin]}]
  set dy [expr {[$shape yMin] - [$origin yMin]}]
  set boxes {}
  foreach box [$via getBoxes] {
    if {[$box getTechLayer] eq $layer} {
      lappend boxes [list [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
                          [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]
    }
  }
  return $boxes
}

set stub_file $views/${design}_pin_stubs.txt
set handle    [open $stub_file w]
set stubs     0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getSigType] in {POWER GROUND} || $net eq "NULL" || [$net getWire] eq "NULL"} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]

      # along and across the track, as low and high ends
      if {[$layer getDirection] eq "HORIZONTAL"} {
        set across [list [$box yMin] [$box yMax]]
        set along  [list [$box xMin] [$box xMax]]
      } else {
        set across [list [$box xMin] [$box xMax]]
        set along  [list [$box yMin] [$box yMax]]
      }

      set pieces {}
      $walker begin [$net getWire]
      while {[$walker next $shape]} {
        foreach rect [shape_boxes $layer $shape] {
          lassign $rect x1 y1 x2 y2
          if {[$layer getDirection] eq "HORIZONTAL"} {
            set piece_across [list $y1 $y2]
            set piece_along  [list $x1 $x2]
          } else {
            set piece_across [list $x1 $x2]
            set piece_along  [list $y1 $y2]
          }
          if {$piece_across eq $across} {
            lappend pieces $piece_along
          }
        }
      }

      # grow the run from the pin over every piece that touches it
      lassign $along low high
      set grown 1
      while {$grown} {
        set grown 0
        set rest {}
        foreach piece $pieces {
          lassign $piece start end
          if {$start <= $high && $end >= $low} {
            set low  [expr {min($low, $start)}]
            set high [expr {max($high, $end)}]
            set grown 1
          } else {
            lappend rest $piece
          }
        }
        set pieces $rest
      }

      set beyond {}
      if {$low < [lindex $along 0]} {
        lappend beyond [list $low [lindex $along 0]]
      }
      if {$high > [lindex $along 1]} {
        lappend beyond [list [lindex $along 1] $high]
      }
      foreach span $beyond {
        lassign $span start end
        lassign $across side_low side_high
        if {[$layer getDirection] eq "HORIZONTAL"} {
          set rect [list $start $side_low $end $side_high]
        } else {
          set rect [list $side_low $start $side_high $end]
        }
        set values {}
        foreach value $rect {
          lappend values [format %.4f [expr {double($value) / $micron}]]
        }
        puts $handle "[$bterm getName] [$layer getName] [join $values]"
        incr stubs
      }
    }
  }
}
close $handle
puts "pin stubs: $stubs pieces of [llength [$block getBTerms]] pins in $stub_file"
