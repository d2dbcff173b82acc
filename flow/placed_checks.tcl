# ======================================================================
# placed_checks.tcl : constraints, macros and supplies of a placed level
# ======================================================================

set design $::env(DESIGN)
set macros $::env(MACROS)
set build  $::env(BUILD_DIR)
set stage  $::env(STAGE)

source flow/platform.tcl
read_db $build/$stage.odb

set sdc constraints/${design}_func.sdc
if {[info exists ::env(SDC)]} {
  set sdc $::env(SDC)
}
read_sdc $sdc

set faults 0

# ---------------------------------------------------------------- constraints
# Every port, pin or clock that check_setup lists is a fault. Open scan
# inputs count as well, because the chains are stitched by this stage
# and an open SI is a broken chain. A line of any other form, an unknown
# heading or a list whose length differs from its heading also fails the
# check, so that a new message is read before it can pass.
set headings {
  {input port missing set_input_delay}        {input ports? missing set_input_delay}
  {output port missing set_output_delay}      {output ports? missing set_output_delay}
  {unclocked register/latch pin}              {unclocked register/latch pins?}
  {register/latch pin with multiple clocks}   {register/latch pins? with multiple clocks}
  {unconstrained endpoint}                    {unconstrained endpoints?}
  {generated clock without a clock source}    {generated clocks? not connected to a clock source}
  {combinational loop}                        {combinational loops? in the design}
}

set reports $build/checks
if {[info exists ::env(REPORT_DIR)]} {
  set reports $::env(REPORT_DIR)
}
check_setup -verbose > $reports/setup.txt

set handle [open $reports/setup.txt]
set heading ""
set stated [dict create]
set listed [dict create]
set unparsed 0
foreach line [split [read $handle] \n] {
  if {$line eq ""} {
    continue
  }
  if {[regexp {^Warning: There (?:is|are) ([0-9]+) (.+)\.$} $line -> number text]} {
    set heading ""
    foreach {label pattern} $headings {
      if {[regexp "^$pattern\$" $text]} {
        set heading $label
      }
    }
    if {$heading eq ""} {
      puts "constraints: not understood: $line"
      incr unparsed
      continue
    }
    dict incr stated $heading $number
    dict incr listed $heading 0
  } elseif {$heading ne "" && [regexp {^  (\S+)$} $line -> name]} {
    dict incr listed $heading
    if {[dict get $listed $heading] <= 20} {
      puts "constraints: $heading: $name"
    }
  } else {
    puts "constraints: not understood: $line"
    incr unparsed
  }
}
close $handle

set unconstrained 0
dict for {heading number} $listed {
  if {$number != [dict get $stated $heading]} {
    puts "constraints: $heading: [dict get $stated $heading] stated, $number listed"
    incr unparsed
  }
  incr unconstrained $number
}
puts "constraints: $unconstrained ports, pins or clocks listed by check_setup, $unparsed lines or lists not understood"
incr faults [expr {$unconstrained > 0}]
incr faults [expr {$unparsed > 0}]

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
