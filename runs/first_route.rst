First global and detailed route
===============================

This run took the clock tree of ``runs/clock_tree.rst`` (the SRAM clock
buffers included) through global routing, antenna repair and detailed
routing with ``make route-stage``, on 8 threads. Global routing places the
clock nets on Metal4 and Metal5 (``flow/route_layers.tcl``) and signals on
Metal2 to Metal5, with the layer adjustments of ``flow/fastroute.tcl``.

Global route
------------

Global routing ended without overflow in 31 s, with 3,904,000 um of wire::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  Metal2          339285         93143           27.45%             0 /  0 /  0
  Metal3          610189        149365           24.48%             0 /  0 /  0
  Metal4          820974         73812            8.99%             0 /  0 /  0
  Metal5         1104839        100088            9.06%             0 /  0 /  0
  Total          2875287        416408           14.48%             0 /  0 /  0

The repair on global-route parasitics started from a setup WNS of -0.411 ns
(``u_spectrum_output.phase[0]``) and a hold WNS of -0.492 ns
(``u_fft.u_crossbar.capture_transport[50]``), and ended at +0.013 ns and
+0.030 ns with 3 buffers, 3 resized cells and 36 hold buffers. A fresh
session on ``5_1_grt.odb`` reads:

=========================  ==========  ==========  ==========  ==========
figure (ns)                func slow   func fast   shift slow  shift fast
=========================  ==========  ==========  ==========  ==========
setup WNS                  0.050       3.184       7.703       9.048
setup TNS                  0.0         0.0         0.0         0.0
hold WNS                   0.011       0.008       0.011       0.008
mean ``clk`` arrival       2.442       1.167       2.442       1.167
mean ``ring_clk`` arrival  1.184       0.582       1.184       0.582
=========================  ==========  ==========  ==========  ==========

The stage took 77 minutes, of which the antenna repair took about 70. It
converged slowly over its five rounds, with a long incremental route in
each::

  [INFO GRT-0012] Found 181 antenna violations.
  [INFO GRT-0012] Found 87 antenna violations.
  [INFO GRT-0015] Inserted 292 diodes.
  [INFO GRT-0012] Found 11 antenna violations.
  [INFO GRT-0012] Found 9 antenna violations.
  [INFO GRT-0012] Found 3 antenna violations.
  [INFO GRT-0012] Found 0 antenna violations.

Electrical faults found after the tree
--------------------------------------

The fresh session on ``5_1_grt.odb`` found 4,850 slew, capacitance and
fanout violations. Nearly all are the scan enable, whose 4,652 loads hang
on the port unbuffered::

  scan_en                                 2.51   17.84  -15.33 (VIOLATED)
  clkbuf_0_u_spectrum_output.stream_clk/X      8     32    -24 (VIOLATED)

Case analysis holds ``scan_en`` constant in both modes, so the repair at
placement skipped the net. The root of the spectrum stream's tree drives 32
loads, which the tree builder left wider than its leaves, and two more
clock buffers drive 10. The antenna diodes on the long ``scan_en`` wires
read 4.5 ns of slew too.

The fix is in ``flow/post_cts.tcl`` and ``flow/cts_balance.tcl``. The hook
lifts the case analysis on ``scan_en`` and ``scan_mode`` for one
``repair_design`` at a fanout limit of 8, and the balancing splits every
clock net of more than 8 loads before it measures the branches. A clock tree
stage with the fix, in a work folder of its own, inserted 853 buffers in
four nets and four clock split buffers, and left 5 violations, all slew on
the ``SCE`` pins of clock gates (2.61 to 2.72 ns against 2.51 ns). With a
slew and capacitance margin of 20% on that repair, the stage inserted 892
buffers in 45 nets, and a fresh session found no violation in either mode.

=====================================  =============  =============  =============
figure, fresh session on ``4_cts``     before fix     with fix       with margin
=====================================  =============  =============  =============
electrical violations                  4,673          5              0
hold buffers in the repair             894            872            875
setup WNS, func, slow (ns)             0.475          0.426          0.426
hold WNS, func, slow / fast (ns)       0.033 / 0.013  0.030 / 0.012  0.030 / 0.012
mean ``clk`` arrival, slow (ns)        2.683          2.687          2.687
=====================================  =============  =============  =============

The routed database of this record predates the fix, so its electrical
figures carry the ``scan_en`` fault. Global and detailed routing have not
been run on the fixed tree.

Detailed route
--------------

Detailed routing on ``5_1_grt.odb`` took 729 s and ended with no violation
after six optimization rounds (12,897 after the first pass, then 2,759,
2,386 and down to 0)::

  [INFO DRT-0199]   Number of violations = 0.
  [INFO DRT-0198] Complete detail routing.

The antenna check after it found nets to mend, ``repair_antennas`` inserted
25 diodes, and a second detailed route ended with no violation and a clean
check::

  [INFO GRT-0015] Inserted 25 diodes.
  [INFO ANT-0002] Found 0 net violations.
  [INFO ANT-0001] Found 0 pin violations.

