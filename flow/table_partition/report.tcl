# ======================================================================
# report.tcl : stage summary of slack and clock figures per corner
# ======================================================================

# Writes build/reports/STAGE_summary.txt and the path reports beside it.
proc stage_report {build stage} {
  set reports $build/reports
  file mkdir $reports

  set summary [open $reports/${stage}_summary.txt w]
  puts $summary [format "%-8s %-8s %10s %10s %10s %10s" stage corner setup_wns setup_tns hold_wns hold_tns]
  foreach corner [lmap scene [sta::scenes] { $scene name }] {
    puts $summary [format "%-8s %-8s %10.1f %10.1f %10.1f %10.1f" $stage $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
  close $summary

  report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/${stage}_setup.txt
  report_checks -path_delay min -group_path_count 20 -digits 1                          > $reports/${stage}_hold.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators                  > $reports/${stage}_electrical.txt
  report_clock_skew -digits 1                                                           > $reports/${stage}_clock.txt
  report_clock_skew -hold -digits 1                                                     >> $reports/${stage}_clock.txt
  foreach corner [lmap scene [sta::scenes] { $scene name }] {
    report_clock_latency -corner $corner -digits 1                                      >> $reports/${stage}_clock.txt
  }

  puts [exec cat $reports/${stage}_summary.txt]
  puts [exec cat $reports/${stage}_clock.txt]
}
