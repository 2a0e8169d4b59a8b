# Proustite-CPE

Proustite-CPE is the cyclic-moment carrier parameter estimator of a satellite
monitoring demodulator. It captures 4,096-sample frames from the channelizer,
forms |x|^2, x^2 or x^4, transforms each frame with a memory-based radix-4
FFT, averages 1 to 1,024 power spectra, and finds the spectral lines that
give the symbol rate, the carrier offset and the modulation order (2, 4 or
unknown). The result leaves on a 64-bit estimate bus, the spectra on a
valid/ready stream, and a daisy-chained register ring controls it. It is one
flat block, `proustite_cpe`, in IHP SG13G2 at 100 MHz, with 15 SRAMs.

## Status

**Release 1.2 is commit f7d2c4c.** It mends
two faults in the RTL of release 1.1, and both revisions are laid out
again and signed off:

- The twiddle units read octant table words as 16-bit two's complement C
  and S, as the specification and the reference model do. Release 1.1 took
  them as unsigned magnitudes, so a table with a negative C or S gave wrong
  spectra (the specification's own table has none).
- Each crossing between `ring_clk` and `clk` loads its held data one edge
  before its request toggles, and toggles only if its own reset has not
  arrived in between. In release 1.1 a reset that reached part of the
  source registers just before the load edge could open a transfer with a
  mixed configuration or status. A command transfer closes one `ring_clk`
  edge later than in release 1.1.

A clean `make signoff` of commit b7f5c61, which holds the RTL and flow of
this release (run CLEAN below), gave SIGNOFF PASS under the release bars
for both revisions, and every check of the project passed on both final
layouts. The commits after b7f5c61 add tests, documents and scripts that
the build does not run. At commit f7d2c4c, whose tests are final, the
sign-off of both revisions ran again with `--release` on CLEAN's layouts
(run RESIGN), so that its bench, coverage, mutant and netlist runs include
the new tests. The commits after f7d2c4c change documents and run records
only: the documents now bound each half of an octant table word to
-32,767 to +32,767, for which every twiddle product fits in 16 bits, and
the sign-off without the release bars on the same layouts (run RECORD)
ran the kit's extra DRC rules and recorded release 1.2's figures.

Release 1.1 is commit 97fd0a8 (the power and area recovery,
`runs/power_recovery.rst`) and release 1.0 is commit d3e0e45. Each stays
buildable from its commit.

The block ships in two revisions with the same function, clock tree and
SRAMs:

- `proustite_cpe`, the base revision, with the sample pins on the west edge
  for a chip whose channelizer lies west of the block;
- `proustite_cpe_eco`, the ECO revision, with the sample pins on the north
  edge and 5.5 ns of sample input and 5.0 ns of spectrum output budget, for
  the chip's floorplan revision that puts the channelizer north of it.

`make signoff` builds the base revision from RTL to GDS in a clean
checkout: synthesis, placement with scan stitching, shared tie cells and
the lane power registers held in their spines, the clock tree of the plan
with a trunk that S1 and S2 share up to the gap between rows 2 and 3,
routing, and a timing ECO on the routed database that repairs on the
sign-off's own parasitics and reroutes only the nets it changed. The ECO
revision is a second ECO on the base's final layout
(`flow/eco_revision.tcl`): it moves the 25 sample pins north, buffers the
sample nets down the strip west of the keep-out and along S2 to the
unmoved pin registers, and reroutes only those nets. Every step is
scripted, so the new RTL needed no change of the flow.

![Routed layout](doc/images/routed.png)

The picture is the base revision's final layout of release 1.2 (run
CLEAN) without its supply nets: the fifteen SRAMs in four rows around the
two logic spines (S1 below rows 2 and 3, S2 above), the risers between
them, the pins on the west, east and south edges, and the north-east
keep-out. `doc/images/clock_tree.png` shows its clock nets alone. Both
were written by `flow/final_images.tcl` from CLEAN's timing-ECO layout.
`doc/images/eco_sample_nets.png` shows the ECO revision's sample nets
alone on CLEAN's ECO layout (`flow/eco_images.tcl`, which `make
eco-revision-image` runs).

The block is one flat level with no hardened partition, so flat timing
across a hierarchy does not apply: the sign-off already times the whole
block flat.

### Release 1.1 against release 1.2

| figure | 1.1 base | 1.2 base | 1.1 ECO | 1.2 ECO |
|---|---|---|---|---|
| power (sign-off, workload) | 35.51 mW | 35.68 mW | 35.95 mW | 36.12 mW |
| setup WNS, slow/func | +0.243 ns | +0.253 ns | +0.243 ns | +0.253 ns |
| hold WNS, fast | +0.115 ns | +0.104 ns | +0.115 ns | +0.106 ns |
| flops | 4,694 | 4,698 | 4,694 | 4,698 |
| placed cells | 58,720 | 58,691 | 58,905 | 58,874 |
| tie cells | 1,508 | 1,484 | 1,508 | 1,484 |
| utilization | 51.10% | 51.13% | 51.13% | 51.17% |
| `clk` insertion, slow | 1.152 to 2.541 ns | 1.244 to 2.644 ns | 1.175 to 2.549 ns | 1.244 to 2.644 ns |
| ECO share | | | 174 added (0.30%) | 175 added (0.30%) |

In release 1.2 the sign-off's power groups are 5.90 mW for the clock
network, 8.02 mW for the flops, 7.17 mW for the logic and 14.59 mW for the
SRAMs in the base revision (ECO revision 5.91, 8.03, 7.59 and 14.59 mW).
Release 1.1's README gave the clock network as `flow/clock_power.tcl`
counts it (5.74 mW), which is another basis. The register clock-pin slew
at the typical corner is 90.9 ps at worst against 150, and the ports'
registers lie within 0.113 ns of their mean arrival.

### Targets

Setup and hold slack of both revisions (CLEAN, sign-off's `slack` check):

| mode | corner | base setup | base hold | ECO setup | ECO hold |
|---|---|---|---|---|---|
| func | slow | +0.253 ns | +0.284 ns | +0.253 ns | +0.286 ns |
| func | typ | +2.541 ns | +0.224 ns | +2.052 ns | +0.224 ns |
| func | fast | +3.481 ns | +0.104 ns | +2.836 ns | +0.106 ns |
| shift | slow | +7.455 ns | +0.284 ns | +7.455 ns | +0.286 ns |
| shift | typ | +8.510 ns | +0.224 ns | +8.510 ns | +0.225 ns |
| shift | fast | +9.086 ns | +0.104 ns | +9.086 ns | +0.106 ns |

The sample inputs keep +3.409 ns against 4.5 ns in the base revision and
+0.622 ns against 5.5 ns in the ECO revision, and the spectrum outputs
+4.931 and +3.929 ns. `runs/io_paths.rst` gives the worst setup and hold
path of every port group in both revisions.

| target | specification | base revision | ECO revision |
|---|---|---|---|
| clock | 10 ns, slow corner, 5% OCV, 0.3 ns setup uncertainty | met; worst +0.253 ns at slow/func | met; worst +0.253 ns at slow/func |
| hold | 50 ps uncertainty, every corner and mode | met; worst +0.104 ns at fast | met; worst +0.106 ns at fast |
| power | at most 41.9 mW (base) and 42.3 mW (ECO revision) at the workload's activity | 35.68 mW | 36.12 mW |
| port budgets | base 4.5 ns in, 4.0 ns out; ECO 5.5 ns for `smp_*`, 5.0 ns for `spec_*` | met; samples +3.409 ns, spectrum +4.931 ns at slow/func | met; samples +0.622 ns, spectrum +3.929 ns at slow/func |
| ECO share | at most 3% of the base's cells changed | not applicable | 175 added (0.30% of 58,691) |
| frozen | logic, clock tree, outline and placement of the base kept | not applicable | kept, no exception |
| pins | sample pins north, in order, no other pin moved | west edge | north edge; floorplan check passed |
| insertion delay | at most 3.0 ns at the slow corner | `clk` 1.244 to 2.644 ns, `ring_clk` 0.393 to 1.316 ns | the same |
| clock-pin slew | 150 ps at the typical corner | 90.9 ps worst of 4,698 register clock pins; every tree pin within its limit at all corners (project's clock report) | 91.0 ps |
| port-register skew | within the sign-off's limit of the mean | 0.113 ns (at most 0.5 for `clk`, 1.2 for `ring_clk`) | 0.113 ns |
| electrical | Liberty and SDC limits | none over | none over |
| frame period | at most 6 x (4,096/P + 13) = 6,222 cycles | 6,199 cycles at P = 4 | 6,199 cycles |
| size | about 32,000 cells | 47,986 logic cells (sign-off's count), 4,698 flops, 33 clock gates; 58,691 placed cells | 58,874 placed cells |
| utilization | 52% of the core less the keep-out | 51.13% | 51.17% |
| outline | at most 7,537,040 um2, 1.3:1 wide | 3,130 x 2,408 um (7,537,040 um2) | the same |
| static IR drop | 2% per rail | 0.26 mV on `VDD`, 0.34 mV on `VSS`, fed at 790 and 792 points of an assumed TopMetal2 grid | the same |
| metal density | the kit's rules, for the chip's fill | none over a maximum; every layer under its minimum (Metal5 11.22% against 35%), which the chip's fill must add | the same (Metal5 11.25%) |
| testbench | passes on RTL, under 40 s | 12 of 12 runs; passes on the final netlist too (gatesim) | passes on the final netlist (gatesim) |
| coverage, mutants | 90% of lines and branches; 85% and 70% of mutants | 99.8% of lines, 98.2% of branches; 100% and 95% of mutants | the same RTL and bench |
| equivalence, crossings | clean | final netlist equal to the synthesized one and to the RTL; crossings pass | the same |
| routing, antennas | clean | no overflow, 0 router and 0 antenna violations | 0 router and 0 antenna violations |
| DRC, LVS | clean | DRC 0 markers, LVS clean | DRC 0 markers, LVS clean |
| kit's extra DRC rules | clean (left out under the release bars for over 10,000 cells) | 0 markers of 862 rules (run RECORD) | 0 markers of 862 rules |
| scan | 8 chains, flushed on the final netlist | 8 chains, 4,698 flops flushed | 8 chains, 4,698 flops flushed |
| four-state | no control output unknown after reset | none, on the RTL and on the final netlist | none on the final netlist |
| tie cells | at most 8 loads within 25 um (45 um after legalization) | 1,484 ties, every load within 34.96 um | the same |
| hand-off SDCs | port slacks within 0.1 ps of the source SDC's, each mode at each corner | every slack equal (0.000 ps) | every slack equal |

Every figure is from run CLEAN, except the outline (FREEZE) and the kit's
extra DRC rules (RECORD):

- CLEAN: `make signoff` in a clean clone of commit b7f5c61 beside the
  locked limits, with an empty HOME, on this machine's 15 CPUs (the base's
  build and sign-off on 8 threads, the ECO revision's chain on 7), from
  20:37 on 2026-12-27 to 00:31 on 2026-12-28, 3 h 54 min, while test
  simulations shared the CPUs in its first hour (`runs/clean_rebuilds.rst`).
  Both sign-off runs had `--release` and passed, the record check within
  2% of the figures of release 1.1 in `runs/signoff.csv` (20 of 20 items
  each).
- RESIGN: at commit f7d2c4c, `signoff run` of both configurations with
  `--release` on CLEAN's layouts, side by side on 8 and 7 threads, from
  00:34 to 01:12 on 2026-12-28. It ran the bench with the signed-table
  case and the configuration starts on the RTL (16 of 16 items) and on
  both final netlists (24 of 24 items each), and both runs ended with
  SIGNOFF PASS, the record check passing 20 of 20 items each, against
  the figures of release 1.1.
- RECORD: at commit e165803 (the RTL, tests and flow of f7d2c4c),
  `signoff run` of both configurations with `--record` and without the
  release bars on CLEAN's layouts, side by side on 8 and 7 threads, from
  03:18 to 05:03 on 2026-12-28. Both ended with SIGNOFF PASS; DRC ran the
  kit's 862 rules, the extra ones included, with 0 markers on both GDS.
  It wrote release 1.2's figures into `runs/signoff.csv` (the sign-off
  refuses `--record` in a release run).
- FREEZE: the outline derived from the first route's area, `doc/plan.rst`
  (section RTL freeze and outline).
- CI: `.ci/run` passed in a clean clone of commit 6687958, with an empty
  HOME, in 2,804 s at low priority while RECORD shared the 15 CPUs. The
  commits after f7d2c4c change documents and run records only.

Closure with margin rests on these changes, each with its record in
`runs/`:

- The flow's layer RC is fitted to the sign-off's extraction
  (`layer_rc.rst`).
- S1 and S2 share the clock trunk up to a split at the gap between rows 2
  and 3 (`clock_trunk.rst`).
- The lane power registers are held in S1 during placement
  (`worst_paths.rst`).
- The timing ECO reroutes only the nets it changed and sizes new nets on
  the sign-off's parasitics (`timing_eco_incremental.rst`).
- The ECO revision's stage (`eco_revision.rst`) buffers the sample nets
  along the strip and S2 and repairs only the sample and spectrum paths.
- The tree's planned buffers, the gates by register group and the shared
  tie cells (`power_recovery.rst`).

## Open items

- The timing ECO's tie step reaches every load beyond 35 um, not only
  those that its legalization moved. In release 1.2 it gave 25 loads a tie
  of their own; which of them its legalization had moved was not examined.
- Setup is met by +0.253 ns, against the aim of +0.2 ns. The worst check
  at slow/func is the recovery of `clk_reset_n` at a twiddle unit's
  `stage_valid` flop. Release 1.1 had +0.243 ns.
- The ECO revision's sample inputs keep +0.622 ns at slow/func. A chip
  that needs more of the 10 ns period on them must give the block more
  than 5.5 ns, or have the ECO add a pipeline register, which the frozen
  logic forbids.
- The crossing repair rests on each reset tree's delay being under one
  period, which the sign-off's recovery checks bound, and on the bench of
  `cpe_ring_sync` alone (`make ring-sync-race`), which models the reset's
  spread by offsets of 0.2 to 8 ns. No simulation with the layout's delays
  shows it.
- The specification, the interface description and the reference model
  allow table halves within -32,767 and +32,767 only, since a half of
  -32,768 (0x8000) can make a twiddle product of +32,768, which the 16-bit
  product wraps and the reference model does not. The block does not
  refuse such a word: keeping it out is the host's part. No test writes one.
- The tree stage's power estimate (`flow/clock_power.tcl`) needs the
  workload activity of a netlist with the same register names, so it
  could not judge the gated build before routing.
- No gate was given to the butterfly, which works in every pass, nor
  separate gates to the working banks' read and write ports.
- The stages before global routing read the worst paths better than the
  sign-off, because some nets read a third of their routed capacitance as
  a Steiner tree (`layer_rc.rst`).
- The final layout has 188 balance buffers (165 in release 1.1, 123 in
  1.0), since the gates add small branches that are padded to the latest
  one.
- The hand-off views have an SDC for each mode and corner
  (`doc/integration.rst`, section Mode SDCs), six in all, since no single
  register lies near the mean arrival at every corner. A chip flow that
  takes one SDC per mode must take the one of its corner.
- The route leaves antenna violations that diodes cannot mend, where a
  long low-layer wire meets a gate away from the driver. The timing ECO
  buffers them; in release 1.2 it found none.
- `scripts/clock_report.py` reports the registers at ports as a spread from
  their own mean arrival but judges no limit on it. The sign-off judges
  that skew against its limit and passes it.
- Every metal layer is under the kit's minimum density, so the chip's fill
  must add metal over the block (`doc/integration.rst`, section Metal
  density).
- Only P = 4 is built, and the cell count is above the estimate
  (`doc/plan.rst`, section Size).
- Mutants that leave every port output unchanged survive by design. A
  gate's enable stuck high is one of them, since every gated register
  keeps its own load condition; none fell in the gating logic in the
  sign-off's sample. An inverted state match in the peak search, which
  only clears a register before it is next written, is the one survivor
  of the sample in CLEAN and RESIGN (30 of 30 mutants caught, 19 of 20 in
  control logic).
- Uncovered: the sequencer's flag for a start that reaches `clk` during a
  run (two lines), which the ring node refuses itself, and ten branches
  (98.2% covered), five of them where a gated register's load condition is
  false, which its gate never lets through.

## Documents

- `doc/plan.rst`: the specification (formats, FFT, accumulation, peak search,
  timing, clocks and resets, floorplan, scan, size).
- `doc/interface.rst`: ports, resets, ring packets, registers, and the
  outcome wherever two requests meet.
- `doc/units.rst`: the signals between the units.
- `doc/integration.rst`: both revisions, pins, clocks, budgets, supply,
  density, test and the hand-off views for the chip.
- `doc/pins/`: the pin order of each revision, written from its final
  layout by `scripts/pin_order.tcl` (`make pin-order`).
- `doc/design_review.rst`: the review findings and the test that covers each.
- `doc/checks.rst`: the project's own checks.
- `signoff/pending`: the items that are not met, each with its figure.
- `runs/`: the table of flow runs, a record of each run that decided
  something, the sign-off's recorded figures (`signoff.csv`) and the worst
  I/O paths of both revisions (`io_paths.rst`).

## Building and testing

You need the machine's installed tools: the `signoff` command (the
project's sign-off, which judges every result), OpenROAD-flow-scripts in
`$FLOW_HOME`, the IHP SG13G2 kit in `$PDK_ROOT`, Yosys with `read_slang`,
Verilator, Icarus Verilog, OpenROAD and KLayout (`$PYTHON_EXE` with the
`klayout` module), and Python 3.11 with pytest and numpy.

The test command, which CI runs on every landing:

    make ci

It runs the function checks of the sign-off command (design, bench,
coverage, mutants), the bench on copies of the RTL with planted faults
(`make bench-broken`), the reset race bench of the ring crossing with its
planted fault (`make ring-sync-race`, `make ring-sync-race-test`), the
comparison of every port with the RTL of commit b7f5c61 (`make
port-trace-compare`) and the clock gates' enable activity, each with its
bad-input test, the reference model's checks, the flow through global
placement with its constraint and floorplan checks, the early sign-off
run on the placed database, and the project's four-state, scan-flush and
tie checks with their bad-input tests.

The full build and sign-off of both revisions:

    make signoff

It builds the base revision from RTL to GDS on 8 threads (`make synth
place cts route final`) and runs its timing ECO (`make eco-stage`, which
first has the sign-off extract the routed base variant). Two chains then
run side by side, each on CPUs of its own. The base revision's chain
writes its pin order, runs the sign-off on its final layout with
`--release`, the project's checks on that layout with their
bad-input tests, and its views. The ECO revision's chain applies the ECO
revision's stage to the base's final layout (`make eco-revision-stage`),
writes its pin order, runs its sign-off with `--release`, the
floorplan check in its mode, the project's checks on its final layout and
its views. Last come the ECO's share of changed cells and the table of
worst I/O paths of both revisions (`runs/io_paths.rst`). It fails if any
step fails, and prints both sign-off verdicts at the end. Under the
release bars, each run's main figures must lie within 2% of those committed
in `runs/signoff.csv`. It took 2 h 59 min on this machine's 15 CPUs in a
clean clone of commit 97fd0a8, and 3 h 54 min for commit b7f5c61 while
test simulations shared the CPUs (`runs/clean_rebuilds.rst`).

Other targets: `make synth`, `make place`, `make cts`, `make route`,
`make final`, `make eco-stage`, `make signoff-run`, `make checks-final`,
`make views`, `make pin-order`, `make io-paths`, `make eco-revision`
(the ECO revision's chain alone, on the base's final layout),
`make power-sources` (regenerates the supply feed points from the final
layout), `make cases` (regenerates `tests/cases` from the model),
`make model-check`, `make bench-quick`, `make enable-activity` (the
clock gates' workload duty), `make check-ties` and `make scan-en-delay`
(the time that `scan_en` needs before a clock edge, on a revision's
final layout). `flow/clock_power.tcl`
reports the clock network's power by level on a saved stage, with
`STAGE_ODB`, `POWER_ACTIVITY` (a sign-off run's `activity/activity.tcl`)
and `POWER_TABLE` set.

`build/` holds every result; make it a link to a folder outside the
checkout if you like. No netlist, database, GDS or log is committed.
