# Neuquen-HJE

Neuquen-HJE is a hash-join probe engine in ASAP7 at 1.1 GHz. It takes
bit-packed or run-length encoded key columns on a 256-bit AXI4-Stream,
builds a table of 4,096 rows in four hardened partitions, and returns one
(probe row, build row) pair for every match on a second 256-bit stream,
four lookups and four pairs a cycle at the peak. It has an IEEE 1149.1
TAP, full scan in 32 chains and March C- memory BIST over its 20 SRAM
macros.

![Routed top level of release 1.3, commit bd9864e, with the spare cell groups outlined](doc/images/neuquen_hje.png)

The design is described in `doc/`: the interface specification
(`doc/interface.rst`), the design specification with its floorplan,
clocking and budgets (`doc/specification.rst`), the integration notes
(`doc/integration.rst`) and the design review table
(`doc/design_review.rst`). Runs that decided something are recorded in
`runs/`, with their table in `runs/runs.csv`. The RTL was frozen at
commit `792229e`. Commit `4ae6cd5` registers each run-length pair's two
length tests one stage earlier, in the key decoder, for the top's placed
slack (run record `runs/neuquen_hje_11_signoff.rst`). Commit `cd23948`
folds the release 1.2 change into the sources, and commit `f707e50`
repairs three faults found after release 1.2 (design review, section 2).
Other later RTL commits move checks or change comments and say why.

## Releases

Release 1.3 is commit `bd9864e`, with records and documents only in the
commits after it. It carries the function of release 1.2
and repairs three faults of releases 1.1 and 1.2, each shown on legal
input at the ports (design review, section 2, rows D1 to D3):

- a two-row run-length build pair that was a packet's last pair, with
  its rows on lanes 6 and 7, lost its second row to the end marker;
- MBIST_RUN loaded inside a packet never started, because the drain
  waited for an open run or a split item that only more input could
  finish;
- a move from SCAN_MODE to MBIST_RUN or back requested no core reset,
  and after `trst_n` the request could end before `clk` took it.

The RTL changes need new logic and two new flops, more than the spare
cells hold, so release 1.3 is a new layout of both levels on release
1.1's outlines, pins, grid, macro places and bump array. The partition's
RTL is unchanged and its layout equals release 1.1's. The top is placed
and routed again, so its scan chains differ from release 1.2's under the
same IDCODE (0x24A45001). The project's testbench holds a case of each
fault in its runs `test=formats`, `test=tap` and `test=resets`; each
failed on the release 1.2 RTL and passes on release 1.3. The CI check
of the placed partition now counts ports without a delay, and a fault
target shows it failing on constraints with one port's budget removed.
One `make signoff SIGNOFF_FLAGS='--release'` from a clean checkout of
`bd9864e` with an empty build folder rebuilt both levels from synthesis
to GDS in 3 hours 18 minutes (04:38:31 to 07:56:57 UTC) and gave SIGNOFF PASS for `table_partition`
(28 checks) and for `neuquen_hje` (30 checks), the record check holding
every figure within its tolerance of `runs/signoff.csv` at both levels
(18 and 19 items), every project check passing (15 and 23), and the
closing line `signoff: 6 steps passed, 0 failed` (run record `runs/release_1_3.rst`).
The checkout had no lock folder beside it when the partition was
signed off, so that run's lock check was not applicable; the lock was
linked before the top's run, whose lock check passed, and the
partition's lock check passed in a run of its own on the same checkout.
Both levels' final DEF files equal those of the development runs. Setup
at SS is +22.5 ps and hold at FF +11.5 ps at the top. Nothing is open at
the release.

The release 1.2 metal-change stage, its patches in `eco/` and its
sign-off configurations (`signoff/*_eco.toml`, `designs/*_eco.json`)
are no longer needed by the new layout. They stay in the tree, outside
the build and CI, and run at commit `58eaed7`.

