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
signoff/table_partition.toml` gave SIGNOFF PASS at commit `d0ac516`
(run record `runs/table_partition_07_signoff.rst`). The top level is
**signed off**: `signoff run signoff/neuquen_hje.toml` gave SIGNOFF PASS
at commit `63b3b99` (run record `runs/neuquen_hje_10_signoff.rst`), on
the layout made at `1d3aff5` with the partition of `d0ac516` (its abstract
as written at `63b3b99`). Only
the project's own targets stay open, in `signoff/pending`: the
partition's utilization (56.8% against 52%), the die's aspect (1.44:1
against about 4:3) and the top's placed slack (-46.5 ps against -45 ps).
The layout passes with little margin: flat setup slack across both
levels is +1.8 ps at SS, and SLVT cells are 23.9% of the top's cells
against a cap of 25%.

The table below gives each target against the measured figure, with the
commit and run that measured it; a run number names the record of that
level in `runs/`. Top-level figures are those of the
layout made at `1d3aff5` (the partition of `d0ac516`) unless a row says
otherwise.

| Target (statement of work) | Table partition | Top (neuquen_hje) |
|---|---|---|
| Sign-off verdict | SIGNOFF PASS, 27 checks (`d0ac516`, run 07) | SIGNOFF PASS, 29 checks (`63b3b99`, run 10) |
| Core clock 1.1 GHz, setup at SS, every mode | +65.8 ps (`d0ac516`, sign-off) | +13.3 ps at sign-off in func, mbist and tap (run 10); +1.8 ps in the flow's extraction |
| Hold at FF, every mode | +8.1 ps (`d0ac516`, sign-off) | +11.8 ps at sign-off (run 10) |
| Placed slack at SS, ideal clocks, no worse than -45 ps | +79.1 ps func and mbist, +4,775 shift, total 0 (`d0ac516` placement, flow timing) | -46.5 ps worst and -2,895.4 ps total in func, mbist and tap, +721.1 ps in shift (`1d3aff5` placement, run 10): **missed** by 1.5 ps; the placement of `c5423ba` reached -39.4 ps (run 08) |
| Uncertainty 27 ps setup, 8 ps hold; 5% OCV | in every mode's SDC; sign-off sdc check passes | as the partition; sign-off sdc check passes (run 10) |
| Port budgets (s_axis 365 ps, m_axis 455 ps, test pins 50%) | partition budgets derived from the top: 450 ps of each boundary path for the top | sign-off sdc and clocks checks pass (run 10) |
| Throughput, lookups and pairs per cycle (at least 3.96) | tested in the top bench | 4.000 and 4.000 (bench workload, sign-off run 10) |
| First match without contention (at most 22 cycles) | | 19 cycles (bench latency) |
| SLVT at most 25% of cells | 0.0% (own check) | 23.9% (own check on the routed netlist); the top's layout takes SLVT cells where its repairs need them |
| Outline about 4:3; partition utilisation 52% | 118 x 106 um; 56.8% of the core (`d0ac516`, sign-off): **missed** by 5 points | die 319.2 x 222.2 um, 1.44:1: **missed** |
| Top channels no wider than 12 um | | 10.16 um (floorplan check) |
| Pin edges, macro orientation, layers | floorplan check passes, pins on every second M4 track (`15a9e57`) | floorplan check passes on placement (run 02) |
| Static IR, 3% at 1.25 x peak; shares 0.5% partition, 1.9% top | VDD 0.35%, VSS 0.45% at peak (`d0ac516`, sign-off) | VDD 1.39%, VSS 1.70% at peak against the 1.9% share (run 10); at 1.25 times with the partition added, VDD 2.17% and VSS 2.69% against 3% (own check) |
| Idle power at most 15% of full load | | 1.4% (own check on the routed netlist with its parasitics) |
| Scan: 32 chains, longest at most 5% over the mean | 8 segments of 711 or 712, all shift (own check) | 32 chains, all 32 shift on the routed netlist (own check) |
| Cells (estimates 24,000 and 17,000; ceilings 48,000 and 34,000 x 1.5) | 19,164 at first synthesis (`636b6bd`); 19,160 frozen | 75,553 at first synthesis (`d91b5ac`); 44,460 with the partition view of `d0ac516` (run 10) |
| Coverage, lines and branches (90%) | 100% and 100% (`d0ac516`, sign-off) | 100% and 100% (run 10) |
| Mutants (26 of 30, 14 of 20 in control) | 90% (`d0ac516`, sign-off) | 26 of 30 and 19 of 20 (run 10) |
| Flat timing across the hierarchy | partition alone: +47.0 ps setup at SS, +8.6 ps hold at FF (own check) | +1.8 ps setup at SS in func, mbist and tap, +414.0 ps in shift; hold +9.7 ps at FF (own check on the routed levels) |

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
