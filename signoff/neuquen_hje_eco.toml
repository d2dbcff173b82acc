# ======================================================================
# neuquen_hje_eco.toml : sign-off configuration of the release 1.2 top
# ======================================================================

include = ["signoff/neuquen_hje.limits.toml", "flow/neuquen_hje/bumps.toml"]
design  = "designs/neuquen_hje_eco.json"
patience = 3

[files]
synth = "build/eco/neuquen_hje/synth.v"
def   = "build/eco/neuquen_hje/final.def"
gds   = "build/eco/neuquen_hje/final.gds"

# ---------------------------------------------------------------- release 1.1 layout
# Release 1.2 is a metal-only patch of the routed release 1.1 top. Spare
# cells take the new connections on M1 to M4, and the layers above stay
# as release 1.1 has them. Every layer is held, so that a moved wire of
# any other net fails, and the patch nets alone may differ: with M1 to M4
# left out, a clock net's M3 segment moved by one track passed.
[frozen]
start  = "build/neuquen_hje/final.def"
keep   = ["base_layers", "pins", "pin_order", "outline", "ports", "clock_tree"]
layers = ["V0", "M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
except = ["_001518_", "_010332_", "_028743_", "_028801_", "_028803_", "release_1_2_capture", "release_1_2_idcode_28",
          "release_1_2_idcode_29", "release_1_2_reserved_tie", "spare_12_tie", "spare_21_tie"]
reason = "the 11 patch nets that the release 1.2 stage lists in build/eco/neuquen_hje/patch_nets.txt, which alone may change"

# ---------------------------------------------------------------- macros
# The partition is release 1.1's. Its own run on the release 1.2 sources
# is that of the partition's release 1.2 configuration.
[[macro]]
name   = "table_partition"
lef    = "build/table_partition/views/table_partition.lef"
gds    = "build/table_partition/final.gds"
lib    = { slow = "build/table_partition/views/table_partition_ss.lib", fast = "build/table_partition/views/table_partition_ff.lib", typical = "build/table_partition/views/table_partition_tt.lib" }
report = "build/signoff/table_partition_eco/report.json"

[[macro]]
name  = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/neuquen_hje_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/neuquen_hje_shift.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/neuquen_hje_mbist.sdc"]

[[mode]]
name = "tap"
sdc  = ["constraints/neuquen_hje_tap.sdc"]

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0, "table_partition/scan_in" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and chained in layout, from scan_in through top segments and lockup latches into the partitions' scan_in and on to scan_out; the RTL wires scan_in straight to the partitions and ties scan_out low"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "a lockup latch, open while its clock is low, ends each of the 32 top scan segments ahead of its partition chain, and two more sit where a segment passes between clock branches, so that the next flop takes the data half a period later"

# ---------------------------------------------------------------- crossings
[[crossing]]
scheme = "synchroniser"
from   = ["u_mbist_ctrl.mbist_done", "u_mbist_ctrl.mbist_fail", "u_tap.mbist_run_selected"]
reason = "MBIST status levels go to tck through the TAP's two-flop synchronizers, and the MBIST_RUN level to clk through the controller's"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_reset_sync.u_sync.stage_1"]
reason = "the core reset pin enters clk only through the two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from   = ["u_tap.test_active", "u_tap.test_selected"]
to     = ["u_reset_sync.u_sync.stage_1"]
reason = "the core reset request from tck: leaving a test mode, test_selected falls on one tck edge and test_active on the next, so the request rises and falls once, a whole tck period long, and reaches clk through the reset synchronizer"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
to     = ["u_tap.test_active"]
reason = "rst_n clears the TAP's record of an active test mode only while trst_n is low as well, which the interface asks for once after power-up, with tck still"

[[crossing]]
scheme = "other"
from   = ["trst_n"]
reason = "asynchronous TAP reset of IEEE 1149.1, which the interface lists as asynchronous; it resets the tck registers and reaches clk only through the core reset request"

# ---------------------------------------------------------------- synthesis
[[retimed]]
registers = ["u_front.u_key_decoder.*", "u_front.u_run_collapser.*", "u_front.u_hash_dispatch.*", "u_front.u_config.*", "u_emission.u_buffer.*"]
reason    = "synthesis gates these registers' clocks with 53 clock gates of its own, which the RTL check cannot pair; the equivalence checker proves the synthesized netlist equal to the RTL (make equiv-eco)"
