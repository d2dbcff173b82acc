# ======================================================================
# timing.tcl : neuquen_hje placed timing of one mode at SS
# ======================================================================

set design  neuquen_hje
set macros  {fakeregfile_128x64 fakeram7_64x256}
set mode    $::env(MODE)
set build   $::env(BUILD_DIR)
set reports $build/timing

source flow/platform.tcl
if {[info exists ::env(PARTITION_VIEW)] && [file exists $::env(PARTITION_VIEW)]} {
  read_liberty $::env(PARTITION_VIEW)
}
read_db $build/place.odb
read_sdc constraints/${design}_${mode}.sdc
source flow/rules.tcl

estimate_parasitics -placement
file mkdir $reports

set summary [open $reports/${mode}_summary.txt w]
puts $summary "mode        $mode"
puts $summary "setup_wns   [format %.1f [worst_slack -max]]"
puts $summary "setup_tns   [format %.1f [total_negative_slack -max]]"
puts $summary "hold_wns    [format %.1f [worst_slack -min]]"
puts $summary "hold_tns    [format %.1f [total_negative_slack -min]]"
close $summary

report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/${mode}_setup.txt
report_checks -path_delay min -group_path_count 10 -digits 1                          > $reports/${mode}_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators                  > $reports/${mode}_electrical.txt
report_failing_paths -format tsv -max_count 200 -file $reports/${mode}_failing.tsv
