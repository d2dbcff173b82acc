# ======================================================================
# gate_clock_slew.tcl : clock slew at the clock gates' clock pins at TT
# ======================================================================

set level $::env(LEVEL)
set name  gate_clock_slew_$level
set limit 60.0
if {[info exists ::env(SLEW_LIMIT_PS)] && $::env(SLEW_LIMIT_PS) ne ""} {
  set limit $::env(SLEW_LIMIT_PS)
}

proc fail {name message} {
  puts "error: $message"
  puts "CHECK FAIL $name no_figure"
  exit 1
}

if {![string is double -strict $limit] || $limit <= 0} {
  fail $name "slew limit '$limit' is not a positive number of picoseconds"
}

source checks/level_views.tcl

foreach path [level_inputs $level] {
  if {![file exists $path]} {
    fail $name "missing input $path"
  }
}

if {[catch {
  read_level $level TT

  # ---------------------------------------------------------------- clock pins
  # all_registers leaves the clock gates out, so they are found by master
  set count 0
  foreach edge {rise fall} {
    set worst($edge) -1.0
    set where($edge) ""
  }
  set missing {}
  foreach cell [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"] {
    set pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
    incr count
    foreach edge {rise fall} {
      set slew [get_property $pin slew_max_$edge]
      if {![string is double -strict $slew] || $slew < 0 || $slew > 1e6} {
        lappend missing [get_full_name $pin]
        continue
      }
      if {$slew > $worst($edge)} {
        set worst($edge) $slew
        set where($edge) [get_full_name $pin]
      }
    }
  }
} error]} {
  fail $name $error
}

if {$count == 0} {
  fail $name "no clock gate found"
}
if {[llength $missing]} {
  fail $name "no slew at [llength $missing] clock pins, first [lindex $missing 0]"
}

# ---------------------------------------------------------------- verdict
set over 0
foreach edge {rise fall} {
  puts [format "gate %-4s %6.1f ps at TT, worst of %d clock gates: %s" $edge $worst($edge) $count $where($edge)]
  if {$worst($edge) > $limit} {
    puts [format "gate %-4s slew over the limit of %.1f ps" $edge $limit]
    set over 1
  }
}

set verdict [expr {$over ? "FAIL" : "PASS"}]
puts [format "CHECK %s %s gates_%d_worst_%.1f_ps_limit_%.1f_ps" $verdict $name $count \
  [expr {max($worst(rise), $worst(fall))}] $limit]
exit $over
