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

**Release 1.0 is commit d3e0e45.** Its clean `make signoff` (run RELEASE
below) gave SIGNOFF PASS under the release bars for both revisions of the
block, and every project check passed. The block ships in two revisions
with the same function, clock tree and SRAMs:

- `proustite_cpe`, the base revision, with the sample pins on the west edge
  for a chip whose channelizer lies west of the block;
- `proustite_cpe_eco`, the ECO revision, with the sample pins on the north
  edge and 5.5 ns of sample input and 5.0 ns of spectrum output budget, for
  the chip's floorplan revision that puts the channelizer north of it.

The RTL is frozen at commit f69b8ad, and the outline of 3,130 x 2,408 um
is derived from the routed area (`doc/plan.rst`, section RTL freeze and
outline). `make signoff` builds the base revision from RTL to GDS in a
clean checkout: synthesis, placement with scan stitching and the lane
power registers held in their spines, the clock tree of the plan with a
trunk that S1 and S2 share up to the gap between rows 2 and 3, routing, and
a timing ECO on the routed database that repairs on the sign-off's own
parasitics and reroutes only the nets it changed. Every stage times its
wires with layer RC fitted to the sign-off's extraction. The ECO revision
is a second ECO on the base's final layout (`flow/eco_revision.tcl`): it
moves the 25 sample pins north, buffers the sample nets down the strip west
of the keep-out and along S2 to the unmoved pin registers, and reroutes
only those nets. It added 170 buffers and 4 antenna diodes and changed no
other cell. The frozen check counts the 170 buffers, 0.28% of the base's
60,039 placed cells against the limit of 3%.

![Routed layout](doc/images/routed.png)

The picture is the base revision's final layout without its supply nets:
the fifteen SRAMs in four rows around the two logic spines (S1 below rows 2
and 3, S2 above), the risers between them, the pins on the west, east and
south edges, and the north-east keep-out. `doc/images/clock_tree.png`
shows the clock nets alone, and `doc/images/eco_sample_nets.png` the ECO
revision's sample nets alone, from the north pins to the capture registers
at the west end of S2.

The block is one flat level with no hardened partition, so flat timing
across a hierarchy does not apply: the sign-off already times the whole
block flat.

