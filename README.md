# Neuquen-HJE

Neuquen-HJE is a hash-join probe engine in ASAP7 at 1.1 GHz. It takes
bit-packed or run-length encoded key columns on a 256-bit AXI4-Stream,
builds a table of 4,096 rows in four hardened partitions, and returns one
(probe row, build row) pair for every match on a second 256-bit stream,
four lookups and four pairs a cycle at the peak. It has an IEEE 1149.1
TAP, full scan in 32 chains and March C- memory BIST over its 20 SRAM
macros.

![Routed top level](doc/images/neuquen_hje.png)

The design is described in `doc/`: the interface specification
(`doc/interface.rst`), the design specification with its floorplan,
clocking and budgets (`doc/specification.rst`), the integration notes
(`doc/integration.rst`) and the design review table
(`doc/design_review.rst`). Runs that decided something are recorded in
`runs/`, with their table in `runs/runs.csv`. The RTL is frozen at
commit `792229e`; later RTL commits move checks or change comments and
say why.

## Status

The table partition is **signed off**: `signoff run
signoff/table_partition.toml` gave SIGNOFF PASS at commit `0b493db`
(run record `runs/table_partition_05_signoff.rst`). The top level is
**not signed off**; its open items stand in `signoff/pending`.

The table below gives each target against the measured figure, with the
commit and run that measured it.

TARGET_TABLE

## Building

The flow needs the machine's installed tools: the synthesis, layout,
simulation and equivalence tools named in `tools/README.rst`, OpenROAD
and OpenSTA, KLayout, Verilator, Python 3, and the sign-off command
`signoff`, whose verdict is the project's sign-off. The ASAP7 platform is
read from `$FLOW_HOME/platforms/asap7`.

| Command | What it does |
|---|---|
| `make ci` | the checks run on every landing (the test command) |
| `make place-table_partition` | partition synthesis, floorplan, scan swap, placement |
| `make layout-table_partition` | partition to routed GDS and hand-off views |
| `make place-neuquen_hje` | top synthesis, floorplan, scan, placement |
| `make layout-neuquen_hje` | top to routed GDS and hand-off views |
| `make signoff` | every level from synthesis to GDS, the sign-off runs and the project's own checks |

`build/` holds all results; it may be a link to a folder elsewhere.
