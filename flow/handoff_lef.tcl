# ======================================================================
# handoff_lef.tcl : hand-off abstract read against netlist and layout
# ======================================================================

set design  $::env(DESIGN)
set lef     $::env(HANDOFF_DIR)/${design}.lef
set netlist $::env(HANDOFF_DIR)/${design}.v
set def     $::env(LAYOUT_DEF)
set summary $::env(SUMMARY)
set tech    $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef

proc fail {message} {
  puts "READBACK FAIL $::design lef: $message"
  exit 1
}

foreach path [list $tech $lef $netlist $def] {
  if {![file exists $path]} {
    fail "missing $path"
  }
}

# ---------------------------------------------------------------- abstract
read_lef $tech
read_lef $lef

set db     [ord::get_db]
set master [$db findMaster $design]
if {$master eq "NULL"} {
  fail "no macro $design in $lef"
}
set dbu [[$db getTech] getDbUnitsPerMicron]

set pins     {}
set supplies {}
foreach mterm [$master getMTerms] {
  if {[llength [$mterm getMPins]] == 0} {
    fail "pin [$mterm getName] has no shape"
  }
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supplies [$mterm getName]
  } else {
    lappend pins [$mterm getName]
  }
}
if {[llength $supplies] == 0} {
  fail "no supply pin"
}

# ---------------------------------------------------------------- netlist ports
# Bus ports are expanded bit by bit, as the abstract names them.
set handle [open $netlist]
set text   [read $handle]
close $handle
if {![regexp "\\ymodule\\s+$design\\s*\\((.*?)\\yendmodule" $text -> body]} {
  fail "no module $design in $netlist"
}

set ports {}
foreach {- direction high low name} [regexp -all -inline -line \
    {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;} $body] {
  if {$high eq ""} {
    lappend ports $name
    continue
  }
  for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
    lappend ports "$name\[$bit\]"
  }
}

if {[llength $ports] == 0} {
  fail "no port declarations read from $netlist"
}

set missing {}
foreach port $ports {
  if {$port ni $pins} {
    lappend missing $port
  }
}
set extra {}
foreach pin $pins {
  if {$pin ni $ports} {
    lappend extra $pin
  }
}
if {[llength $missing] > 0} {
  fail "[llength $missing] ports missing from the abstract, such as [lindex $missing 0]"
}
if {[llength $extra] > 0} {
  fail "[llength $extra] pins of the abstract not in the netlist, such as [lindex $extra 0]"
}

# ---------------------------------------------------------------- outline
set handle [open $def]
while {[gets $handle line] >= 0} {
  regexp {^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)} $line -> def_units
  if {[regexp {^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $line -> x1 y1 x2 y2]} {
    break
  }
}
close $handle
if {![info exists x2] || ![info exists def_units]} {
  fail "no DIEAREA or UNITS in $def"
}

set width  [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
set die_width  [expr {($x2 - $x1) / double($def_units)}]
set die_height [expr {($y2 - $y1) / double($def_units)}]
if {abs($width - $die_width) > 1e-6 || abs($height - $die_height) > 1e-6} {
  fail "abstract $width x $height um, layout $die_width x $die_height um"
}

set handle [open $summary w]
puts $handle [format "%-16s %-9s %8.3f x %8.3f um %5d pins, supplies %s" $design lef $width $height [llength $pins] [join $supplies " "]]
close $handle
puts "READBACK PASS $design lef: [llength $pins] pins match the netlist ports, outline $width x $height um"
