# ======================================================================
# pad_widths.tcl : M5 pads of the supply stacks kept off barred widths
# ======================================================================

# The deck bars an M5 pad whose width is an even multiple of M5's 24 nm
# minimum width (M5.W.3). A stack from M4 to M7 leaves an M5 pad as wide
# as its V4 cut array, and at the grid's 78 nm cut pitch a five-cut
# array is 336 nm, 14 widths. pdngen makes one where an M7 strap only
# partly covers a memory's M4 supply pins, at the memory's edge. Each
# such via loses its west cut, which leaves a 258 nm pad, and the M4
# pad and the other cuts stay as they were. pdngen also lays an M5 fill
# rectangle of the array's width over each stack (shape DRCFILL), which
# is narrowed to the new pad in the same way. The cut pitch itself
# stays, because a new grid is a new placement and routing.

proc barred_m5 {width} {
  set widths [expr {double($width) / 24.0}]
  return [expr {abs($widths - round($widths)) < 1e-6 && int(round($widths)) % 2 == 0}]
}

# Every supply box, as {swire sbox}, listed before any is replaced.
proc supply_boxes {block} {
  set boxes {}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach sbox [$swire getWires] {
        lappend boxes [list $swire $sbox]
      }
    }
  }
  return $boxes
}

set pad_block [ord::get_db_block]
set pad_units [expr {[$pad_block getDbUnitsPerMicron] / 1000.0}]
set m5_layer  [[ord::get_db_tech] findLayer M5]
set narrowed  [dict create]

# A via whose M5 pad is barred gets a twin without its west cut; the M5
# pad keeps its enclosure of the new west cut.
foreach via [$pad_block getVias] {
  set m5    ""
  set cuts  {}
  set other {}
  foreach box [$via getBoxes] {
    set layer [[$box getTechLayer] getName]
    set rect  [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    switch $layer {
      M5      { set m5 $rect }
      V4      { lappend cuts $rect }
      default { lappend other $rect }
    }
  }
  if {$m5 eq "" || [llength $cuts] < 2 ||
      ![barred_m5 [expr {([lindex $m5 3] - [lindex $m5 1]) / $pad_units}]]} {
    continue
  }
  lassign $m5 layer x0 y0 x1 y1
  set cuts [lsort -integer -index 1 $cuts]
  set kept [lrange $cuts 1 end]
  set west [expr {[lindex $kept 0 1] - ([lindex $cuts 0 1] - $x0)}]
  if {[barred_m5 [expr {($x1 - $west) / $pad_units}]]} {
    error "pad widths: [$via getName] would still have a barred M5 pad"
  }
  set new [odb::dbVia_create $pad_block "[$via getName]_narrow"]
  foreach rect [concat $other $kept] {
    lassign $rect layer bx0 by0 bx1 by1
    odb::dbBox_create $new [[ord::get_db_tech] findLayer $layer] $bx0 $by0 $bx1 $by1
  }
  odb::dbBox_create $new $m5_layer $west $y0 $x1 $y1
  dict set narrowed [$via getName] [list $new $x0 $x1 $west]
  puts "pad widths: [$via getName] M5 [expr {($x1 - $x0) / $pad_units}] nm to [expr {($x1 - $west) / $pad_units}] nm"
}

# The narrowed vias first; each one's place is kept, with the M5 span
# that its fill rectangle had and is to have.
set replaced 0
set spans    [dict create]
foreach entry [supply_boxes $pad_block] {
  lassign $entry swire sbox
  if {![$sbox isVia] || [$sbox getBlockVia] eq "NULL" ||
      ![dict exists $narrowed [[$sbox getBlockVia] getName]]} {
    continue
  }
  lassign [dict get $narrowed [[$sbox getBlockVia] getName]] new old_x0 old_x1 new_x0
  lassign [$sbox getViaXY] x y
  set shape [$sbox getWireShapeType]
  odb::dbSBox_destroy $sbox
  odb::dbSBox_create $swire $new $x $y $shape
  dict set spans [list [expr {$x + $old_x0}] [expr {$x + $old_x1}] $y] [expr {$x + $new_x0}]
  incr replaced
}

# Then the M5 fill rectangles that span a narrowed via's old pad.
set filled 0
foreach entry [supply_boxes $pad_block] {
  lassign $entry swire sbox
  if {[$sbox isVia] || [$sbox getTechLayer] ne $m5_layer} {
    continue
  }
  set key [list [$sbox xMin] [$sbox xMax] [$sbox yCenter]]
  if {![dict exists $spans $key]} {
    continue
  }
  set box   [list [dict get $spans $key] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
  set shape [$sbox getWireShapeType]
  odb::dbSBox_destroy $sbox
  odb::dbSBox_create $swire $m5_layer {*}$box $shape
  incr filled
}
puts "pad widths: $replaced supply vias and $filled M5 fill rectangles narrowed"
if {$filled != $replaced} {
  error "pad widths: $replaced vias narrowed but $filled M5 fill rectangles"
}
