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

The picture is the block after detailed routing: the fifteen SRAMs in four
rows around two logic spines, the two risers, and the north-east keep-out.

## Status

The block is **not signed off**. The RTL, its specification, the reference
model and the testbench are complete. The flow runs through the clock tree
of the plan, routing and GDS, and a first sign-off run on the routed
database found the misses listed below. The ECO revision has not been
started.

| target | specification | measured | run |
|---|---|---|---|
| clock | 10 ns, slow corner, 5% OCV, 0.3 ns setup uncertainty | WNS -0.84 ns, 37 endpoints, on sign-off's extraction of the first route; +0.80 ns after placement | ROUTE |
| hold | 50 ps, slow and fast | -0.094 ns at the fast corner, 35 endpoints at chain inputs | ROUTE |
| insertion delay | at most 3.0 ns | 0.99 to 3.27 ns at the slow corner, mean 2.45 ns | ROUTE |
| frame period | at most 6 x (4,096/P + 13) = 6,222 cycles | 6,199 cycles at P = 4 | BENCH |
| size | about 32,000 cells | 45,083 cells without buffers, 4,651 flops | SYNTH |
| utilization | 52% of the core less the keep-out | 53.86% at global placement | PLACE |
| outline | 1.3:1 wide | 3,020 x 2,325 um, provisional until RTL freeze | PLACE |
| static IR drop | 2% per rail | estimated 10.0 mV (0.8%) on VDD at 206 mW on assumed feed points; 5.4 mV with the planned grid | PDN |
| testbench | passes on RTL, under 40 s | 12 of 12 runs, 8.6 s of simulation | BENCH |
| coverage | 90% of lines and branches | 99.8% of lines, 99.0% of branches | BENCH |
| mutants | 85% of 30, 70% of 20 in control | 96.7% and 95%; the two survivors are listed below | BENCH |
| routing, antennas | clean | no overflow, 0 router violations, 0 antenna violations | ROUTE |
| DRC, LVS | clean | not judged yet | open |

The runs named in the table:

- SYNTH: `make synth` on the RTL of this commit's parent line (45,083 cells
  on the RTL of 18:04, `runs/synthesis.rst`).
- PLACE: `make place`, `runs/first_placement.rst`.
- PDN: OpenROAD's static analysis on the placed database, `runs/power_grid_plan.rst`.
- ROUTE: `make route final` on the RTL of 18:04 and sign-off on its database, `runs/first_route.rst`; the script fixes that it called for are committed and not yet rerun.
- BENCH: the function checks of `make ci` (`signoff run signoff/proustite_cpe.toml --only lock,design,bench,coverage,mutants`) on commit 64f6f3b.

The open items, each with its figure, are in `signoff/pending`. The main
ones:

- The first route misses setup by 0.84 ns and hold by 0.094 ns, its
  latest clk sink is 0.27 ns over 3.0 ns, and its final netlist could not
  be read by the logic checks because balance buffers shared their nets'
  names; `scan_en` was left unbuffered. The scripts are fixed for the
  last two, and the tree-to-GDS run is to be repeated.
- The power grid runs Metal5 only over the SRAMs, not across the whole core
  as planned, because the grid generator cannot stack its Metal1 to
  TopMetal1 vias beside Metal5 straps that run parallel to the rails
  (PDN-0179); `runs/power_grid.rst`. The planned grid, which cures that,
  is in `flow/pdn_plan.tcl` and is not yet the flow's.
- The utilization is 1.9 points over 52%; the outline is derived again at
  the RTL freeze.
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
project's sign-off), OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP SG13G2
kit in `$PDK_ROOT`, Yosys with `read_slang`, Verilator, Icarus Verilog,
OpenROAD and KLayout, and Python 3.11 with pytest.

The test command, which CI runs on every landing:

    make ci

It runs the function checks of the sign-off command (design, bench,
coverage, mutants), the reference model's checks, the flow through global
placement with its constraint and floorplan checks, the early sign-off run
on the placed database, and the project's four-state and scan-flush checks
with their bad-input tests. Other targets: `make synth`, `make place`,
`make cases` (regenerates `tests/cases` from the model), `make model-check`,
`make bench-quick`.

`build/` holds every result; make it a link to a folder outside the
checkout if you like. No netlist, database, GDS or log is committed.
