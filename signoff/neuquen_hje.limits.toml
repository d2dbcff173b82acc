# neuquen_hje: limits from the specification

kind = "block"
kit  = "asap7"

# twice the top estimate of 17,000 cells
cells = 34000

[limits]
# 3% at 1.25 times peak power is 2.4% at peak; the top takes 1.9 of it
ir_drop_pct = 1.9

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeregfile_128x64 = 2.5
fakeram7_64x256    = 4.0

# core clock at speed
[[timing.clock]]
name           = ["clk"]
modes          = ["func", "mbist", "tap"]
period_ns      = 0.909
uncertainty_ns = [0.008, 0.027]

# scan shift on the core clock pin
[[timing.clock]]
name           = ["clk"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.027]

# TAP clock, asynchronous to clk
[[timing.clock]]
name           = ["tck"]
modes          = ["func", "shift", "mbist", "tap"]
period_ns      = 40.0
uncertainty_ns = [0.008, 0.027]

# probe input: the fetch unit is adjacent
[[timing.port]]
name      = ["s_axis_*"]
modes     = ["func", "shift", "mbist", "tap"]
input_ns  = [0.0, 0.365]
output_ns = [0.0, 0.365]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5.0

# match output: the writer is across the die
[[timing.port]]
name      = ["m_axis_*"]
modes     = ["func", "shift", "mbist", "tap"]
input_ns  = [0.0, 0.455]
output_ns = [0.0, 0.455]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5.0

# test pins: half of their clock's period in each mode
[[timing.port]]
name       = ["tms", "tdi", "tdo", "trst_n", "scan_*"]
modes      = ["func", "shift", "mbist", "tap"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver     = "BUFx2_ASAP7_75t_L"
load_ff    = 5.0

# clocks and the core reset
[[timing.port]]
name    = ["clk", "tck", "rst_n"]
modes   = ["func", "shift", "mbist", "tap"]
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# peak rate on evenly hashed, run-free keys
[[goal]]
figure = "bench_lookups_per_cycle"
min    = 3.96

[[goal]]
figure = "bench_pairs_per_cycle"
min    = 3.96

# first match of a probe word without contention
[[goal]]
figure = "bench_first_match_cycles"
max    = 22

# outline at the specification's 52% partition utilisation: two rows of
# 115.7 um partitions and a 10 um channel give 241.7 um of height, and a
# 4:3 rectangle over it is 322.2 x 241.7 um
[[goal]]
figure = "die_area_um2"
max    = 77900
