# Proustite-CPE

Proustite-CPE is the cyclic-moment carrier parameter estimator of a satellite
monitoring demodulator. It captures 4,096-sample frames from the channelizer,
forms |x|^2, x^2 or x^4, transforms each frame with a memory-based radix-4
FFT, averages 1 to 1,024 power spectra, and finds the spectral lines that
give the symbol rate, the carrier offset and the modulation order (2, 4 or
unknown). The result leaves on a 64-bit estimate bus, the spectra on a
valid/ready stream, and a daisy-chained register ring controls it. It is one
flat block, `proustite_cpe`, in IHP SG13G2 at 100 MHz, with 15 SRAMs.

![Routed layout](doc/images/routed.png)

The picture is the final layout without its supply nets: the fifteen SRAMs
in four rows around the two logic spines (S1 below rows 2 and 3, S2 above),
the risers between them, the pins on the west, east and south edges, and
the north-east keep-out. `doc/images/clock_tree.png` shows the clock nets
alone.

## Status

The first full pass is complete. The RTL is frozen at commit f69b8ad, and
the outline of 3,130 x 2,408 um is derived from the routed area
(`doc/plan.rst`, section RTL freeze and outline). `make signoff` builds
the block from RTL to GDS in a clean checkout: synthesis, placement with
scan stitching, the clock tree of the plan, routing, and a timing ECO on
the routed database that balances the clock and repairs loads and timing
on the sign-off's own parasitics, then the sign-off and the project's
checks.

The block is **signed off** (SIGNOFF PASS). The sign-off ran on the final
layout of REBUILD, the clean `make signoff` of commit 1415686, with the
configuration of commit 33be9a6 (no pending row) and `--record`: 28
checks passed, none failed, and lock, frozen, rebuilt, levels, faults and
record were not applicable in that clone. The lock check, run alone in the
working copy, passed. REBUILD's own sign-off run had
ended in SIGNOFF FAIL only because its pending rows for slack and
electrical had nothing left under them; every project check passed there.
The ECO revision (moved sample pins, tighter budgets) has not been
started.

The block is one flat level with no hardened partition, so flat timing
across a hierarchy does not apply: the sign-off already times the whole
block flat.

| target | specification | measured | run |
|---|---|---|---|
| clock | 10 ns, slow corner, 5% OCV, 0.3 ns setup uncertainty | setup met in both modes at every corner; worst +0.025 ns at slow/func, +7.542 ns in shift | REBUILD |
| hold | 50 ps uncertainty, every corner and mode | met, worst +0.049 ns (fast corner, both modes) | REBUILD |
| insertion delay | at most 3.0 ns at the slow corner | `clk` 0.862 to 2.250 ns, `ring_clk` 0.988 to 1.221 ns | REBUILD |
| clock-pin slew | 150 ps at the typical corner | 104.2 ps worst of 4,678 register clock pins; every tree pin within Liberty's limits at all corners | REBUILD |
| port-register skew | within the sign-off's limit of the mean | `clk` 0.191 ns (at most 0.5), `ring_clk` 0.137 ns (at most 1.2) at the slow corner | REBUILD |
| electrical | Liberty and SDC limits | none over; worst SRAM input slew 0.545 ns of 0.595, worst load 57.6 fF of 64 (an SRAM output), slow corner | REBUILD |
| frame period | at most 6 x (4,096/P + 13) = 6,222 cycles | 6,199 cycles at P = 4 | REBUILD |
| size | about 32,000 cells | 44,901 cells without buffers, 4,678 flops, 21 clock gates; 60,738 placed cells | REBUILD |
| utilization | 52% of the core less the keep-out | 51.55% | REBUILD |
| outline | 1.3:1 wide, fixed at the RTL freeze | 3,130 x 2,408 um (1.300 to 1) | FREEZE |
| power | at the workload's activity | 46.3 mW, of which SRAMs 14.7 mW and clock 12.7 mW | REBUILD |
| static IR drop | 2% per rail | 0.67 mV (0.056%) on `VDD`, 0.45 mV on `VSS`, fed at 790 `VDD` and 792 `VSS` points of an assumed TopMetal2 grid | REBUILD |
| testbench | passes on RTL, under 40 s | 12 of 12 runs; passes on the synthesized and final netlists too (gatesim) | REBUILD |
| coverage | 90% of lines and branches | 99.8% of lines, 99.0% of branches | REBUILD |
| mutants | 85% of 30, 70% of 20 in control | 96.7% and 95%; the two survivors are listed below | REBUILD |
| equivalence, crossings | clean | final netlist equal to the synthesized one and to the RTL; crossings pass | REBUILD |
| routing, antennas | clean | no overflow, 0 router violations, 0 antenna violations | REBUILD |
| DRC, LVS | clean | DRC 0 markers (862 rules), LVS clean (310,827 instances, 60,380 nets, 178 ports) | REBUILD |
| scan | 8 chains, flushed on the final netlist | 8 chains, 4,678 flops flushed | REBUILD |
| four-state | no control output unknown after reset | none, on the RTL and on the final netlist | REBUILD |

