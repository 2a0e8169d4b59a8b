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

**Release 1.1 is commit 97fd0a8**, the power and area recovery. A clean
`make signoff` of it (run CLEAN below) gave SIGNOFF PASS under the release
bars for both revisions, with the record check matching
`runs/signoff.csv`, and every check of the project passed on both final
layouts. The power goals are met: 35.51 mW in the base revision and
35.95 mW in the ECO revision, against 46.55 and 46.99 mW in release 1.0
and goals of 41.9 and 42.3 mW. The commits after 97fd0a8 change documents
and run records only. Release 1.0 is commit d3e0e45 and stays buildable
from it.

Three changes made the difference (`runs/power_recovery.rst`):

- The tree builder gets the buffers that the specification plans for each
  level (`doc/plan.rst`, section Power): `sg13g2_buf_8` for the tree and
  `sg13g2_buf_4` for the leaves, where it took `sg13g2_buf_16` everywhere.
- Twelve clock gates stop register groups that hold their values for long
  stretches of the workload: the sequencer, the status copy of the ring
  crossing, the nonlinearity, the capture's write and read registers, the
  twiddle products and three parts of the crossbar. Every port shows the
  same value in every cycle as in release 1.0 (`make port-trace-compare`).
- Each tie cell serves up to 8 loads within 25 um, where each constant pin
  had one of its own.

Release 1.1 keeps the function, the outline, the SRAMs and the pins of
release 1.0.

The first clean build of these changes (commit 4c0bfbf) met every bar of
the sign-off but failed two of the project's checks: 12 tie loads lay 47
to 51 um from their tie, against 45 um, and the single hand-off SDC of each
mode timed the ports up to 2.5 ps away from the source SDC at the slow
corner. The tree stage and both ECOs now give each load beyond 35 um of its
tie a tie of its own, and the views hold one SDC for each mode and corner.
The timing ECO also buffers the far loads of a net that the route leaves
with an antenna violation that diodes cannot mend
(`runs/power_recovery.rst`, section Ties and antennas on the full
build).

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
unmoved pin registers, and reroutes only those nets.

![Routed layout](doc/images/routed.png)

The picture is the base revision's final layout of release 1.1 (run
CLEAN) without its supply nets: the fifteen SRAMs in four rows around the
two logic spines (S1 below rows 2 and 3, S2 above), the risers between
them, the pins on the west, east and south edges, and the north-east
keep-out. `doc/images/clock_tree.png` shows its clock nets alone. Both were
written by `flow/final_images.tcl` from run J1's final layout, which equals
CLEAN's byte for byte.
`doc/images/eco_sample_nets.png` shows the ECO revision's sample nets
alone on CLEAN's ECO layout (`make eco-revision-image`, which runs
`flow/eco_images.tcl`).

The block is one flat level with no hardened partition, so flat timing
across a hierarchy does not apply: the sign-off already times the whole
block flat.

### Release 1.0 against release 1.1

| figure | 1.0 base | 1.1 base | 1.0 ECO | 1.1 ECO |
|---|---|---|---|---|
| power (sign-off, workload) | 46.55 mW | 35.51 mW | 46.99 mW | 35.95 mW |
| clock network | 12.85 mW | 5.74 mW | 12.85 mW | 5.75 mW |
| flops | 11.54 mW | 7.99 mW | 11.54 mW | 7.99 mW |
| logic | 7.42 mW | 7.19 mW | 7.85 mW | 7.61 mW |
| SRAMs | 14.74 mW | 14.59 mW | 14.74 mW | 14.59 mW |
| clock buffers `buf_16` / `buf_8` / `buf_4` / `buf_2` | 1,195 / 53 / 5 / 123 | 39 / 807 / 458 / 165 | the base's | the base's |
| tie cells | 6,532 | 1,508 | 6,532 | 1,508 |
| clock gates (with clones) | 21 (35) | 33 (49) | 21 (35) | 33 (49) |
| flops | 4,678 | 4,694 | 4,678 | 4,694 |
| setup WNS, slow/func | +0.255 ns | +0.243 ns | +0.255 ns | +0.243 ns |
| hold WNS, fast | +0.064 ns | +0.115 ns | +0.067 ns | +0.115 ns |
| `clk` insertion, slow | 1.132 to 2.487 ns | 1.152 to 2.541 ns | 1.133 to 2.486 ns | 1.175 to 2.549 ns |
| clock-pin slew nearest its limit, slow / typ | 115.7 / 74.3 ps | 109.8 / 70.4 ps | the same | 109.8 / 70.4 ps |
| utilization | 51.49% | 51.10% | 51.53% | 51.13% |
| ECO share | | | 170 added (0.28%) | 174 added (0.30%) |

