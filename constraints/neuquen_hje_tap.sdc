# ======================================================================
# neuquen_hje_tap.sdc : top constraints, TAP access with the core running
# ======================================================================

# ---------------------------------------------------------------- clocks
set clock_period 909
create_clock -name clk -period $clock_period [get_ports clk]
create_clock -name tck -period 40000         [get_ports tck]

# ---------------------------------------------------------------- mode
# Scan shift is off while the TAP is accessed.
set_case_analysis 0 [get_ports scan_en]

# No test instruction is held, so test mode is off.
set_case_analysis 0 [get_pins u_tap.u_test_mode_buf.u_buf/Y]

# No test instruction is held, so the memories are under functional control.
set_case_analysis 0 [get_pins u_mbist_ctrl.u_mbist_select_buf.u_buf/Y]

source constraints/neuquen_hje_common.sdc
