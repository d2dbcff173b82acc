# ======================================================================
# idle_power.tcl : standard-cell power idle against full load
# ======================================================================

# Environment: PARTITION_NETLIST, TOP_NETLIST, VCD and SIM_LOG from
# tests/idle_power_tb.sv run on those netlists; PARTITION_SPEF and
# TOP_SPEF where they exist; DECAP_SUMMARY from decap_estimate.py on the
# top with its partitions. IDLE_LIMIT_PCT defaults to 15.

set name  idle_power
set limit [expr {[info exists ::env(IDLE_LIMIT_PCT)] ? $::env(IDLE_LIMIT_PCT) : 15.0}]

proc fail {name message} {
  puts "error: $message"
  puts "CHECK FAIL $name no_figure"
  exit 1
}

foreach variable {PARTITION_NETLIST TOP_NETLIST VCD SIM_LOG DECAP_SUMMARY} {
  if {![info exists ::env($variable)] || ![file exists $::env($variable)]} {
    fail $name "missing input $variable"
  }
}

# ---------------------------------------------------------------- windows
set log [open $::env(SIM_LOG)]
set text [read $log]
close $log
foreach window {full idle} {
  if {![regexp -line "^WINDOW $window (\\d+) (\\d+)" $text -> begin($window) end($window)]} {
    fail $name "no $window window in $::env(SIM_LOG)"
  }
}
if {![regexp -line {^FIGURE idle_pairs 0$} $text]} {
  fail $name "the idle window still had output"
}

# ---------------------------------------------------------------- decap leakage
# The Liberty has no decap cell and the netlists hold no physical cells,
# so the decaps' leakage is the estimate from their device sizes.
set summary [open $::env(DECAP_SUMMARY)]
set summary_text [read $summary]
close $summary
foreach key {level blocks cells leakage_mw source} {
  if {![regexp -line "^$key +(\\S.*)\$" $summary_text -> decap($key)]} {
    fail $name "no $key in $::env(DECAP_SUMMARY)"
  }
}
if {$decap(level) ne "neuquen_hje" || $decap(blocks) eq "none"} {
  fail $name "$::env(DECAP_SUMMARY) counts $decap(level) alone, not the top with its partitions"
}
if {![string is double -strict $decap(leakage_mw)] || $decap(leakage_mw) <= 0} {
  fail $name "no decap leakage in $::env(DECAP_SUMMARY)"
}
set decap_power [expr {1e-3 * $decap(leakage_mw)}]

if {[catch {
  # ---------------------------------------------------------------- design at TT
  set lib_dir  $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set flavours [expr {[info exists ::env(FLAVOURS)] ? $::env(FLAVOURS) : "L"}]
  foreach flavour $flavours {
    foreach group {INVBUF SIMPLE AO OA} {
      read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${flavour}VT_TT_nldm_2*.lib.gz]
    }
    read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${flavour}VT_TT_nldm_2*.lib]
  }
  foreach macro {fakeram_256x64 fakeregfile_128x64 fakeram7_64x256} {
    read_liberty $lib_dir/$macro.lib
  }
  read_verilog $::env(PARTITION_NETLIST)
  read_verilog $::env(TOP_NETLIST)
  link_design neuquen_hje

  source checks/link_check.tcl
  require_linked_cells

  set parasitics "none, wire load of pins only"
  if {[info exists ::env(TOP_SPEF)] && [file exists $::env(TOP_SPEF)]} {
    read_spef $::env(TOP_SPEF)
    foreach partition [get_cells -filter "ref_name == table_partition"] {
      read_spef -path [get_full_name $partition] $::env(PARTITION_SPEF)
    }
    set parasitics "extracted, both levels"
  }

  set ::clock_tree_built 1
  read_sdc constraints/neuquen_hje_func.sdc
  set_propagated_clock [all_clocks]

  # ---------------------------------------------------------------- power per window
  foreach window {full idle} {
    read_vcd -scope idle_power_tb/dut -begin_time $begin($window) -end_time $end($window) $::env(VCD)
    report_activity_annotation
    set groups [sta::design_power [sta::cmd_scene]]
    set all_power($window) [lindex $groups 3]
    set macro_power($window) [lindex $groups 19]
    set pad_power($window)   [lindex $groups 23]
    set cell_power($window) [expr {$all_power($window) - $macro_power($window) - $pad_power($window)}]
    puts "power in the $window window"
    report_power
  }
} error]} {
  fail $name $error
}

if {$cell_power(full) <= 0} {
  fail $name "no standard-cell power at full load"
}
set measured [expr {100.0 * $cell_power(idle) / $cell_power(full)}]
set percent  [expr {100.0 * ($cell_power(idle) + $decap_power) / ($cell_power(full) + $decap_power)}]

puts "activity      gate-level simulation of the netlists, windows of the dump"
puts "parasitics    $parasitics"
puts [format "full load     %.3f mW standard cells, %.3f mW macros" [expr {1e3 * $cell_power(full)}] [expr {1e3 * $macro_power(full)}]]
puts [format "idle          %.3f mW standard cells, %.3f mW macros" [expr {1e3 * $cell_power(idle)}] [expr {1e3 * $macro_power(idle)}]]
puts [format "decap         %.3f uW leakage of %s cells (the top and %s), an estimate" \
  [expr {1e6 * $decap_power}] $decap(cells) $decap(blocks)]
puts "decap source  $decap(source), $::env(DECAP_SUMMARY)"
puts [format "idle / full   %.1f%% with the decap estimate (%.3f of %.3f mW), %.1f%% measured (limit %.0f%%)" \
  $percent [expr {1e3 * ($cell_power(idle) + $decap_power)}] [expr {1e3 * ($cell_power(full) + $decap_power)}] \
  $measured $limit]
set verdict [expr {$percent <= $limit ? "PASS" : "FAIL"}]
puts [format "CHECK %s %s %.1f%%" $verdict $name $percent]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
