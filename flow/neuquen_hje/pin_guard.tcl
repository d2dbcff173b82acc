# ======================================================================
# pin_guard.tcl : context memory pins reached on M4 alone
# ======================================================================

# The context memories' pins are 24 nm squares on M4 at their edge, and
# their own M4 supply straps begin 48 nm in. A V4 dropped on a pin
# lands 11 nm past it, 13 nm from a strap, and the router could not part
# them (90 violations along one memory's pin edge). An M5 obstruction
# over each pin column makes every pin leave on M4 first. The guards are
# removed before the database is written.
set guard_block [ord::get_db_block]
set guard_layer [[ord::get_db_tech] findLayer M5]
set guard_depth [expr {[$guard_block getDbUnitsPerMicron] / 10}]
set guards      {}

foreach inst [$guard_block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    set low_x [$box xMin]
  } else {
    set low_x [expr {[$box xMax] - $guard_depth}]
  }
  lappend guards [odb::dbObstruction_create $guard_block $guard_layer \
    $low_x [$box yMin] [expr {$low_x + $guard_depth}] [$box yMax]]
}
