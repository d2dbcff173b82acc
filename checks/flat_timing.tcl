# ======================================================================
# flat_timing.tcl : one mode timed flat across the hierarchy
# ======================================================================

# Environment: MODE, PARTITION_NETLIST, PARTITION_SPEF, and for the top
# TOP_NETLIST and TOP_SPEF. Without TOP_NETLIST the partition is timed
# alone against its own constraints. MARGIN_PS (default 0) is the least
# slack that passes.

set mode   $::env(MODE)
set name   flat_timing_$mode
set top    [expr {[info exists ::env(TOP_NETLIST)] && $::env(TOP_NETLIST) ne ""}]
set design [expr {$top ? "neuquen_hje" : "table_partition"}]

proc fail {name message} {
  puts "error: $message"
  puts "CHECK FAIL $name no_figure"
  exit 1
}

set inputs [list $::env(PARTITION_NETLIST) $::env(PARTITION_SPEF) constraints/${design}_${mode}.sdc]
if {$top} {
  lappend inputs $::env(TOP_NETLIST) $::env(TOP_SPEF)
}
foreach path $inputs {
  if {![file exists $path]} {
    fail $name "missing input $path"
  }
}

if {[catch {
  # ---------------------------------------------------------------- libraries
  set lib_dir  $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set flavours [expr {[info exists ::env(FLAVOURS)] ? $::env(FLAVOURS) : "L"}]

  define_corners ss ff
  foreach corner {ss ff} {
    set kit [string toupper $corner]
    foreach flavour $flavours {
      foreach group {INVBUF SIMPLE AO OA} {
        read_liberty -corner $corner [glob $lib_dir/asap7sc7p5t_${group}_${flavour}VT_${kit}_nldm_2*.lib.gz]
      }
      read_liberty -corner $corner [glob $lib_dir/asap7sc7p5t_SEQ_${flavour}VT_${kit}_nldm_2*.lib]
    }
    foreach macro {fakeram_256x64 fakeregfile_128x64 fakeram7_64x256} {
      read_liberty -corner $corner $lib_dir/$macro.lib
    }
  }

  # ---------------------------------------------------------------- netlists
  read_verilog $::env(PARTITION_NETLIST)
  if {$top} {
    read_verilog $::env(TOP_NETLIST)
  }
  link_design $design

  source checks/link_check.tcl
  require_linked_cells

  # One extraction serves both corners, as in the layout's own timing.
  foreach corner {ss ff} {
    if {$top} {
      read_spef -corner $corner $::env(TOP_SPEF)
      foreach partition [get_cells -filter "ref_name == table_partition"] {
        puts "parasitics of [get_full_name $partition] at $corner"
        read_spef -corner $corner -path [get_full_name $partition] $::env(PARTITION_SPEF)
      }
    } else {
      read_spef -corner $corner $::env(PARTITION_SPEF)
    }
  }
  report_parasitic_annotation

  # ---------------------------------------------------------------- constraints
  set ::clock_tree_built 1
  read_sdc constraints/${design}_${mode}.sdc
  set_propagated_clock [all_clocks]

  # The timer passes no clock edge through an ICG whose SE is held at 1,
  # which would leave every gated register untimed in shift. The level is
  # moved from the port to the scan flops' SE pins, so the gates stay free.
  if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
    set_case_analysis 1 [get_pins -hierarchical -of_objects [get_cells -hierarchical -filter "ref_name =~ SDFH*"] \
                           -filter "lib_pin_name == SE"]
  }

  # ---------------------------------------------------------------- slack
  set setup [worst_slack -max -corner ss]
  set hold  [worst_slack -min -corner ff]
  report_checks -path_delay max -corner ss -format end -group_path_count 5
  report_checks -path_delay min -corner ff -format end -group_path_count 5
  report_checks -path_delay max -corner ss -digits 1
  report_checks -path_delay min -corner ff -digits 1
} error]} {
  fail $name $error
}

# No path at all leaves the slack at the timer's infinity.
if {abs($setup) > 1e6 || abs($hold) > 1e6} {
  fail $name "no constrained path in mode $mode (setup $setup, hold $hold)"
}

puts [format "setup slack at SS, mode %-5s %8.1f ps" $mode $setup]
puts [format "hold slack at FF, mode %-5s  %8.1f ps" $mode $hold]
set margin  [expr {[info exists ::env(MARGIN_PS)] ? $::env(MARGIN_PS) : 0.0}]
set verdict [expr {$setup >= $margin && $hold >= $margin ? "PASS" : "FAIL"}]
puts [format "CHECK %s %s setup_ss_%.1f_ps,hold_ff_%.1f_ps" $verdict $name $setup $hold]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
