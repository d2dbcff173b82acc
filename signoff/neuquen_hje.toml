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
hold   = { scan_en = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and chained in layout; the RTL ties scan_out low"
