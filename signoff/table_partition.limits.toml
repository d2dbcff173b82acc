# table_partition: limits from the specification

kind = "block"
kit  = "asap7"

# twice the partition estimate of 24,000 cells
cells = 48000

[limits]
# 3% at 1.25 times peak power is 2.4% at peak; the partition takes 0.5 of it
ir_drop_pct = 0.5

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

[power.macro_mw]
fakeram_256x64 = 3.0

# core clock at speed
[[timing.clock]]
name           = ["clk"]
modes          = ["func", "mbist"]
period_ns      = 0.909
uncertainty_ns = [0.008, 0.027]

# scan shift on the core clock pin
[[timing.clock]]
name           = ["clk"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.027]

# outline at the specification's 52% utilisation: the cells and banks of
# the signed-off partition (6,821 um2) over a 13,118 um2 core, 118 x 115.7 um
[[goal]]
figure = "die_area_um2"
max    = 13700
