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

The block is **not signed off**. The RTL is frozen at commit f69b8ad, and
the outline of 3,130 x 2,408 um is derived from the routed area
(`doc/plan.rst`, section RTL freeze and outline). The flow runs from RTL to
GDS: synthesis, placement with scan stitching, the clock tree of the plan,
routing, and a timing ECO on the routed database that repairs with the
sign-off's own parasitics. The sign-off run on the final layout (with
`--record`) ended in SIGNOFF FAIL: 26 checks passed, slack, clocks and
electrical were open on their pending rows, and record failed only because
its pending row still stood although the run had just written
`runs/signoff.csv`. That row is now removed. Every miss is listed in
`signoff/pending` with its figure.
The ECO revision (moved sample pins, tighter budgets) has not been started.

The block is one flat level with no hardened partition, so flat timing
across a hierarchy does not apply: the sign-off already times the whole
block flat.

| target | specification | measured | run |
|---|---|---|---|
| clock | 10 ns, slow corner, 5% OCV, 0.3 ns setup uncertainty | WNS -0.441 ns at slow/func, 7 endpoints, TNS -1.563 ns (accumulator lane 0's power path); shift mode met | FINAL |
| hold | 50 ps uncertainty, every corner and mode | met, worst slack +0.044 ns | FINAL |
| insertion delay | at most 3.0 ns at the slow corner | `clk` 0.82 to 2.94 ns, `ring_clk` 0.99 to 1.27 ns | FINAL |
| clock-pin slew | 150 ps at the typical corner | 296.6 ps on 3 of 4,678 register clock pins; every tree pin within Liberty's limits at all corners | FINAL |
| electrical | Liberty and SDC limits | 7 SRAM input pins over 0.595 ns (worst 0.694 ns), 16 outputs over 300 fF (worst 399.5 fF), slow corner | FINAL |
| frame period | at most 6 x (4,096/P + 13) = 6,222 cycles | 6,199 cycles at P = 4 | FINAL |
| size | about 32,000 cells | 44,921 cells without buffers, 4,678 flops, 21 clock gates; 60,679 placed cells | SYNTH, FINAL |
| utilization | 52% of the core less the keep-out | 51.53% | FINAL |
| outline | 1.3:1 wide, fixed at the RTL freeze | 3,130 x 2,408 um (1.300 to 1) | FREEZE |
| power | at the workload's activity | 46.6 mW, of which SRAMs 14.8 mW and clock 13.0 mW | FINAL |
| static IR drop | 2% per rail | 0.52 mV (0.04%), fed at 790 `VDD` and 792 `VSS` points of an assumed TopMetal2 grid | FINAL |
| testbench | passes on RTL, under 40 s | 12 of 12 runs; passes on the synthesized and final netlists too (gatesim) | FINAL |
| coverage | 90% of lines and branches | 99.8% of lines, 99.0% of branches | FINAL |
| mutants | 85% of 30, 70% of 20 in control | 96.7% and 95%; the two survivors are listed below | FINAL |
| equivalence, crossings | clean | final netlist equal to the synthesized one and to the RTL; crossings pass | FINAL |
| routing, antennas | clean | no overflow, 0 router violations, 0 antenna violations | FINAL |
| DRC, LVS | clean | DRC 0 markers, LVS clean | FINAL |
| scan | 8 chains, flushed on the final netlist | 8 chains, 4,678 flops flushed | FINAL |

The runs named in the table:

- SYNTH: `make synth` on the RTL of the freeze (commit f69b8ad).
- FREEZE: the outline derived from the first route's area, `doc/plan.rst`
  (section RTL freeze and outline).
- FINAL: run G, `make floorplan place cts route final` on 8 threads with the
  scripts of commit ce39358 (reusing the synthesis of the same RTL), then
  `make eco-stage` and `make signoff-run` with those of commit 0a37c05, and
  `make checks-final` on the final layout (`runs/freeze_routes.rst`,
  `runs/timing_eco.rst`). The timing ECO reroutes the block, so the final
  layout's figures differ from the base variant's.
- CI: `make ci` in a clean clone of commit 0a37c05 passed in 981 s; the
  commits after it change documents, records and the pending list.

## Open items

Every miss, with its figure, is in `signoff/pending`.

- Setup misses by 0.441 ns at the slow corner on 7 endpoints of
  accumulator lane 0's power path, which squares and sums the magnitudes
  in about 7.5 ns of logic and crosses from S1 to S2 on long wires. The
  timing ECO took the base variant from -1.266 ns to this figure. A
  pipeline register at the lane's power output, before the riser, is the
  fix in view; it is an RTL change after the freeze, with this report as
  its reason.
- Electrical: 7 SRAM input pins exceed the macros' 0.595 ns slew limit at
  the slow corner (worst 0.694 ns), and 16 crossbar outputs exceed 300 fF
  (worst 399.5 fF), all on wires that cross the rows.
- The sign-off's clock-pin slew limit of 150 ps at the typical corner is
  missed on 3 of 4,678 pins (296.6 ps).
- The project's four-state check fails on the final netlist only:
  `scan_out` is unknown in and after reset, since each chain ends on a flop
  without reset. It passes on the RTL, where `scan_out` is tied low.
- `scripts/clock_report.py` reports the registers at ports as a spread from
  their own mean arrival (0.745 ns in shift mode at the slow corner) but
  judges no limit on it. The sign-off judges that skew against 0.5 ns and
  passes it.
- The TopMetal1 straps cover about a sixth of the block, and the kit's
  density rules were not checked on the block (`doc/integration.rst`).
- `make signoff` has not yet been run end to end from a clean checkout.
- Only P = 4 is built, and the cell count is above the estimate
  (`doc/plan.rst`, section Size).
- Two mutants of the draw survive because they change no port output: the
  x^4 nonlinearity's negative saturation of the imaginary part, which 12-bit
  inputs never reach, and an inverted state match in the peak search that
  only clears a register before it is next written. The sequencer's flag
  for a start that reaches `clk` during a run is not reachable from the
  ports, since the ring node refuses such a start itself; its two lines
  are the uncovered ones.
- The ECO revision (moved sample pins, tighter I/O budgets) has not been
  started.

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
with their bad-input tests. It took 981 s on this machine at commit
0a37c05.

The full build and sign-off:

    make signoff

It builds the block from RTL to GDS on 8 threads (`make synth place cts
route final`), runs the timing ECO (`make eco-stage`, which first has the
sign-off extract the routed base variant), runs the sign-off on the final
layout with `--record`, and then the project's checks on the final layout
with their bad-input tests. It fails if any step fails; the verdict is the
sign-off's last line. Expect about three hours. `make signoff` has not yet
been run as one command from a clean checkout: the final layout named in
the table was built by its steps in turn, as listed under the runs above.

Other targets: `make synth`, `make place`, `make cts`, `make route`,
`make final`, `make eco-stage`, `make signoff-run`, `make checks-final`,
`make power-sources` (regenerates the supply feed points from the final
layout), `make cases` (regenerates `tests/cases` from the model),
`make model-check` and `make bench-quick`.

`build/` holds every result; make it a link to a folder outside the
checkout if you like. No netlist, database, GDS or log is committed.
