# ======================================================================
# mode_timing.tcl : placed timing of one mode at SS
# ======================================================================

set design  $::env(DESIGN)
set mode    $::env(MODE)
set build   $::env(BUILD_DIR)
set macros  $::env(MACROS)
set reports $build/timing

source flow/platform.tcl
read_db $build/place.odb
read_sdc constraints/${design}_${mode}.sdc
source flow/rules.tcl

# The timer passes no clock edge through an ICG whose SE is held at 1,
# which would leave every gated register untimed in shift. The level is
# moved from the port to the scan flops' SE pins, so the gates stay free.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  foreach flop [get_cells -filter "ref_name =~ SDFH*"] {
    set_case_analysis 1 [get_pins [get_full_name $flop]/SE]
  }
}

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
