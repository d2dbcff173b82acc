# ======================================================================
# table_partition_eco.toml : partition sign-off at release 1.2
# ======================================================================

include = "signoff/table_partition.limits.toml"
design  = "designs/table_partition_eco.json"

# The partition's layout is release 1.1's. Its bench is the top's, which
# the release 1.2 sources change.
[files]
synth = "build/table_partition/synth.v"
def   = "build/table_partition/final.def"
gds   = "build/table_partition/final.gds"

# ---------------------------------------------------------------- macros
[[macro]]
name  = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

# the top's memories, for the top bench in which the partition is tested
[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/table_partition_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/table_partition_shift.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/table_partition_mbist.sdc"]

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and chained in layout; the RTL ties scan_out low"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "one lockup latch ends each scan chain, open while the gated clock is low, so that the top captures scan_out on another clock branch with half a period of hold"

# ---------------------------------------------------------------- port budgets
# Every partition boundary signal is registered on both sides. Of the 882 ps
# left after setup uncertainty, the top's register and wire take 450 ps and
# the partition's the rest; inputs change no earlier than 20 ps after the
# clock, because a top register of at least 25 ps clock-to-output drives each.
[[timing.port]]
name      = ["clk", "rst_n"]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5.0

# The credit return and the result wake end in the top's logic (the
# credit counters, the emission branch's clock gate), so the top takes
# 600 ps of them.
[[timing.port]]
name      = ["req_credit", "rsp_wake"]
output_ns = [0.0, 0.60]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5.0

# rst_n comes from the top's reset synchronizer, a register like the
# others, and keeps the BUFx4 driver given above.
[[timing.port]]
name      = ["req_*", "rsp_*", "mbist_*", "rst_n"]
input_ns  = [0.02, 0.45]
output_ns = [0.0, 0.45]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5.0

# The lockup latch at each chain's end launches on the falling edge, so
# the top's share of a scan output is 30% of the period, not half.
[[timing.port]]
name       = ["scan_*"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 30.0]
driver     = "BUFx2_ASAP7_75t_L"
load_ff    = 5.0
