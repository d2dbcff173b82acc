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

| Target (statement of work) | Table partition | Top (neuquen_hje) |
|---|---|---|
| Sign-off verdict | SIGNOFF PASS, 27 checks (`0b493db`, run 05) | not signed off: the first whole run (`3a96165`, run 07) stopped after 40 minutes with slack (-5.9 ps), electrical (46 slew pins), lvs (7 shorts) and ir failing and 15 checks passing; a second run of the rest failed routing (248 markers at the partition pin edges) and passed rtl, and its clocks, sdc, constrained, exceptions and levels checks did not end in this session; drc and gatesim not run on the top |
| Core clock 1.1 GHz, setup at SS, every mode | +64.1 ps func, +64.4 mbist, +1,883 shift (`0b493db`, sign-off) | -5.9 ps at sign-off in func, mbist and tap, 5 ends (`3a96165`, run 07): **missed**; the flow's own extraction read -19.7 ps and +383.7 ps in shift (run 06) |
| Hold at FF, every mode | +7.0 ps (`0b493db`, sign-off) | met at every corner at sign-off (`3a96165`, run 07); +13.9 ps at FF in the flow's extraction (run 06) |
| Placed slack at SS, ideal clocks, no worse than -45 ps | +44.2 ps func and mbist after stitching (`2b860bb`, run 01) | -116.2 ps func, mbist, tap; +655.4 shift (`792229e`, run 05): **missed** |
| Uncertainty 27 ps setup, 8 ps hold; 5% OCV | in every mode's SDC; sign-off sdc check passes | as the partition; early sign-off sdc passes |
| Port budgets (s_axis 365 ps, m_axis 455 ps, test pins 50%) | partition budgets derived from the top: 450 ps of each boundary path for the top | sdc check passes (early run) |
| Throughput, lookups and pairs per cycle (at least 3.96) | tested in the top bench | 4.000 and 4.000 (`5125de3`, bench workload) |
| First match without contention (at most 22 cycles) | | 19 cycles (`792229e`, bench latency) |
| SLVT at most 25% of cells | 0.0% (`0b493db`, own check) | 0.0% (`3a96165`, own check on the routed DEF) |
| Outline about 4:3; partition utilisation 52% | 118 x 106 um; 57.1% of the core (`0b493db`, sign-off): **missed** by 5 points | die 318.7 x 222.2 um, 1.43:1 (`3a96165`): **missed** |
| Top channels no wider than 12 um | | 10.16 um (floorplan check, `3a96165`) |
| Pin edges, macro orientation, layers | floorplan check passes (`f844e25`, CI) | floorplan check passes on placement (run 02) |
| Static IR, 3% at 1.25 x peak; shares 0.5% partition, 1.9% top | 0.47% at peak (`0b493db`, sign-off) | VDD 1.72%, VSS 2.01% at peak against the 1.9% share (`3a96165`, run 07): **VSS missed**; with the partition at 1.25 times, VDD 2.59%, VSS 3.10% against 3% |
| Idle power at most 15% of full load | | 1.2% (global-route netlist, no parasitics, own check, `5de2d25`) |
| Scan: 32 chains, longest at most 5% over the mean | 8 segments of 711 or 712, all shift (own check) | 32 chains of 1,060 or 1,061 (0.1% over), 34 lockup latches at the top; all 32 shift on the routed netlist (own check, `3a96165`) |
| Cells (estimates 24,000 and 17,000; ceilings 48,000 and 34,000 x 1.5) | 19,164 at first synthesis (`636b6bd`); 19,160 frozen | 75,553 at first synthesis (`d91b5ac`); 44,061 frozen (`792229e`) |
| Coverage, lines and branches (90%) | 100% and 100% (`0b493db`, sign-off) | 100% and 100% (`f844e25`, CI run) |
| Mutants (26 of 30, 14 of 20 in control) | 86.7% and 95% (`0b493db`) | 83.3% (25 of 30), pending (`f844e25`, CI run) |
| Flat timing across the hierarchy | partition alone: +39.8 ps setup, +7.5 ps hold (own check) | -19.7 ps setup at SS in func, mbist and tap, +396.5 ps in shift; hold +7.5 ps at FF (own check on the routed levels, `3a96165`): **missed** |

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
