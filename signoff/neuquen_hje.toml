# ======================================================================
# neuquen_hje.toml : sign-off configuration of the top level
# ======================================================================

include = ["signoff/neuquen_hje.limits.toml", "flow/neuquen_hje/bumps.toml"]
design  = "designs/neuquen_hje.json"
patience = 3

[files]
synth = "build/neuquen_hje/synth.v"
def   = "build/neuquen_hje/final.def"
gds   = "build/neuquen_hje/final.gds"

# ---------------------------------------------------------------- macros
[[macro]]
name = "table_partition"
lef  = "build/table_partition/views/table_partition.lef"
gds  = "build/table_partition/final.gds"
lib  = { slow = "build/table_partition/views/table_partition_ss.lib", fast = "build/table_partition/views/table_partition_ff.lib", typical = "build/table_partition/views/table_partition_tt.lib" }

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
# This entry comes first, because the synchroniser entry below also
# names u_tap.mbist_run_selected.
[[crossing]]
scheme = "other"
from   = ["u_tap.scan_mode_active", "u_tap.mbist_run_active", "u_tap.scan_mode_selected", "u_tap.mbist_run_selected"]
to     = ["u_reset_sync.request_hold", "u_reset_sync.request_seen"]
reason = "the core reset request from tck: leaving a test mode raises it until the next rising tck edge, which after trst_n can be a few picoseconds away; it sets both hold flops asynchronously, they clear on clk one a cycle after it ends, so the reset synchronizer's input stays low for at least one whole clk cycle"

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
from   = ["rst_n"]
to     = ["u_tap.scan_mode_active", "u_tap.mbist_run_active"]
reason = "rst_n clears the TAP's records of an active test mode only while trst_n is low as well, which the interface asks for once after power-up, with tck still"

[[crossing]]
scheme = "other"
from   = ["trst_n"]
reason = "asynchronous TAP reset of IEEE 1149.1, which the interface lists as asynchronous; it resets the tck registers and reaches clk only through the core reset request and its hold flops"

# ---------------------------------------------------------------- synthesis
[[retimed]]
registers = ["u_front.u_key_decoder.*", "u_front.u_run_collapser.*", "u_front.u_hash_dispatch.*", "u_front.u_config.*", "u_emission.u_buffer.*"]
reason    = "synthesis gates these registers' clocks with 53 clock gates of its own, which the RTL check cannot pair; the equivalence checker proves the synthesized netlist equal to the RTL (make equiv-neuquen_hje)"