The power groups are the sign-off's instance powers (`power/instances.tsv`),
with the clock network as `flow/clock_power.tcl` counts it on the final
layout. The clock-pin slews are the project's clock report, which reads
every pin of the tree; the pin nearest its limit is an SRAM's clock pin
(in 1.1 octant table 2's). The sign-off's register clock-pin slew at the
typical corner is 99.96 ps against 71.5.

### Targets

Setup and hold slack of both revisions (CLEAN, sign-off's `slack` check):

| mode | corner | base setup | base hold | ECO setup | ECO hold |
|---|---|---|---|---|---|
| func | slow | +0.243 ns | +0.319 ns | +0.243 ns | +0.320 ns |
| func | typ | +2.521 ns | +0.214 ns | +1.990 ns | +0.214 ns |
| func | fast | +3.465 ns | +0.115 ns | +2.779 ns | +0.115 ns |
| shift | slow | +7.035 ns | +0.319 ns | +7.035 ns | +0.320 ns |
| shift | typ | +8.273 ns | +0.214 ns | +8.273 ns | +0.214 ns |
| shift | fast | +8.906 ns | +0.115 ns | +8.906 ns | +0.115 ns |

The worst setup path of both at slow/func is the read of working bank 1
into the crossbar's `bank_data` register, whose load condition now stands
in front of it. The sample inputs keep +3.321 ns against 4.5 ns in the
base revision and +0.564 ns against 5.5 ns in the ECO revision, and the
spectrum outputs +4.582 and +3.579 ns. `runs/io_paths.rst` gives the worst setup and
hold path of every port group in both revisions.

| target | specification | base revision | ECO revision |
|---|---|---|---|
| clock | 10 ns, slow corner, 5% OCV, 0.3 ns setup uncertainty | met; worst +0.243 ns at slow/func | met; worst +0.243 ns at slow/func |
| hold | 50 ps uncertainty, every corner and mode | met; worst +0.115 ns at fast | met; worst +0.115 ns at fast |
| power | at most 41.9 mW (base) and 42.3 mW (ECO revision) at the workload's activity | 35.51 mW | 35.95 mW |
| port budgets | base 4.5 ns in, 4.0 ns out; ECO 5.5 ns for `smp_*`, 5.0 ns for `spec_*` | met; samples +3.321 ns, spectrum +4.582 ns at slow/func | met; samples +0.564 ns, spectrum +3.579 ns at slow/func |
| ECO share | at most 3% of the base's cells changed | not applicable | 174 added (0.30% of 58,720) |
| frozen | logic, clock tree, outline and placement of the base kept | not applicable | kept, no exception |
| pins | sample pins north, in order, no other pin moved | west edge | north edge; floorplan check passed |
| insertion delay | at most 3.0 ns at the slow corner | `clk` 1.152 to 2.541 ns, `ring_clk` 0.356 to 1.226 ns | `clk` 1.175 to 2.549 ns |
| clock-pin slew | 150 ps at the typical corner | 99.96 ps worst of 4,694 register clock pins | 99.95 ps |
| port-register skew | within the sign-off's limit of the mean | 0.195 ns (at most 0.5 for `clk`, 1.2 for `ring_clk`) | 0.188 ns |
| electrical | Liberty and SDC limits | none over | none over |
| frame period | at most 6 x (4,096/P + 13) = 6,222 cycles | 6,199 cycles at P = 4 | 6,199 cycles |
| size | about 32,000 cells | 47,850 cells without buffers, 4,694 flops, 33 clock gates; 58,720 placed cells | 58,905 placed cells |
| utilization | 52% of the core less the keep-out | 51.10% | 51.13% |
| outline | at most 7,537,040 um2, 1.3:1 wide | 3,130 x 2,408 um (7,537,040 um2) | the same |
| static IR drop | 2% per rail | 0.40 mV on `VDD`, fed at 790 points of an assumed TopMetal2 grid | 0.40 mV |
| metal density | the kit's rules, for the chip's fill | none over a maximum; every layer under its minimum (Metal5 11.16% against 35%), which the chip's fill must add | the same (Metal5 11.21%) |
| testbench | passes on RTL, under 40 s | 12 of 12 runs; passes on the final netlist too (gatesim) | passes on the final netlist (gatesim) |
| coverage, mutants | 90% of lines and branches; 85% and 70% of mutants | 99.8% of lines, 98.2% of branches; 100% and 95% of mutants | the same RTL and bench |
| equivalence, crossings | clean | final netlist equal to the synthesized one and to the RTL; crossings pass | the same |
| routing, antennas | clean | no overflow, 0 router and 0 antenna violations | 0 router and 0 antenna violations |
| DRC, LVS | clean | DRC 0 markers, LVS clean | DRC 0 markers, LVS clean |
| kit's extra DRC rules | clean (left out under the release bars for over 10,000 cells) | 0 markers of 862 rules (XDRC) | 0 markers of 862 rules (XDRC) |
| scan | 8 chains, flushed on the final netlist | 8 chains, 4,694 flops flushed | 8 chains, 4,694 flops flushed |
| four-state | no control output unknown after reset | none, on the RTL and on the final netlist | none on the final netlist |
| tie cells | at most 8 loads within 25 um (45 um after legalization) | 1,508 ties, every load within 34.98 um | the same |
| hand-off SDCs | port slacks within 0.1 ps of the source SDC's, each mode at each corner | every slack equal (0.000 ps) | every slack equal |

Every figure is from run CLEAN, except the outline (FREEZE) and the
kit's extra DRC rules (XDRC):

- CLEAN: `make signoff` in a clean clone of commit 97fd0a8 beside the
  locked limits, with an empty HOME, on this machine's 15 CPUs (the base's
  build and sign-off on 8 threads, the ECO revision's chain on 7), from
  09:27 to 12:26 on 2026-12-27, 2 h 59 min (`runs/clean_rebuilds.rst`).
  Both sign-off runs had `--release`, which also compares each run's main
  figures with `runs/signoff.csv`; that file was recorded with `--record`
  on run J1's final layouts, and `--record` on CLEAN's own final layouts
  afterwards wrote it again byte for byte. The clean run of commit ea5f8d9, whose flow
  is the same, wrote the same final databases and the same figures.
- J1: the build of the same flow from run I1's placement
  (`runs/power_recovery.rst`). Its tree stage, route and both final
  layouts equal CLEAN's byte for byte; the power groups, the clock
  network by level and the pictures were read on it.
- XDRC: `signoff run CONFIG --only drc`, without the release bars, on
  run J1's two final layouts: 862 rules with 0 markers, in 3,399 s (base,
  4 threads) and 4,211 s (ECO revision, 3 threads). KLayout's `strmcmp`
  found J1's GDS files equal to CLEAN's.
- I1: the build of commit a2d1161 on 8 threads (`runs/power_recovery.rst`).
  A full sign-off of its base without the release bars passed every check
  but `rebuilt` (no views were written there), DRC with 0 markers of 862
  rules.
- FREEZE: the outline derived from the first route's area, `doc/plan.rst`
  (section RTL freeze and outline).
- CI: `make ci` in clean clones of commit a2d1161 (1,466 s, while other
  runs shared the CPUs), commit 4176a9b (1,634 s) and commit 8a400f5
  (1,406 s) passed on 7 CPUs, and `.ci/run` passed on a clean clone of
  commit 97fd0a8 in 1,600 s. The commit after 8a400f5 changes this README
  only.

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
  those that its legalization moved. In release 1.1 it gave 21 loads a tie of
  their own, where only the upsized flop of `bank_read_address[12]` (at
  50.6 um) needed one.
- Setup is met by +0.243 ns, against the aim of +0.2 ns. The worst
  paths are the reads of working bank 1 into the crossbar's `bank_data`,
  whose registers now keep their load condition in front of them. Release
  1.0 had +0.255 ns, and the planned tree alone gave +0.612 ns (run T1).
- The ECO revision's sample inputs keep +0.564 ns at slow/func. A chip
  that needs more of the 10 ns period on them must give the block more
  than 5.5 ns, or have the ECO add a pipeline register, which the frozen
  logic forbids.
- The tree stage's power estimate (`flow/clock_power.tcl`) needs the
  workload activity of a netlist with the same register names, so it
  could not judge the gated build before routing.
- No gate was given to the butterfly, which works in every pass, nor
  separate gates to the working banks' read and write ports.
- The stages before global routing read the worst paths better than the
  sign-off, because some nets read a third of their routed capacitance as
  a Steiner tree (`layer_rc.rst`).
- The final layout has 165 balance buffers, against 123 in release
  1.0, since the new gates add small branches that are padded to the
  latest one.
- The hand-off views have an SDC for each mode and corner
  (`doc/integration.rst`, section Mode SDCs), six in all, since no single
  register lies near the mean arrival at every corner. A chip flow that
  takes one SDC per mode must take the one of its corner.
- The route leaves antenna violations that diodes cannot mend, where a
  long low-layer wire meets a gate away from the driver. The timing ECO
  buffers them; in release 1.1 it found one such net.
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
  sign-off's sample. The two survivors of release 1.0 were the x^4
  nonlinearity's negative saturation of the imaginary part, which 12-bit
  inputs never reach, and an inverted state match in the peak search that
  only clears a register before it is next written. In the CLEAN
  run's sample the last of these is the one survivor (30 of 30 mutants caught,
  19 of 20 in control logic).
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
coverage, mutants), the comparison of every port with release 1.0
(`make port-trace-compare`) and the clock gates' enable activity, each
with its bad-input test, the reference model's checks, the flow through
global placement with its constraint and floorplan checks, the early
sign-off run on the placed database, and the project's four-state,
scan-flush and tie checks with their bad-input tests. It took 1,466 s on
7 CPUs of this machine at commit a2d1161, while other runs shared them.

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
clean clone of commit 97fd0a8 (`runs/clean_rebuilds.rst`).

Other targets: `make synth`, `make place`, `make cts`, `make route`,
`make final`, `make eco-stage`, `make signoff-run`, `make checks-final`,
`make views`, `make pin-order`, `make io-paths`, `make eco-revision`
(the ECO revision's chain alone, on the base's final layout),
`make power-sources` (regenerates the supply feed points from the final
layout), `make cases` (regenerates `tests/cases` from the model),
`make model-check`, `make bench-quick`, `make enable-activity` (the
clock gates' workload duty) and `make check-ties`. `flow/clock_power.tcl`
reports the clock network's power by level on a saved stage, with
`STAGE_ODB`, `POWER_ACTIVITY` (a sign-off run's `activity/activity.tcl`)
and `POWER_TABLE` set.

`build/` holds every result; make it a link to a folder outside the
checkout if you like. No netlist, database, GDS or log is committed.