Release 1.1 is commit `7b025f6`. Its RTL, outlines, pins, grid, macro
places and bump array are those of release 1.0. It adds spare cell
groups at both levels (13 cells a group on a grid of about 24 um: 21
groups in the partition, 48 at the top, 0.78% and 0.80% of the
standard-cell area, every standard cell within 17.94 um of a group;
specification, section 12) and decoupling cells in half of every row
gap before the first detailed route (11,779 in the partition and 13,207
at the top, all of them in the final layouts; section 10.1). The top's
clock tree copies a leaf clock gate beyond the output buffer banks where
its registers stand there, the top's abstract joins each pin's stub to
the pin, the integration notes say what the chip must constrain for the
block's clock crossings, and the clock gates' CLK pins have a 60 ps
slew bar that the project's check applies. One `make signoff` from a
clean checkout of `7b025f6`, with an empty build folder and the release
bars (`SIGNOFF_FLAGS='--release'`), rebuilt both levels from synthesis
to GDS in 1 hour 20 minutes (03:52:32 to 05:12:27 UTC) and gave SIGNOFF
PASS at both levels, 29 and 30 checks, with the record check holding
every figure within its tolerance of `runs/signoff.csv`, and every
project check passed (15 and 23). Both final DEF files equal those of
the development runs whose figures `runs/signoff.csv` holds, and their
hashes are pinned in `flow/neuquen_hje/release_1_1.sha256` (run record
`runs/release_1_1.rst`). CI passed 9 of 9 on a clean clone of `7b025f6`.
Nothing is open at the release.

Release 1.2 is commit `58eaed7`: the IDCODE 0x24A45001 and
configuration bit 9 no longer reserved (specification, section 13). It
is a change of the metal layers on the routed release 1.1 top
(`make layout-eco`): the RTL and bench changes are patches in `eco/`
that make applies to copies; four spare cells take the new logic
(`spare_12_nor2_1`, `spare_21_xor2_0`, `spare_12_xor2_0`,
`spare_1_tiehi_0`); 11 nets are rerouted, on M1, M2, M3 and M4 and vias
V1, V2 and V3, with every other net held; no cell moves and no fill is
touched. The partition's layout and GDS are release 1.1's. One
`make signoff SIGNOFF_FLAGS='--release'` from a clean checkout of
`58eaed7` with an empty build folder built release 1.1, applied the
change and signed off both releases in 3 hours 1 minute (09:43:53 to
12:45:08 UTC): SIGNOFF PASS for `table_partition` (29) and
`neuquen_hje` (30), and for `table_partition_eco` (29) and
`neuquen_hje_eco` (31, frozen 27 of 27 against the release 1.1 layout,
equiv, rtl and gatesim 24 of 24 among them), every project check
passing (15, 23, 21 on the release 1.2 layout, 7 of release 1.2), and
the closing line `signoff: 12 steps passed, 0 failed` (run record
`runs/release_1_2.rst`). Setup at SS is +27.4 ps and hold at FF +11.7
ps. CI passed 9 of 9 on a clean clone of `58eaed7`. The hand-off views
of release 1.2 were not written; those of release 1.1 stand. Nothing
is open at the release.

![Release 1.2 patch nets and the spare cells they take, commit 58eaed7](doc/images/neuquen_hje_release_1_2.png)

Release 1.0.1 is commit `90877dd`. Its RTL, constraints and flow are
those of release 1.0; it adds MBIST tests to the bench and a fault to
the memory models (`4652912`, run record
`runs/table_partition_10_mbist_bench.rst`), a stuck-bit run for each of
the 20 macros to the routed-netlist MBIST simulations (`e07fcb1`), and a
report of the clock gates' clock pin slew at TT to the project's checks
(`90877dd`). One `make signoff` from a clean checkout of `90877dd`, with
an empty build folder and the release bars (`SIGNOFF_FLAGS='--release'`),
rebuilt both levels from synthesis to GDS in 2 hours 11 minutes and gave
SIGNOFF PASS at both levels, 29 and 30 checks, with the record check
holding every figure within its tolerance of `runs/signoff.csv`, and
every project check passed (10 and 21). Both levels' final DEF files
equal those of the release 1.0 runs (run record
`runs/release_1_0_1.rst`, added in `9ba62b2`, on which CI passed).
Nothing is open at the release. Commit `bb81bdb`, after it, makes the
port clock check and the clock gate report share one reader of a
level's layout and views; on the release layout their outputs are the
same as before and the own checks pass, and the whole sign-off was not
repeated on it.

