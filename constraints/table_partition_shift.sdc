# ======================================================================
# table_partition_shift.sdc : partition constraints, scan shift
# ======================================================================

# ---------------------------------------------------------------- clock
set clock_period 10000
create_clock -name clk -period $clock_period [get_ports clk]

# ---------------------------------------------------------------- mode
# The banks stay under functional control during shift.
set_case_analysis 0 [get_ports mbist_select]

# Every scan flop shifts, and the clock gate is held open.
set_case_analysis 1 [get_ports scan_en]

source constraints/table_partition_common.sdc