Setup and hold slack of both revisions (RELEASE, sign-off's `slack` check):

| mode | corner | base setup | base hold | ECO setup | ECO hold |
|---|---|---|---|---|---|
| func | slow | +0.255 ns | +0.332 ns | +0.255 ns | +0.331 ns |
| func | typ | +2.495 ns | +0.188 ns | +2.059 ns | +0.191 ns |
| func | fast | +3.450 ns | +0.064 ns | +2.825 ns | +0.067 ns |
| shift | slow | +7.320 ns | +0.332 ns | +7.320 ns | +0.331 ns |
| shift | typ | +8.407 ns | +0.188 ns | +8.407 ns | +0.191 ns |
| shift | fast | +9.027 ns | +0.064 ns | +9.027 ns | +0.067 ns |

The worst setup path of both at slow/func is a twiddle-3 multiply. In the
ECO revision the sample inputs are the worst setup paths at the typical
and fast corners, and at slow/func they keep +0.695 ns against the 5.5 ns
budget, where the base revision had +3.820 ns against 4.5 ns. The spectrum
outputs keep +3.751 ns against 5.0 ns, 1.0 ns less than the base's
+4.750 ns against 4.0 ns. `runs/io_paths.rst` gives the worst setup and
hold path of every port group in both revisions.

| target | specification | base revision | ECO revision |
|---|---|---|---|
| clock | 10 ns, slow corner, 5% OCV, 0.3 ns setup uncertainty | met; worst +0.255 ns at slow/func | met; worst +0.255 ns at slow/func |
| hold | 50 ps uncertainty, every corner and mode | met; worst +0.064 ns at fast | met; worst +0.067 ns at fast |
| port budgets | base 4.5 ns in, 4.0 ns out; ECO 5.5 ns for `smp_*`, 5.0 ns for `spec_*` | met; samples +3.820 ns, spectrum +4.750 ns at slow/func | met; samples +0.695 ns, spectrum +3.751 ns at slow/func |
| ECO share | at most 3% of the base's cells changed | not applicable | 170 added, 0 resized, removed or moved (0.28%) |
| frozen | logic, clock tree, outline and placement of the base kept | not applicable | kept, no exception |
| pins | sample pins north, in order, no other pin moved | west edge | north edge from x 2,455.20 to 2,697.12 um; floorplan check passed |
| insertion delay | at most 3.0 ns at the slow corner | `clk` 1.132 to 2.487 ns, `ring_clk` 0.356 to 1.153 ns | `clk` 1.133 to 2.486 ns, `ring_clk` 0.356 to 1.153 ns |
| clock-pin slew | 150 ps at the typical corner | 71.5 ps worst of 4,678 register clock pins | 71.5 ps |
| port-register skew | within the sign-off's limit of the mean | 0.149 ns (at most 0.5 for `clk`, 1.2 for `ring_clk`) | 0.148 ns |
| electrical | Liberty and SDC limits | none over | none over |
| frame period | at most 6 x (4,096/P + 13) = 6,222 cycles | 6,199 cycles at P = 4 | 6,199 cycles |
| size | about 32,000 cells | 44,921 cells without buffers, 4,678 flops, 21 clock gates; 60,039 placed cells | 60,213 placed cells |
| utilization | 52% of the core less the keep-out | 51.49% | 51.53% |
| outline | at most 7,537,040 um2, 1.3:1 wide | 3,130 x 2,408 um (7,537,040 um2) | the same |
| power | at the workload's activity | 46.6 mW; SRAMs 14.7 mW, clock 12.9 mW | 47.0 mW; clock 12.9 mW |
| static IR drop | 2% per rail | 0.40 mV (0.03%) on `VDD`, fed at 790 points of an assumed TopMetal2 grid | 0.40 mV |
| metal density | the kit's rules, for the chip's fill | none over a maximum; every layer under its minimum (Metal5 11.06% against 35%), which the chip's fill must add | the same (Metal5 11.07%) |
| testbench | passes on RTL, under 40 s | 12 of 12 runs; passes on the final netlist too (gatesim) | passes on the final netlist (gatesim) |
| coverage, mutants | 90% of lines and branches; 85% and 70% of mutants | 99.8% of lines, 99.0% of branches; 96.7% and 95% of mutants | the same RTL and bench |
| equivalence, crossings | clean | final netlist equal to the synthesized one and to the RTL; crossings pass | the same |
| routing, antennas | clean | no overflow, 0 router and 0 antenna violations | 0 router and 0 antenna violations |
| DRC, LVS | clean | DRC 0 markers, LVS clean | DRC 0 markers, LVS clean |
| kit's extra DRC rules | clean (left out under the release bars for over 10,000 cells) | 0 markers of 862 rules (clean rebuild of commit 95ff43c, the same layout) | 0 markers of 862 rules (sign-off without the release bars on the same layout, `runs/eco_revision.rst`) |
| scan | 8 chains, flushed on the final netlist | 8 chains, 4,678 flops flushed | 8 chains, 4,678 flops flushed |
| four-state | no control output unknown after reset | none, on the RTL and on the final netlist | none on the final netlist |

Every figure is from run RELEASE, except the outline (FREEZE):

- RELEASE: `make signoff` in a clean clone of commit d3e0e45 beside the
  locked limits, with an empty HOME, on this machine's 15 CPUs (the base's
  build and sign-off on 8 threads, the ECO revision's chain on 7), from
  15:47 to 17:45 on 2026-12-26, 1 h 58 min (`runs/clean_rebuilds.rst`). Both sign-off
  runs had `--release`, which also compares each run's main figures with
  `runs/signoff.csv`.
- FREEZE: the outline derived from the first route's area, `doc/plan.rst`
  (section RTL freeze and outline).
- CI: `make ci` in a clean clone of commit d3e0e45 passed in 990 s on 7
  CPUs.

The RELEASE run wrote the same final database, byte for byte, as the
earlier clean rebuild of commit 95ff43c, and the same ECO revision database
as that revision's trial on it (`runs/eco_revision.rst`). The figures of
`runs/signoff.csv` come from those two runs' `--record`.

Closure with margin rests on these changes, each with its record in
`runs/`:

- The flow's layer RC is fitted to the sign-off's extraction
  (`layer_rc.rst`): the tree stage reads the branch means within 0.11 ns
  of the sign-off, where it read them up to 0.63 ns late.
- S1 and S2 share the clock trunk up to a split at the gap between rows 2
  and 3 (`clock_trunk.rst`).
- The lane power registers are held in S1 during placement
  (`worst_paths.rst`), which took accumulator lane 0's power path out of
  the worst 50.
- The timing ECO reroutes only the nets it changed (1,282, 0.98% of the
  cells) and no longer sizes new nets on wire-load models
  (`timing_eco_incremental.rst`).
- The ECO revision's stage (`eco_revision.rst`) buffers the sample nets
  along the strip and S2 and repairs only the sample and spectrum paths.

The pictures are made by `flow/final_images.tcl` (`make final-images`)
from the final layout of the clean rebuild of commit 95ff43c, and by
`flow/eco_images.tcl` (`make eco-revision-image`) from the ECO revision's
trial layout on it. RELEASE wrote both layouts again byte for byte.

## Open items

- The stages before global routing read the worst paths, the twiddle 3
  multiplies, about 1 ns better than the sign-off, because the net of
  their sign register reads a third of its routed capacitance as a
  Steiner tree (`layer_rc.rst`). Global routing is within 0.17 ns on
  average and 0.34 ns at most.
- The final layout has 123 balance buffers, more than the 96 of the
  rebuild of commit 1415686, since the S1 halves' cloned gates add small
  branches that are padded to the latest one (`clock_trunk.rst`).
- The ECO revision's sample inputs keep +0.695 ns at slow/func. A chip
  that needs more of the 10 ns period on them must give the block more
  than 5.5 ns, or have the ECO add a pipeline register, which the frozen
  logic forbids.
- The hand-off SDC of each mode names one reference register for all three
  corners, and times the ports up to 1.43 ps away from the sign-off, which
  picks the register per corner (`doc/integration.rst`, section Mode SDCs).
- `scripts/clock_report.py` reports the registers at ports as a spread from
  their own mean arrival but judges no limit on it. The sign-off judges
  that skew against its limit and passes it.
- Every metal layer is under the kit's minimum density, so the chip's fill
  must add metal over the block (`doc/integration.rst`, section Metal
  density).
- Only P = 4 is built, and the cell count is above the estimate
  (`doc/plan.rst`, section Size).
- Two mutants of the draw survive because they change no port output: the
  x^4 nonlinearity's negative saturation of the imaginary part, which 12-bit
  inputs never reach, and an inverted state match in the peak search that
  only clears a register before it is next written. The sequencer's flag
  for a start that reaches `clk` during a run is not reachable from the
  ports, since the ring node refuses such a start itself; its two lines
  are the uncovered ones.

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
coverage, mutants), the reference model's checks, the flow through global
placement with its constraint and floorplan checks, the early sign-off run
on the placed database, and the project's four-state and scan-flush checks
with their bad-input tests. It took 990 s on 7 CPUs of this machine at
commit d3e0e45.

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
in `runs/signoff.csv`. It took 1 h 58 min on this machine's 15 CPUs in a
clean clone of commit d3e0e45 (`runs/clean_rebuilds.rst`).

Other targets: `make synth`, `make place`, `make cts`, `make route`,
`make final`, `make eco-stage`, `make signoff-run`, `make checks-final`,
`make views`, `make pin-order`, `make io-paths`, `make eco-revision`
(the ECO revision's chain alone, on the base's final layout),
`make power-sources` (regenerates the supply feed points from the final
layout), `make cases` (regenerates `tests/cases` from the model),
`make model-check` and `make bench-quick`.

`build/` holds every result; make it a link to a folder outside the
checkout if you like. No netlist, database, GDS or log is committed.