Release 1.0 is commit `e53bc26`. It holds the design files of commit
`e8f5dca`, which the clean `make signoff` below signed off, and the
records of that run. A second clean `make signoff`, from an empty build
folder at `e53bc26` with the release bars (`SIGNOFF_FLAGS='--release'`),
gave SIGNOFF PASS at both levels, 29 and 30 checks, with the record
check holding every figure within its tolerance of `runs/signoff.csv`,
and every project check passed (9 and 20). Both levels' final DEF files
equal those of the first clean run. It took 2 hours 21 minutes. Nothing
is open at the release.

## Status

Release 1.3 is **signed off** at both levels on the specification's
outline: one `make signoff` from a clean checkout of `bd9864e` with an
empty build folder gave SIGNOFF PASS at both levels under the release
bars (run record `runs/release_1_3.rst`). The table partition is 118 x 115.83 um at 52.6%
utilization with its spares, and the die is 312.07 x 241.92 um (1.29:1,
within 5% of 4:3) and 75,495 um2 against the 77,900 um2 goal.
`signoff/pending` is empty. Releases 1.0 to 1.2 were signed off by
their own clean runs (run records `runs/release_1_0.rst` to
`runs/release_1_2.rst`).

Nothing is listed as open against a target. The weaknesses that the
runs and the design reviews found, and that no check fails on, are
these:

- Mutants that survive the benches, within the bars: at the top the
  tag-free arbiter's order (the specification sets no order or bound on
  it), the request-wake term of the dispatch busy signal and the
  collapser term of the front's busy signal (both feed only the front's
  clock gate enable, beside its dispatch, tag and wake terms, and no
  bench run shows either at a port), and one control mutant whose two
  inputs carry the same marker; in the partition the start condition that clears the
  MBIST fail flags, which the core reset before every run clears as
  well. The release record (`runs/release_1_0.rst`) and run record
  `runs/table_partition_10_mbist_bench.rst` give the reasons.
- Release 1.3 is placed again at the top, so its scan chains differ from
  release 1.2's, while its IDCODE is release 1.2's (0x24A45001). A
  tester that picks chain definitions by IDCODE alone cannot tell the
  two apart.
- The two request hold flops of the core reset synchronizer have an
  asynchronous set and stand outside the scan chains, with the TAP's
  flops. The bench's `trst_n` case sets its fall 30 ps before a rising
  `tck` edge; the simulations have no cell delays, so the hold's
  behaviour at a metastable release is argued in the design
  specification, not simulated.
- After a test mode is left the core stays in reset until the next
  rising edge of `tck` (interface specification, section 8.3), so the
  chip must give that edge before the core is used.
- The partition's abstract joins only 3 of its pins' stubs, and its
  obstruction still covers the other pins' wires; the top's layout is
  routed to it as it stands, and its LEF is kept byte for byte. The GDS
  of neither level is read back by a consumer other than the sign-off
  DRC and LVS.
- The sign-off DRC deck ran on sample windows of the GDS: 36 of the
  partition's 144 windows and 160 of the top's 800.
- In each spare group the tie-low net runs over the tie-high cell.
- The idle figure is 1.7% of full load, against 1.2% before the spare
  flops and copied clock gates of release 1.1 (specification, section
  12.3). The idle report does not split the rise between the two.
- The partition's worst register clock slew at TT is 53.6 ps, at a
  spare flop's clock pin, against sign-off's 60 ps bar, and the worst
  clock gate CLK slew at the top is 55.4 ps against the
  specification's 60 ps.
- The decap figures are estimates from the kit's device sizes; the
  capacitance leaves out the cells' wiring, which the kit's extracted
  netlists put at about a third more.

