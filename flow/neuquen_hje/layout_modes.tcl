# ======================================================================
# layout_modes.tcl : every mode at once in the layout sessions
# ======================================================================

# The layout serves every mode at once: with the scan enable, test mode
# and MBIST select free, the shift, MBIST and functional paths are
# placed and repaired together.
unset_case_analysis [get_ports scan_en]
unset_case_analysis $test_mode_pin
unset_case_analysis $mbist_select_pin

# The scan enable and outputs switch only in shift, at 10 ns, and the
# shift mode times them there. Here they would be held to the core
# period, so their setup checks go, and their hold checks stay for hold
# repair. The scan inputs keep their setup checks, because the functional
# mode times scan_in to each chain's first scan input at the core period
# as well, with half of it outside.
set_false_path -setup -from [get_ports scan_en]
set_false_path -setup -to   [get_ports scan_out*]
