# ======================================================================
# table_partition_mbist.sdc : partition constraints, memory BIST at speed
# ======================================================================

# ---------------------------------------------------------------- clock
set clock_period 909
create_clock -name clk -period $clock_period [get_ports clk]

# ---------------------------------------------------------------- mode
# The MBIST engine drives all four banks.
set_case_analysis 1 [get_ports mbist_select]

# Scan shift is off while the engine runs.
set_case_analysis 0 [get_ports scan_en]

source constraints/table_partition_common.sdc
