# ======================================================================
# spare_marks.tcl : outlines of the spare groups for pictures
# ======================================================================

# Sourced by a picture script after read_def. The outlines are special
# wires on M8 of a net that exists only in the picture's own session.
set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_} [$inst getName] -> group]} {
    continue
  }
  set box [$inst getBBox]
  if {![info exists extent($group)]} {
    set extent($group) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  lassign $extent($group) x0 y0 x1 y1
  set extent($group) [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                           [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
}

set marks_layer [[ord::get_db_tech] findLayer M8]
set marks_net   [odb::dbNet_create $block spare_marks]
set marks_wire  [odb::dbSWire_create $marks_net ROUTED]
set margin      [expr {2 * $micron}]
set width       [expr {$micron / 2}]
foreach group [array names extent] {
  lassign $extent($group) x0 y0 x1 y1
  set x0 [expr {$x0 - $margin}]
  set y0 [expr {$y0 - $margin}]
  set x1 [expr {$x1 + $margin}]
  set y1 [expr {$y1 + $margin}]
  odb::dbSBox_create $marks_wire $marks_layer $x0 $y0 $x1 [expr {$y0 + $width}] STRIPE
  odb::dbSBox_create $marks_wire $marks_layer $x0 [expr {$y1 - $width}] $x1 $y1 STRIPE
  odb::dbSBox_create $marks_wire $marks_layer $x0 $y0 [expr {$x0 + $width}] $y1 STRIPE
  odb::dbSBox_create $marks_wire $marks_layer [expr {$x1 - $width}] $y0 $x1 $y1 STRIPE
}
puts "picture: [array size extent] spare groups outlined"
