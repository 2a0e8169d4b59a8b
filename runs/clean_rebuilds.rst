Clean rebuilds with make signoff
================================

``make signoff`` was run as one command in fresh clones of the repository,
with an empty HOME and only PATH, FLOW_HOME, PDK_ROOT, PYTHON_EXE and LANG
set, so that nothing came from an earlier build.

Commit a3124dd
--------------

The last commit of the first full pass, on CPUs 0 to 7 (the flow on 8
threads, the sign-off with ``-j 8``), from 04:11 to 07:01 on 2026-12-26:

======================================= ===================
step                                    finished
======================================= ===================
synthesis                               04:11
placement with scan stitching           04:20
clock tree                              04:27
routing, fill, base variant's GDS       05:02
sign-off extraction, timing ECO, GDS    05:48 (ECO 34.9 min)
sign-off run with ``--record``          06:52 (DRC 3,803 s)
project checks                          07:01
======================================= ===================

The ECO's own lines (the first ECO, without the clock balance)::

  eco_timing: before repair slow: setup WNS -1.172 ns, TNS -5.28 ns, hold WNS 0.005 ns
  eco_timing: after repair, new nets estimated slow: setup WNS -0.095 ns, hold WNS 0.182 ns
  eco_timing: 3 rounds of antenna repair left 0 violations
  eco_timing: done in 34.9 min

The sign-off's last line::

  SIGNOFF OPEN proustite_cpe (not signed off): 25 passed; open: slack, clocks, electrical;
  not applicable: lock, frozen, rebuilt, levels, faults, record

Every item outside slack, clocks and electrical passed, DRC (0 markers)
and LVS included. The open items, each under its pending row:

* setup -0.600 ns at slow/func on 11 endpoints, from
  ``u_accumulator.u_lane0.magnitude_imag[1]`` to ``power[26]``; hold met
  (worst +0.065 ns, fast/func);
* clock-pin slew 279.0 ps at typ on 3 pins
  (``u_accumulator.read_pending[2]``);
* 7 slews over the limit (worst 2.647 ns against 2.507) and 20 loads over
  300 fF (worst ``u_accumulator.u_lane2.power[27]``, 413.5 fF) at slow.

Utilization read 51.53% and power 46.6 mW, as on run G's final layout;
the timing figures differ from it, since run G's ECO had started from a
base built partly by earlier commits. The project's checks: utilization,
scan flush (4,678 flops), clock report (insertion 0.821 to 2.943 ns for
``clk`` at slow) and TopMetal2 passed; the four-state check failed on the
final netlist (``scan_out`` unknown in and after reset), and ``make``
stopped there, so the bad-input tests and the supply feed check did not
run. ``make signoff`` ended with ``signoff: FAIL, see the steps above``.

Two changes followed from it: each chain's end is gated with ``scan_en``
(commit 38fff0b), and ``make signoff`` runs its checks with ``make -k``
(commit c8a117d).
