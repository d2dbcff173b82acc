# ======================================================================
# neuquen_hje_shift.sdc : top constraints, scan shift
# ======================================================================

# ---------------------------------------------------------------- clocks
set clock_period 10000
create_clock -name clk -period $clock_period [get_ports clk]
create_clock -name tck -period 40000         [get_ports tck]

# ---------------------------------------------------------------- mode
# Every scan flop shifts, and the clock gates are held open.
set_case_analysis 1 [get_ports scan_en]

# SCAN_MODE is the instruction, which qualifies scan_en.
set_case_analysis 1 [get_pins u_tap.u_test_mode_buf.u_buf/Y]

# MBIST_RUN is not the instruction, so the memories are under functional control.
set_case_analysis 0 [get_pins u_mbist_ctrl.u_mbist_select_buf.u_buf/Y]

source constraints/neuquen_hje_common.sdc
