# ======================================================================
# timing.tcl : neuquen_hje timing of one mode after a layout stage
# ======================================================================

set design  neuquen_hje
set macros  {fakeregfile_128x64 fakeram7_64x256}
set mode    $::env(MODE)
set stage   $::env(STAGE)
set build   $::env(BUILD_DIR)
set reports $build/timing/$stage

# Placement is timed at SS on ideal clocks, the stages behind the tree
# at SS and FF on propagated clocks, and the final layout at TT too.
if {$stage eq "place"} {
  source flow/platform.tcl
  if {[info exists ::env(PARTITION_VIEW)] && [file exists $::env(PARTITION_VIEW)]} {
    read_liberty $::env(PARTITION_VIEW)
  }
  set corners {}
} else {
  if {$stage eq "final"} {
    set corners {ss tt ff}
  }
  source flow/neuquen_hje/corners.tcl
  set ::clock_tree_built 1
}
read_db $build/$stage.odb
read_sdc constraints/${design}_${mode}.sdc
source flow/rules.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# The timer passes no clock edge through an ICG whose SE is held at 1,
# which would leave every gated register untimed in shift. The level is
# moved from the port to the scan flops' SE pins, so the gates stay free.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "lib_pin_name == SE"]
}

switch $stage {
  grt {
    estimate_parasitics -global_routing
  }
  final {
    foreach corner $corners {
      read_spef -corner $corner $build/final.spef
    }
  }
  default {
    estimate_parasitics -placement
  }
}
file mkdir $reports

set summary [open $reports/${mode}_summary.txt w]
puts $summary [format "%-12s %s" mode $mode]
puts $summary [format "%-12s %s" stage $stage]
puts $summary [format "%-12s %.1f" setup_wns [worst_slack -max]]
puts $summary [format "%-12s %.1f" setup_tns [total_negative_slack -max]]
puts $summary [format "%-12s %.1f" hold_wns [worst_slack -min]]
puts $summary [format "%-12s %.1f" hold_tns [total_negative_slack -min]]
foreach corner $corners {
  puts $summary [format "%-12s %.1f" setup_wns_$corner [worst_slack -max -corner $corner]]
  puts $summary [format "%-12s %.1f" hold_wns_$corner [worst_slack -min -corner $corner]]
}
close $summary

report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/${mode}_setup.txt
report_checks -path_delay min -group_path_count 10 -digits 1                          > $reports/${mode}_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators                  > $reports/${mode}_electrical.txt
if {$stage ne "place"} {
  report_clock_skew   -digits 1 > $reports/${mode}_skew.txt
  report_clock_latency -digits 1 >> $reports/${mode}_skew.txt
}
report_failing_paths -format tsv -max_count 200 -file $reports/${mode}_failing.tsv
