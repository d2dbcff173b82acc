# ======================================================================
# neuquen_hje_common.sdc : top interfaces shared by all modes
# ======================================================================

# ---------------------------------------------------------------- clock margins
set_clock_uncertainty -setup 27 [get_clocks {clk tck}]
set_clock_uncertainty -hold  8  [get_clocks {clk tck}]

# ---------------------------------------------------------------- derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The context memories and output buffer banks have a typical view only,
# so they carry twice the margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram7_64x256}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram7_64x256}]

# ---------------------------------------------------------------- drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {clk tck rst_n}]
set_load 5 [all_outputs]

# ---------------------------------------------------------------- clock crossings
set crossing_bound 909

# First stages of the synchronizers on each side
set tck_sync_inputs [get_pins -of_objects [get_cells {*u_done_sync*stage_1* *u_fail_sync*stage_1*}] -filter "lib_pin_name == D"]
set clk_sync_inputs [get_pins -of_objects [get_cells {*u_reset_sync*stage_1* *u_request_sync*stage_1*}] -filter "lib_pin_name == D"]

# clk and tck are asynchronous, and every crossing enters a two-flop
# synchronizer. The bound of one core period ends at the first stages
# alone, because a clock-wide bound also took in TAP paths to ports that
# carry their own delays (test mode to scan_out in shift).
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk] -to $tck_sync_inputs
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks tck] -to $clk_sync_inputs

# synchronized crossings, no hold relation
set_false_path -hold -from [get_clocks clk] -to $tck_sync_inputs
set_false_path -hold -from [get_clocks tck] -to $clk_sync_inputs

# The core reset request from the TAP sets the two hold flops ahead of
# the reset synchronizer asynchronously.
set request_sets [get_pins -of_objects [get_cells {*u_reset_sync*request_*}] -filter "lib_pin_name == SETN || lib_pin_name == SET"]

# The hold flops clear on clk one a cycle after the request ends, so its
# arrival needs only the bound of the synchronizers.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks tck] -to $request_sets

# asynchronous set, no hold relation
set_false_path -hold -from [get_clocks tck] -to $request_sets

# ---------------------------------------------------------------- input stream
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]

set stream_inputs [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast s_axis_tuser}]

set_input_delay  {*}$core_outside -max 365 $stream_inputs
set_input_delay  {*}$core_outside -min 0   $stream_inputs
set_output_delay {*}$core_outside -max 365 [get_ports s_axis_tready]
set_output_delay {*}$core_outside -min 0   [get_ports s_axis_tready]

# ---------------------------------------------------------------- output stream
set stream_outputs [get_ports {m_axis_tdata* m_axis_tkeep* m_axis_tvalid m_axis_tlast m_axis_tuser*}]

set_output_delay {*}$core_outside -max 455 $stream_outputs
set_output_delay {*}$core_outside -min 0   $stream_outputs
set_input_delay  {*}$core_outside -max 455 [get_ports m_axis_tready]
set_input_delay  {*}$core_outside -min 0   [get_ports m_axis_tready]

# ---------------------------------------------------------------- core reset
set_input_delay {*}$core_outside 0 [get_ports rst_n]

# rst_n is asynchronous at the pin and enters the reset synchronizer.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_ports rst_n]

# asynchronous reset pin, no hold relation
set_false_path -hold -from [get_ports rst_n]

# ---------------------------------------------------------------- scan
set scan_delay [expr {$clock_period / 2.0}]

set_input_delay  {*}$core_outside -max $scan_delay [get_ports {scan_en scan_in*}]
set_input_delay  {*}$core_outside -min 0           [get_ports {scan_en scan_in*}]

# Each chain ends in the partition's lockup latch, which passes its bit
# on the falling edge of clk, so the budget of scan_out counts from that
# edge as well.
set_output_delay {*}$core_outside -clock_fall -max $scan_delay [get_ports scan_out*]
set_output_delay {*}$core_outside -clock_fall -min 0           [get_ports scan_out*]

# ---------------------------------------------------------------- TAP
set tap_outside [at_mean_arrival tck]
set tap_delay   20000

set_input_delay  {*}$tap_outside -max $tap_delay [get_ports {tms tdi trst_n}]
set_input_delay  {*}$tap_outside -min 0          [get_ports {tms tdi trst_n}]

# tdo is launched on the falling edge of tck, so its budget counts from
# that edge as well.
set_output_delay {*}$tap_outside -clock_fall -max $tap_delay [get_ports tdo]
set_output_delay {*}$tap_outside -clock_fall -min 0          [get_ports tdo]

# trst_n resets the TAP flops asynchronously: its release is bounded by
# one tck period from the pin's budget.
set_max_delay -ignore_clock_latency 40000 -from [get_ports trst_n]

# asynchronous reset pin, no hold relation
set_false_path -hold -from [get_ports trst_n]
