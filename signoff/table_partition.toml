# ======================================================================
# table_partition.toml : sign-off configuration of the table partition
# ======================================================================

include = "signoff/table_partition.limits.toml"
design  = "designs/table_partition.json"

[files]
synth = "build/table_partition/synth.v"
def   = "build/table_partition/final.def"
gds   = "build/table_partition/final.gds"

# ---------------------------------------------------------------- macros
[[macro]]
name  = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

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
