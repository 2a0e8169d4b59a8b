Clock balance and load repair in the timing ECO
================================================

The first timing ECO (``timing_eco.rst``) left run G's final layout at
-0.441 ns of setup on 7 endpoints of accumulator lane 0, with 16 outputs
over their load limit, 7 SRAM inputs over their slew limit and 3 register
clock pins over 150 ps at the typical corner. This record is the run that
followed: variant ``repair2``, the ECO scripts of commit 1415686 less
their 70% load rule and with a setup margin of 0.1 ns, on run G's routed
base with 7 threads (CPUs 8 to 14), then
``signoff run -D variant=repair2 --only parasitics,slack,clocks,electrical``.

Diagnosis
---------

The failing path launched 0.72 ns after it was captured. On sign-off's
parasitics of run G's base, the launch register sat under lane 0's gate
in S1 at 2.73 ns, the capture register under the gate cloned for S2 west
at 2.01 ns::

  clk_balance19431/X ... clk_balance19606/X  (9 balance buffers)   1.861
  u_accumulator.u_lane_gate.u_gate_s1/GCLK                         2.075
  u_accumulator.u_lane0.magnitude_imag[1]$_DFF_P_/CLK              2.733
  ...
  u_accumulator.u_lane_gate.u_gate_s2_west/GCLK                    1.769
  u_accumulator.u_lane0.power[26]$_DFF_P_/CLK                      2.009
  slack (VIOLATED)                                                -0.441

The tree stage balances every branch of ``clk`` (a clock gate or a register
tap of the trunk) on placement estimates. Read on sign-off's parasitics,
the branch means of run G's base spread from 2.028 ns (the peak search,
no balance buffer) to 2.945 ns (the butterfly, 11 buffers): the estimate
had put the trunk to S2 about 0.6 ns late, so the S1 branches were padded
to meet it. One balance buffer (``sg13g2_buf_2``) is worth 0.118 ns there.

The load misses came from nets that the ECO's full reroute lengthened:
``u_fft.u_crossbar.capture_leg[115]`` drove 301.6 fF before the ECO and
399.5 fF after it. ``repair_design`` had found 19 slew and 36 load
violations on sign-off's parasitics but resized 8 cells and added 1
buffer: it sizes its fixes on wire-load models (EST-0027).

The clock-pin slews came from a buffer of the S2 east register tap that
the tree builder had hung registers on directly:
``u_accumulator.read_pending[2]`` sat 860 um from it.

Fix
---

``flow/eco_clock_balance.tcl``, sourced by ``flow/eco_timing.tcl`` on
sign-off's parasitics before any repair:

* the target is the lowest mean that every register branch reaches by
  dropping its balance buffers (2.028 ns); each branch drops or gains
  buffers to meet it, SRAM-only branches 0.3 ns earlier;
* register clock pins with over 150 ps of slew at the slow corner get a
  buffer of their own beside them.

``flow/eco_electrical.tcl``, before ``repair_design``: outputs with a slew
over 1.5 ns take the next drive or a buffer of drive 8; SRAM inputs over
80% of their slew limit get a buffer beside the pin; SRAM outputs over
their load limit get one too.

The tool's lines::

  eco_clock_balance: 30 branches, 199 chain buffers of 0.118 ns each
  eco_clock_balance: added 0 and dropped 104 balance buffers
  eco_clock_balance: 8 register clock pins got a buffer of their own
  eco_electrical: before: 9 slew and 22 load violations
  eco_electrical: 60 cells upsized, 43 output buffers, 25 SRAM pin buffers
  eco_timing: after repair, new nets estimated slow: setup WNS 0.106 ns, hold WNS 0.198 ns
  eco_timing: after repair, new nets estimated fast: setup WNS 3.559 ns, hold WNS 0.080 ns
  eco_timing: 525 nets changed
  eco_timing: detailed routing took 1072 s           (0 violations)
  eco_timing: 2 rounds of antenna repair left 0 violations
  eco_timing: antenna repair took 839 s
  eco_timing: done in 34.8 min

After balancing, the register branch means read 1.884 to 2.098 ns and the
SRAM-only ones 1.716 to 1.805 ns (estimated for the changed nets).

The first attempt stopped in legalization (DPL-0033): the clock buffers
were made before the script noted each cell's master, so they were locked
with the unchanged cells. The masters are now noted before the balance.
The run's script was edited while it ran, and the interpreter, which reads
the script as it goes, then stopped after its last command on a shifted
line (``invalid command name "timing:"``); the database and SDC had been
written, and the report and GDS steps were run by hand.

Result
------

============================== ================================ ================================
sign-off item                  run G with the first ECO         ``repair2``
============================== ================================ ================================
setup, slow/func               -0.441 ns, 7 endpoints           -0.054 ns, 2 endpoints (TNS -0.064)
hold, worst of all corners     +0.044 ns                        +0.020 ns (fast/func)
clock-pin slew at typ          296.6 ps on 3 pins               109.9 ps, none over 150
mean clock arrival, slow       2.395 ns (port-skew reference)   1.964 ns
port-register skew, slow, clk  0.445 ns                         0.128 ns
load over the limit, slow      16 outputs (worst 399.5 fF)      4 pins (worst 387.2 fF)
slew over the limit, slow      7 SRAM inputs (worst 0.694 ns)   1 cell input (2.558 ns, 2.507)
============================== ================================ ================================

The remaining setup miss is the same lane 0 path. Both branches now have
equal means, and the path still meets 0.27 ns of skew against it: the
launch side is read late and the capture side early, 5% each way on the
1.8 ns of tree below the root that the two branches do not share, and the
S2 west branch sits 0.08 ns early. The remaining loads are
``u_fft.u_crossbar.capture_leg[49]`` (236 fF on the base, 387.2 fF after
the reroute; its slew of 1.494 ns stayed under the 1.5 ns cut) and
``u_fft.u_octant_table2.u_macro/A_DOUT[6]`` (74.4 fF against 64), which
was under the limit before the reroute.

Next
----

For the clean rebuild of commit 1415686: the load rule also takes every
output over 70% of its limit (0.3 pF for each unit of drive) and every
SRAM output over 70% of 64 fF, and the repair's setup margin rises from
0.1 to 0.25 ns. A dry run of that ECO on the same base
(``ECO_DRY_RUN=1``) read::

  eco_electrical: 90 cells upsized, 44 output buffers, 38 SRAM pin buffers
  eco_timing: after repair, new nets estimated slow: setup WNS 0.255 ns, hold WNS 0.198 ns

The bigger margin answers the estimate's gap on this run (+0.106 ns
estimated, -0.054 ns at sign-off). The skew that the late and early reads
leave on the lane 0 path was not addressed.
