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
`runs/`, with their table in `runs/runs.csv`. The RTL was frozen at
commit `792229e`. Commit `4ae6cd5` registers each run-length pair's two
length tests one stage earlier, in the key decoder, for the top's placed
slack (run record `runs/neuquen_hje_11_signoff.rst`); other later RTL
commits move checks or change comments and say why.

## Status

The table partition is **signed off**: `signoff run
signoff/table_partition.toml` gave SIGNOFF PASS at commit `61a7457`
(run record `runs/table_partition_08_signoff.rst`), on the layout made
at `d0ac516`, which a clean checkout of `eb10bdf` rebuilt exactly (the
GDS differs only in its header's date). The top
level is **signed off**: `signoff run signoff/neuquen_hje.toml` gave
SIGNOFF PASS at commit `cdd1c90` (run record
`runs/neuquen_hje_11_signoff.rst`), on the layout made at that commit
with the partition of `d0ac516`. Only the project's own targets stay
open, in `signoff/pending`: the partition's utilization (56.8% against
52%) and the die's aspect (1.44:1 against about 4:3). The top's placed
slack now meets its target (-27.9 ps against -45 ps). Flat setup slack
across both levels is +8.1 ps at SS, SLVT cells are 18.9% of the top's
cells against a cap of 25%, and the worst register clock slew at TT is
54.0 ps against 60.

The table below gives each target against the measured figure, with the
commit and run that measured it; a run number names the record of that
level in `runs/`. Top-level figures are those of the
layout made at `cdd1c90` (the partition of `d0ac516`) unless a row says
otherwise.

| Target (statement of work) | Table partition | Top (neuquen_hje) |
|---|---|---|
| Sign-off verdict | SIGNOFF PASS, 27 checks (`61a7457`, run 08) | SIGNOFF PASS, 29 checks (`cdd1c90`, run 11) |
| Core clock 1.1 GHz, setup at SS, every mode | +65.8 ps (run 08) | +17.7 ps at sign-off in func, mbist and tap (run 11); in the flow's extraction +0.7 ps with every mode free, +8.1 ps in func |
| Hold at FF, every mode | +8.1 ps (run 08) | +11.4 ps at sign-off (run 11) |
| Placed slack at SS, ideal clocks, no worse than -45 ps | +79.1 ps func and mbist, +4,775 shift, total 0 (`d0ac516` placement, flow timing) | -27.9 ps worst and -1,611.2 ps total in func, mbist and tap, +735.3 ps in shift (`4ae6cd5` placement, run 11); -46.5 ps before the RTL change (run 10) |
| Uncertainty 27 ps setup, 8 ps hold; 5% OCV | in every mode's SDC; sign-off sdc check passes | as the partition; sign-off sdc check passes (run 11) |
| Port budgets (s_axis 365 ps, m_axis 455 ps, test pins 50%) | partition budgets derived from the top: 450 ps of each boundary path for the top | sign-off sdc and clocks checks pass (run 11) |
| Throughput, lookups and pairs per cycle (at least 3.96) | tested in the top bench | 4.000 and 4.000 (bench workload, sign-off run 11) |
| First match without contention (at most 22 cycles) | | 19 cycles (bench latency) |
| SLVT at most 25% of cells | 0.0% (own check) | 18.9% (own check on the routed netlist); the top's layout takes SLVT cells where its repairs need them |
| Outline about 4:3; partition utilisation 52% | 118 x 106 um; 56.8% of the core (run 08): **missed** by 5 points | die 319.4 x 222.2 um, 1.44:1: **missed** |
| Top channels no wider than 12 um | | 10.16 um (floorplan check) |
| Pin edges, macro orientation, layers | floorplan check passes, pins on every second M4 track (`15a9e57`) | floorplan check passes on placement (run 02) |
| Static IR, 3% at 1.25 x peak; shares 0.5% partition, 1.9% top | VDD 0.35%, VSS 0.45% at peak (run 08) | VDD 1.43%, VSS 1.70% at peak against the 1.9% share (run 11); at 1.25 times with the partition added, VDD 2.22% and VSS 2.69% against 3% (own check) |
| Idle power at most 15% of full load | | 1.3% (own check on the routed netlist with its parasitics) |
| Scan: 32 chains, longest at most 5% over the mean | 8 segments of 711 or 712, all shift (own check) | 32 chains, all 32 shift on the routed netlist (own check) |
| Cells (estimates 24,000 and 17,000; ceilings 48,000 and 34,000 x 1.5) | 19,164 at first synthesis (`636b6bd`); 19,160 frozen | 75,553 at first synthesis (`d91b5ac`); 44,367 with the partition view of `d0ac516` (run 11) |
| Coverage, lines and branches (90%) | 100% and 100% (run 08) | 100% and 100% (run 11) |
| Mutants (26 of 30, 14 of 20 in control) | 90% (run 08) | 26 of 30 and 19 of 20 (run 11) |
| Flat timing across the hierarchy | partition alone: +47.0 ps setup at SS, +8.6 ps hold at FF (own check) | +8.1 ps setup at SS in func and tap, +24.4 ps in mbist, +408.5 ps in shift; hold +7.9 ps at FF (own check on the routed levels) |

WAYS is 4: the partition's first synthesis gave 19,164 cells against
the 24,000 estimate, and only 4 ways give the 20 macros of the plan.
The top's first synthesis was 4.4 times its estimate; synthesis clock
gating of register enables and two rounds of area work on the front end
and the emitter brought it to 44,061 cells, which sizes the spine.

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
