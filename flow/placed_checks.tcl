# ======================================================================
# placed_checks.tcl : constraints, macros and supplies of a placed level
# ======================================================================

set design $::env(DESIGN)
set macros $::env(MACROS)
set build  $::env(BUILD_DIR)
set stage  $::env(STAGE)

source flow/platform.tcl
read_db $build/$stage.odb
read_sdc constraints/${design}_func.sdc

set faults 0

# ---------------------------------------------------------------- constraints
# Scan inputs stay open until the chains are stitched, so SI pins are
# left out of the count; every other untimed end is a fault.
check_setup -verbose > $build/checks/setup.txt
set handle [open $build/checks/setup.txt]
set untimed 0
foreach line [split [read $handle] \n] {
  if {[regexp {^\s+\S+/(\S+)$} $line -> pin] && $pin ne "SI"} {
    incr untimed
  }
  if {[regexp {^Warning: (.*)$} $line -> text]} {
    puts "setup: $text"
  }
}
close $handle
puts "constraints: $untimed untimed or unclocked pins other than open scan inputs"
incr faults [expr {$untimed > 0}]

# ---------------------------------------------------------------- macros
set block [ord::get_db_block]
set core  [$block getCoreArea]
set grid  [[ord::get_db_tech] getManufacturingGrid]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
    puts "macro: $name is [$inst getPlacementStatus], not fixed"
    incr faults
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "macro: $name lies outside the core"
    incr faults
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    puts "macro: $name is off the manufacturing grid"
    incr faults
  }
  foreach other $boxes {
    lassign $other other_name x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      puts "macro: $name overlaps $other_name"
      incr faults
    }
  }
  lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
puts "macros: [llength $boxes] checked"

# ---------------------------------------------------------------- supplies
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $build/checks/$net.rpt} message]} {
    puts "supply: $net: $message"
    incr faults
  }
}

puts "PLACED CHECK [expr {$faults ? "FAIL" : "PASS"}] $design"
if {$faults} {
  exit 1
}