Finished block
--------------

Fill (``sg13g2_fill_1`` to ``fill_8``, no decap) and ``make final-stage``
took 312 s and streamed ``6_final.gds``. The block holds 58,476 cells
besides fill and macros, with 830,828 um2 of standard cell area, and ORFS
reports 54% utilization. A fresh session on ``6_final.odb`` with the flow's
extracted ``6_final.spef`` (read once for both corners) reads:

=========================  ==========  ==========  ==========  ==========
figure (ns)                func slow   func fast   shift slow  shift fast
=========================  ==========  ==========  ==========  ==========
setup WNS                  -0.291      3.560       7.566       9.008
setup TNS                  -1.88       0.0         0.0         0.0
hold WNS                   -0.264      -0.207      -0.264      -0.207
hold TNS                   -0.47       -1.42       -0.47       -1.42
mean ``clk`` arrival       2.448       1.179       2.448       1.179
mean ``ring_clk`` arrival  1.047       0.494       1.047       0.494
=========================  ==========  ==========  ==========  ==========

The setup misses run from ``u_fft.u_control.frame_nonzero`` in S1 to
``u_accumulator.overflow_mask[22]`` in S2. The hold misses start at
``scan_in[0]`` and ``scan_in[3]`` (0 ns minimum input delay into the first
flop of a chain) and at ``u_capture.capture_read_data2[29]``.
``scripts/clock_report.py`` on the same files:

==========================================  ===========  ===========  ===========
figure                                      slow         typ          fast
==========================================  ===========  ===========  ===========
``clk`` insertion (ns)                      0.99 to 3.27 0.69 to 2.30 0.52 to 1.74
``ring_clk`` insertion (ns)                 0.96 to 1.12 0.65 to 0.76 0.47 to 0.56
port registers, ``clk``, func, from mean    0.282        0.180        0.120
port registers, ``clk``, shift, from mean   0.630        0.409        0.286
worst clock-pin slew slack (ns)             0.553        0.447        0.358
==========================================  ===========  ===========  ===========

The latest ``clk`` sink (``u_fft.u_crossbar.capture_transport[111]``) is
0.27 ns over the 3.0 ns limit. In shift mode the registers on the scan
ports spread 0.63 ns from the mean at the slow corner, over the 0.5 ns that
the sign-off allows with macros. The earliest sink at 0.99 ns was not
traced.

Sign-off run
------------

``signoff run signoff/proustite_cpe.toml -j 8 --out build/signoff/full1``
started at 21:21. Every check that reads the final netlist stopped in
Yosys::

  ERROR: Cannot add cell `\clk_balance18538' because a signal with the same name was already created

The same clash left 88 ``clk_balance`` nets without parasitics in the
``parasitics`` check. ``insert_buffer`` numbers the buffer and its new net
from one counter, and the balancing gave both the base name
``clk_balance``, so 96 nets share a name with a cell. Every inserted net
now has a base name of its own (``clk_balance_net`` and so on). The
routed database of this record keeps the clash.

The checks that had ended by 21:29 read:

================  ======  ==========================================================
check             result  figure
================  ======  ==========================================================
lock, design,     pass
bench, coverage,
size, sdc,
constrained,
exceptions
placement, grid,  pass    each fails only on its pending row, which must go
corners, macros
slack             open    setup -0.842 ns (func, slow, ``frame_nonzero`` to
                          ``overflow_mask[22]``, 37 endpoints, -17.45 ns in all);
                          hold -0.037 slow, -0.074 typ, -0.094 fast (``scan_in[0]``
                          to ``bank_data[64]``, 35 endpoints at fast)
clocks            open    clock-pin slew 398 ps at typ against 150 ps
                          (``u_accumulator.u_lane2.power[28]``, 37 of 4,651 pins)
electrical        open    ``scan_en`` slew (4,822 pins), 8 outputs over 300 fF,
                          the 32-load clock root
parasitics        open    88 ``clk_balance`` nets without parasitics
rtl, structure,   open    Yosys stops on the name clash
crossings, equiv,
power, ir
================  ======  ==========================================================

The sign-off's setup figure is 0.55 ns worse than the flow's, since it
extracts at max RC (1.12 times the nominal capacitance).

``scripts/no_topmetal2.py`` on the GDS found 222 shapes on GDS layer 31/0
in the keep-out, one of them exactly the keep-out's box. The platform's
stream settings write placement blockages and obstructions into the GDS,
which is the likely source, but it was not confirmed. Nothing is on
TopMetal2 or TopVia2.

Open
----

Not done in this pass: the clock tree, routing and GDS with the ``scan_en``
repair and the name fix, the protection of the SRAM pins against antenna
damage that the kit's notes ask for, and a full sign-off verdict. The
antenna check sees only what the SRAM LEFs state.
