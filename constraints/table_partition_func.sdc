# ======================================================================
# table_partition_func.sdc : partition constraints, functional mode
# ======================================================================

# ---------------------------------------------------------------- clock
set clock_period 909
create_clock -name clk -period $clock_period [get_ports clk]

# ---------------------------------------------------------------- mode
# The banks are under functional control.
set_case_analysis 0 [get_ports mbist_select]

# Scan shift is off, so the flops load functional data.
set_case_analysis 0 [get_ports scan_en]

source constraints/table_partition_common.sdc
