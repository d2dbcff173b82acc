# ======================================================================
# neuquen_hje_mbist.sdc : top constraints, memory BIST at speed
# ======================================================================

# ---------------------------------------------------------------- clocks
set clock_period 909
create_clock -name clk -period $clock_period [get_ports clk]
create_clock -name tck -period 40000         [get_ports tck]

# ---------------------------------------------------------------- mode
# Scan shift is off while the engines run.
set_case_analysis 0 [get_ports scan_en]

# MBIST_RUN is the instruction, so test mode is off.
set_case_analysis 0 [get_pins u_tap.u_test_mode_buf.u_buf/Y]

# The engines drive all twenty memories.
set_case_analysis 1 [get_pins u_mbist_ctrl.u_mbist_select_buf.u_buf/Y]

source constraints/neuquen_hje_common.sdc
