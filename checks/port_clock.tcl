# ======================================================================
# port_clock.tcl : clock arrival at the registers behind the ports
# ======================================================================

# Environment: LEVEL, DEF, SPEF; for the top also PARTITION_LEF and
# PARTITION_LIB. SKEW_LIMIT_PS, when set, bounds the largest distance
# from the mean; without it the figures are printed and the check passes
# once they could be measured, because sign-off judges the clock rule.

set level $::env(LEVEL)
set name  port_clock_$level

proc fail {name message} {
  puts "error: $message"
  puts "CHECK FAIL $name no_figure"
  exit 1
}

# data ports only: clocks, resets and test pins have budgets of their own
set port_patterns(table_partition) {req_* rsp_* mbist_*}
set port_patterns(neuquen_hje)     {s_axis_* m_axis_*}

source checks/level_views.tcl

foreach path [level_inputs $level] {
  if {![file exists $path]} {
    fail $name "missing input $path"
  }
}

if {[catch {
  read_level $level SS

  # ---------------------------------------------------------------- port registers
  set ports [get_ports $port_patterns($level)]
  set inputs  [get_ports -quiet $port_patterns($level) -filter "direction == input"]
  set outputs [get_ports -quiet $port_patterns($level) -filter "direction == output"]

  set clock_pins [dict create]
  foreach pin [all_registers -clock_pins] {
    dict set clock_pins [get_full_name [get_cells -of_objects $pin]] $pin
  }
  # registers at the far end of the input ports' paths and at the start
  # of the output ports' paths
  set cells {}
  if {[llength $inputs]} {
    foreach path_end [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 \
                        -endpoint_path_count 1 -unique_paths_to_endpoint] {
      lappend cells [get_cells -of_objects [get_property $path_end endpoint]]
    }
  }
  if {[llength $outputs]} {
    foreach path_end [find_timing_paths -to $outputs -path_delay max -group_path_count 100000 \
                        -endpoint_path_count 1 -unique_paths_to_endpoint] {
      set start [get_property $path_end startpoint]
      if {[get_property $start is_port]} {
        continue
      }
      lappend cells [get_cells -of_objects $start]
    }
  }

  set arrivals {}
  set unknown  {}
  foreach cell $cells {
    set cell_name [get_full_name $cell]
    if {![dict exists $clock_pins $cell_name] || [dict exists $arrivals $cell_name]} {
      continue
    }
    set arrival [get_property [dict get $clock_pins $cell_name] arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      lappend unknown $cell_name
    } else {
      dict set arrivals $cell_name $arrival
    }
  }
} error]} {
  fail $name $error
}

set count [dict size $arrivals]
if {$count == 0} {
  fail $name "no clock arrival at any port register of [llength $ports] ports"
}
if {[llength $unknown]} {
  puts "no clock arrival at [llength $unknown] port registers, first [lindex $unknown 0]"
}

# ---------------------------------------------------------------- figures
set values  [dict values $arrivals]
set mean    [expr {[tcl::mathop::+ {*}$values] / double($count)}]
set lowest  [tcl::mathfunc::min {*}$values]
set highest [tcl::mathfunc::max {*}$values]
set spread  [expr {$highest - $lowest}]
set apart   [expr {max($highest - $mean, $mean - $lowest)}]
set period  [get_property [get_clocks clk] period]
set rule    [expr {max(0.05 * $period, 30.0)}]

set sorted [lsort -stride 2 -index 1 -real $arrivals]
puts [format "earliest %8.1f ps  %s" [lindex $sorted 1] [lindex $sorted 0]]
puts [format "latest   %8.1f ps  %s" [lindex $sorted end] [lindex $sorted end-1]]
puts [format "port registers        %d, behind %d ports" $count [llength $ports]]
puts [format "insertion delay mean  %.1f ps at SS" $mean]
puts [format "earliest, latest      %.1f, %.1f ps" $lowest $highest]
puts [format "spread                %.1f ps" $spread]
puts [format "farthest from mean    %.1f ps (clock rule %.1f ps)" $apart $rule]

set verdict PASS
if {[llength $unknown]} {
  set verdict FAIL
}
if {[info exists ::env(SKEW_LIMIT_PS)] && $::env(SKEW_LIMIT_PS) ne "" && $apart > $::env(SKEW_LIMIT_PS)} {
  puts "farthest from mean over the limit of $::env(SKEW_LIMIT_PS) ps"
  set verdict FAIL
}
puts [format "CHECK %s %s mean_%.1f_spread_%.1f_apart_%.1f_ps" $verdict $name $mean $spread $apart]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
