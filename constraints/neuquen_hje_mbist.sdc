# ======================================================================
# neuquen_hje_mbist.sdc : top constraints, memory BIST at speed
# ======================================================================

# ---------------------------------------------------------------- clocks
set clock_period 909
create_clock -name clk -period $clock_period [get_ports clk]
create_clock -name tck -period 40000         [get_ports tck]

# ---------------------------------------------------------------- mode
# The static buffers are flat cells with escaped names once synthesized,
# so they are found by pattern and held at their output pin.
set test_mode_pin    [get_pins -of_objects [get_cells *u_test_mode_buf*]    -filter "direction == output"]
set mbist_select_pin [get_pins -of_objects [get_cells *u_mbist_select_buf*] -filter "direction == output"]

# Scan shift is off while the engines run.
set_case_analysis 0 [get_ports scan_en]

# MBIST_RUN is the instruction, so test mode is off.
set_case_analysis 0 $test_mode_pin

# The engines drive all twenty memories.
set_case_analysis 1 $mbist_select_pin

source constraints/neuquen_hje_common.sdc
