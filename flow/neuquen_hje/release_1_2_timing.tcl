# ======================================================================
# release_1_2_timing.tcl : timing of one mode on a final top layout
# ======================================================================

set design  neuquen_hje
set macros  {fakeregfile_128x64 fakeram7_64x256}
set mode    $::env(MODE)
set layout  $::env(LAYOUT_DIR)
set reports $::env(REPORT_DIR)
set corners {ss ff}

source flow/neuquen_hje/corners.tcl
set_thread_count 4

set ::clock_tree_built 1
read_db $layout/final.odb
read_sdc constraints/${design}_${mode}.sdc
source flow/rules.tcl

# As in the stage timing of the flow: in shift the scan enable's level
# is moved from the port to the scan flops' SE pins, so that the clock
# gates pass their edges.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "lib_pin_name == SE"]
}

foreach corner $corners {
  read_spef -corner $corner $layout/final.spef
}
file mkdir $reports

set summary [open $reports/${mode}_summary.txt w]
puts $summary [format "%-12s %s" mode $mode]
foreach corner $corners {
  puts $summary [format "%-12s %.1f" setup_wns_$corner [worst_slack -max -corner $corner]]
  puts $summary [format "%-12s %.1f" setup_tns_$corner [total_negative_slack -max -corner $corner]]
  puts $summary [format "%-12s %.1f" hold_wns_$corner  [worst_slack -min -corner $corner]]
  puts $summary [format "%-12s %.1f" hold_tns_$corner  [total_negative_slack -min -corner $corner]]
}

# The pins that the patch rewired, timed at both corners together. A
# tied pin reads Inf.
if {[info exists ::env(PATCH_PINS)]} {
  set handle [open $::env(PATCH_PINS)]
  foreach name [split [string trim [read $handle]] \n] {
    set pin [get_pins $name]
    puts $summary [format "%-12s %s %.1f %.1f" patch_pin $name [get_property $pin slack_max] [get_property $pin slack_min]]
  }
  close $handle
}
close $summary

report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/${mode}_setup.txt
report_checks -path_delay min -group_path_count 10 -digits 1                          > $reports/${mode}_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators                  > $reports/${mode}_electrical.txt