The runs named in the table:

- REBUILD: `make signoff` in a clean clone of commit 1415686, with an
  empty HOME, on 8 threads (CPUs 7 to 14), from 05:45 to 08:38 on
  2026-12-26 (`runs/clean_rebuilds.rst`). Its sign-off run ended in
  SIGNOFF FAIL only because the pending rows for slack and electrical no
  longer had anything under them; they are cleared in commit 33be9a6.
  The sign-off was then run again on the same final layout in a clean
  clone of commit 33be9a6 whose build folder was REBUILD's
  (`signoff run signoff/proustite_cpe.toml -j 7 --record`, CPUs 0 to 6,
  07:48 to 08:43): SIGNOFF PASS; it wrote `runs/signoff.csv`. The commits
  after 1415686 change no input of the
  build: documents and records, the pending list, `make -k` for the checks
  in `make signoff`, and the floorplan check's chain trace (which `make
  signoff` does not run).
- FREEZE: the outline derived from the first route's area, `doc/plan.rst`
  (section RTL freeze and outline).
- CI: `make ci` in a clean clone of commit 0d51342 passed in 954 s (and
  of commit 89977e3 in 1,209 s on 7 CPUs); the commits after it change
  documents only.

The pictures are made by `flow/final_images.tcl` from the final layout of
REBUILD.

## Open items

- The ECO revision (moved sample pins, tighter I/O budgets) has not been
  started.
- Setup at the slow corner is met by 25 ps only, on accumulator lane 0's
  power path, which squares and sums the magnitudes in about 7.5 ns of
  logic and crosses from S1 to S2. The ECO balances the clock branches'
  means, but the path still meets about 0.27 ns of skew from the late and
  early reads of the tree that the two branches do not share
  (`runs/clock_balance_eco.rst`). A pipeline register at the lane's power
  output, an RTL change after the freeze, remains the fix in view.
- The ECO reroutes the whole block, so loads can move by a large share
  between its estimate and the sign-off (one net went from 236 to 387 fF
  on run G's base). Its load rule leaves room of 30% for that.
- The tree stage balances the branches on placement estimates, which read
  the trunk to S2 about 0.6 ns slow; the ECO corrects this on the routed
  parasitics, but the base variant's own clock stays unbalanced.
- `scripts/clock_report.py` reports the registers at ports as a spread from
  their own mean arrival but judges no limit on it. The sign-off judges
  that skew against its limit and passes it.
- The TopMetal1 straps cover about a sixth of the block, and the kit's
  density rules were not checked on the block (`doc/integration.rst`).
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
- `doc/integration.rst`: pins, clocks, budgets, supply and test for the chip.
- `doc/design_review.rst`: the review findings and the test that covers each.
- `doc/checks.rst`: the project's own checks.
- `runs/`: the table of flow runs and a record of each run that decided
  something.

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
with their bad-input tests. It took 954 s on this machine at commit
0d51342.

The full build and sign-off:

    make signoff

It builds the block from RTL to GDS on 8 threads (`make synth place cts
route final`), runs the timing ECO (`make eco-stage`, which first has the
sign-off extract the routed base variant), runs the sign-off on the final
layout with `--record`, and then the project's checks on the final layout
with their bad-input tests. It fails if any step fails; the verdict is the
sign-off's last line. It took about three hours on 8 threads in clean
clones of commits a3124dd and 1415686 (`runs/clean_rebuilds.rst`).

Other targets: `make synth`, `make place`, `make cts`, `make route`,
`make final`, `make eco-stage`, `make signoff-run`, `make checks-final`,
`make power-sources` (regenerates the supply feed points from the final
layout), `make cases` (regenerates `tests/cases` from the model),
`make model-check` and `make bench-quick`.

`build/` holds every result; make it a link to a folder outside the
checkout if you like. No netlist, database, GDS or log is committed.