The table below gives each target against the measured figure. Figures
marked "release" come from the `make signoff` run of release 1.3 at
`bd9864e` (run record `runs/release_1_3.rst`) and its project checks, or,
where the record says so, from the development build whose final DEF
files that run reproduced byte for byte; a run number names the record
of that level in `runs/`. The partition's layout is release 1.1's, so
its figures equal those of release 1.1.

| Target (statement of work) | Table partition | Top (neuquen_hje) |
|---|---|---|
| Sign-off verdict | SIGNOFF PASS under the release bars, 28 checks (release; its lock compared in a run of its own, see the record) | SIGNOFF PASS under the release bars, 30 checks (release) |
| Core clock 1.1 GHz, setup at SS, every mode | +58.4 ps in func and mbist (release) | +22.5 ps in func and tap, +30.1 ps in mbist, +314.4 ps in shift at sign-off (release); +14.4 ps in the flow's extraction |
| Hold at FF, every mode | +8.2 ps (release) | +11.5 ps at sign-off (release) |
| Placed slack at SS, ideal clocks, no worse than -45 ps | +84.8 ps in func and mbist, +4,764.2 ps in shift, total 0 (flow timing of `make place-table_partition`, run 11, on the same layout) | -13.2 ps in func, mbist and tap (total -75.5 ps), +717.7 ps in shift (flow timing of `make place-neuquen_hje`, release placement) |
| Uncertainty 27 ps setup, 8 ps hold; 5% OCV | in every mode's SDC; sign-off sdc check passes (release) | as the partition (release) |
| Port budgets (s_axis 365 ps, m_axis 455 ps, test pins 50%) | budgets from the top: 450 ps of each boundary path for the top, 600 ps of `req_credit` and `rsp_wake` (specification, section 7.2) | sign-off sdc and clocks checks pass (release) |
| Throughput, lookups and pairs per cycle (at least 3.96) | measured at the top | 4.000 and 4.000 (bench workload, release) |
| First match without contention (at most 22 cycles) | | 19 cycles (bench, release) |
| SLVT at most 25% of cells | 0.0% (own check, release) | 10.1% of the logic cells (own check on the routed netlist, release) |
| Outline about 4:3; partition utilisation 52% | 118 x 115.83 um, 13,668 um2; 52.6% of the core with the spares (floorplan check, release) | die 312.07 x 241.92 um, 1.29:1, 75,495 um2 against the 77,900 um2 goal; release 1.0's pins and macro places (release) |
| Top channels no wider than 12 um | | 10.12 um (floorplan check, release) |
| Pin edges, macro orientation, layers | floorplan check passes (release) | floorplan check passes (release) |
| Static IR, 3% at 1.25 x peak; shares 0.5% partition, 1.9% top | VDD 0.19%, VSS 0.25% on the bench workload at the peak rate (release) | VDD 1.31%, VSS 1.58% on the bench workload at the peak rate, against the 1.9% share (release); at 1.25 times with the partition added, VDD 1.88% and VSS 2.29% against 3% (own check, release). Estimates: the SRAM models are typical only |
| Idle power at most 15% of full load | | 1.7%: 1.190 mW idle against 71.170 mW of standard-cell power at full load, with 0.731 uW of estimated decap leakage in both (own check on the routed netlists with their parasitics, release) |
| Scan: 32 chains, longest at most 5% over the mean | 8 segments of 713 or 714, all shift (own check, release) | 32 chains of 1,065 or 1,066, all 32 shift on the routed netlists (own check, release) |
| MBIST on all 20 macros, through the TAP | | 24 of 24 runs on the routed netlists: fault-free, a stuck bit in each of the 20 macros alone, each setting only that macro's fail bit, a descending and a rising coupling fault, and bank 0 of every partition (own check, release) |
| TAP: IDCODE, BYPASS, SCAN_MODE, MBIST_RUN | | 28 of 28 results on the routed netlists (own check, release) |
| Cells (estimates 24,000 and 17,000; ceilings 48,000 and 34,000 x 1.5) | 19,208 synthesized (release) | 44,009 synthesized with the partition view (release) |
| Coverage, lines and branches (90%) | 100% and 100% (release) | 100% and 100% (release) |
| Mutants (26 of 30, 14 of 20 in control) | 29 of 30 and 20 of 20 (release) | 27 of 30 and 19 of 20 (release) |
| Flat timing across the hierarchy | partition alone: +41.9 ps setup at SS in func, +42.8 ps in mbist, +8.6 ps hold at FF (own check, release) | +15.0 ps setup at SS in func and tap, +25.7 ps in mbist, +334.1 ps in shift; hold +8.6 ps at FF (own check on the routed levels, release) |
| Clock slew at TT (sign-off bar 60 ps; clock gates, the specification's 60 ps) | 53.6 ps at the registers (sign-off clocks check, release); 28.3 ps at its one clock gate (own check, release) | 34.4 ps at the registers (sign-off clocks check, release); 55.4 ps at worst of 766 clock gates (own check, release) |
| Port register clock spread | 21.4 ps, 16.4 ps from the mean (own check, release) | 28.1 ps, 17.8 ps from the mean against 45.5 ps (own check, release) |
| Spare cells within about 20 um of every cell, about 1% of the area | 21 groups, 0.78%, farthest cell 17.87 um (own check, release) | 48 groups, 0.80%, farthest cell 17.92 um (own check, release) |
| Decap capacitance against one peak cycle's charge (estimates) | 11,779 decaps, 27.2 pF, 40.8% of 46.8 pC (own check, release) | 60,186 decaps with the partitions, 130.9 pF, 37.5% of 244.4 pC (own check, release) |

WAYS is 4: the partition's first synthesis gave 19,164 cells against
the 24,000 estimate, and only 4 ways give the 20 macros of the plan.
The top's first synthesis was 4.4 times its estimate; synthesis clock
gating of register enables and two rounds of area work on the front end
and the emitter brought it to about 44,000 cells, which sizes the spine.

## Building

The flow needs the machine's installed tools: the synthesis, layout,
simulation and equivalence tools named in `tools/README.rst`, with the
step that each one runs and its version, OpenROAD and OpenSTA, KLayout,
Verilator, Python 3, and the sign-off command `signoff`, whose verdict
is the project's sign-off. The ASAP7 platform is read from
`$FLOW_HOME/platforms/asap7`.

Every result is rebuilt from the committed files. To rebuild and sign
off both levels, clone the repository, point `build/` at an empty
folder (it may be a link to a folder elsewhere) and run `make signoff`.
A stage is redone when the content of its inputs changes, not their
dates.

| Command | What it does |
|---|---|
| `make ci` | the checks run on every landing (the test command) |
| `make place-table_partition` | partition synthesis, floorplan, scan swap, placement |
| `make layout-table_partition` | partition to routed GDS and hand-off views |
| `make place-neuquen_hje` | top synthesis, floorplan, scan, placement |
| `make layout-neuquen_hje` | top to routed GDS and hand-off views |
| `make signoff` | both levels from synthesis to GDS, each level's whole sign-off run and the project's own checks |
| `make check-spares-table_partition`, `-neuquen_hje` | the farthest standard cell from a spare group against the 20 um bar |
| `make check-decap-table_partition`, `-neuquen_hje` | decap capacitance and leakage estimates against one peak cycle's charge |
| `make handoff` | the hand-off views of both levels (integration notes, section 5) |
| `make handoff-readback` | the hand-off views read back by timing and abstract sessions |
| `make sim-scan-netlist`, `sim-mbist-netlist`, `sim-tap-netlist` | scan, MBIST and TAP simulations of the routed netlists |
| `make check-gate-clock-slew-table_partition`, `-neuquen_hje` | the clock gates' clock pin slew at TT against the specification's bar, on the built layout |
| `make picture-ir-neuquen_hje` | the top's IR drop map with its bump array |
| `make picture-routed-neuquen_hje`, `picture-table_partition` | the layout pictures in `doc/images` |
