# ======================================================================
# table_partition_common.sdc : partition interface shared by all modes
# ======================================================================

# ---------------------------------------------------------------- clock margins
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ---------------------------------------------------------------- derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The banks have a typical view only, so they carry twice the margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# ---------------------------------------------------------------- drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {clk rst_n}]
set_load 5 [all_outputs]

# ---------------------------------------------------------------- port budgets
# Both sides of every boundary signal are registered, so the 882 ps left
# of the period after uncertainty are split at the pin: 450 ps for the
# top (clock-to-output, spine wire and repeaters) and 432 ps for the
# partition's own input or output stage. A register of the top drives
# every request input, and its clock-to-output is at least 25 ps at FF,
# so inputs change no earlier than 20 ps after the clock.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set boundary_inputs  [get_ports {req_valid* req_op* req_key* req_set* req_payload* req_wake rsp_credit rst_n mbist_select mbist_start}]
set boundary_outputs [get_ports {rsp_valid rsp_kind* rsp_hit* rsp_payload* rsp_row* mbist_done mbist_fail*}]

set_input_delay  {*}$outside -max 450 $boundary_inputs
set_input_delay  {*}$outside -min 20  $boundary_inputs
set_output_delay {*}$outside -max 450 $boundary_outputs
set_output_delay {*}$outside -min 0   $boundary_outputs

# The credit return and the result wake end in the top's logic, not at
# a register: the dispatch credit counters (about 240 ps) and the
# emission branch's clock gate, which is clocked at the root, ahead of
# the partitions' registers. From the north partitions they also cross
# 180 um of spine, so the top takes 600 ps of them.
set top_ended [get_ports {req_credit rsp_wake}]

set_output_delay {*}$outside -max 600 $top_ended
set_output_delay {*}$outside -min 0   $top_ended

# scan inputs: half of this mode's period
set scan_delay [expr {$clock_period / 2.0}]
set scan_inputs [get_ports {scan_en scan_in*}]

set_input_delay  {*}$outside -max $scan_delay $scan_inputs
set_input_delay  {*}$outside -min 0           $scan_inputs

# Each chain ends in a lockup latch that launches on the falling edge,
# and the top captures on the next rising one. Of that half period the
# top takes 30% of the period, and the latch and port buffer the rest.
set scan_out_delay [expr {0.3 * $clock_period}]

set_output_delay {*}$outside -max $scan_out_delay [get_ports scan_out*]
set_output_delay {*}$outside -min 0               [get_ports scan_out*]
