Incremental reroute in the timing ECO
=====================================

The timing ECO (``make eco-stage``) repairs the routed base variant on
sign-off's own parasitics of it: it balances the clock branches, repairs
loads and slews, then setup and hold, and legalizes only the new and
resized cells. Until this change it then dropped every wire of the block
and routed it again. This record is the run that replaced that full reroute
with an incremental one, on the routed base of the clean rebuild of commit
1415686 (``Clean rebuilds with make signoff``, section ``Commit 1415686``)
and its sign-off parasitics, as the dev variant ``ecoinc3`` on 4 threads
(CPUs 0 to 3).

Cause
-----

Because every net was rerouted, the loads that the repair had read on
sign-off's parasitics no longer held once the block was routed again. The
94 drivers that the load repair upsized saw the wire capacitance of their
nets move by 35.5 fF on average between the base's extraction and the
final one (``u_fft.u_crossbar.capture_transport[105]``
fell from 268.6 to 134.6 fF, ``capture_leg[47]`` rose from 220.8 to
310.8 fF). The stage estimated +0.323 ns of setup at the slow corner, and
sign-off read +0.025 ns on the final layout. The full reroute also cost
958 s of detailed routing and two antenna rounds (712 s), 30.9 minutes in
all on 8 threads.

Change
------

``flow/eco_reroute.tcl`` holds the reroute, so that another ECO on the same
base can use it. ``flow/eco_timing.tcl`` calls it in three places:

* ``reroute_start``, before the clock balance, notes every signal net's
  pins (cell, pin, master, place and orientation) and every cell's place;
* ``reroute_track``, after the rebuffer chains are taken out, drops the
  wires of the nets that have changed so far, routes the block globally
  (7 s in all) and starts the incremental global route;
* ``reroute_finish``, after legalization, drops the wires of every net
  whose pins changed, moved or were swapped, ends the incremental global
  route, repairs antennas on the global routes, routes in detail, repairs
  the antennas that are left with a detailed route each round, places the
  fill and connects the supplies. It prints the rerouted nets and writes
  them to ``eco_rerouted_nets.txt`` in the variant's reports.

The repair itself is unchanged, and so is the ``eco-stage`` target.

Three things stood in the way of the plain sequence (``-start_incremental``
before the edits, ``-end_incremental`` after them):

* The incremental global router joins the routes of the two nets that
  ``remove_buffers`` merges at the removed buffer's pin. It stopped there
  on the clock balance's dropped balance buffers::

    [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

  Both buffer removals (the clock balance and the rebuffer chains) now
  come before the incremental route starts. Their merged nets are changed
  nets like any other.
* In a session that has not routed globally, ``-end_incremental`` routes
  nothing: the changed nets kept their old guides, the 134 new nets got
  none, and detailed routing left them open (``some nets are not routed``).
  Hence the global route in ``reroute_track``.
* That global route keeps the old guides of any net that still has wires.
  With only the later edits' wires dropped, 25 rerouted nets of variant
  ``ecoinc2`` (clock balance nets and merged rebuffer nets) had a pin more
  than half a routing cell outside their guides. The router still
  connected them, but ``reroute_track`` now drops the wires of the nets
  changed before it first.

``repair_antennas`` on the global routes draws wires from those routes on
the nets that have none and leaves them in place. They are dropped again
before detailed routing. If detailed routing stops with DRT-1231 on a net
that the ECO did not touch, the stage drops that net's wires too and runs
it again, at most three times.

Result
------

The stage's own lines::

  eco_timing: after repair, new nets estimated slow: setup WNS 0.323 ns, TNS 0.00 ns, hold WNS 0.255 ns, TNS 0.00 ns
  eco_timing: after repair, new nets estimated fast: setup WNS 3.486 ns, TNS 0.00 ns, hold WNS 0.081 ns, TNS 0.00 ns
  eco_timing: 134 cells added, 94 resized, 300 removed
  eco_timing: 683 nets changed
  eco_reroute: 228 of 60688 cells added, resized or moved (0.38%)
  eco_reroute: dropped the wires of 64 of 73 nets changed before the global route
  eco_reroute: dropped the wires of 485 of 683 changed nets
  eco_reroute: 4 diodes on the global routes
  eco_reroute: detailed routing left 0 violations
  eco_reroute: detailed routing took 497 s
  eco_reroute: 0 rounds of antenna repair left 0 violations
  eco_reroute: 683 nets rerouted:
  eco_timing: done in 10.4 min

The 683 rerouted nets are the 549 changed nets that had wires and the 134
new ones, 1.1% of the 59,979 signal nets that sign-off counts.

The sign-off of the final layout
(``signoff run signoff/proustite_cpe.toml -D variant=ecoinc3 --only
parasitics,slack,clocks,electrical,routing,antenna``), against the sign-off
of the clean rebuild's ECO on the same base:

=================================== ======================== ========================
figure                              full reroute (repair)    incremental (ecoinc3)
=================================== ======================== ========================
setup, func, slow (ns)              +0.025                   +0.251
hold, func, fast (ns)               +0.049                   +0.026
electrical misses, every corner     none                     none
routing and antenna violations      0 and 0                  0 and 0
port-register skew, clk, slow (ns)  0.191                    0.185
clock-pin slew at typ (ps)          104.2                    110.7
nets rerouted                       every net                683
detailed routing (s)                958, 8 threads           497, 4 threads
antenna repair after it (s)         712 (2 rounds)           6 (none needed)
whole ECO (min)                     30.9, 8 threads          10.4, 4 threads
=================================== ======================== ========================

Both worst paths are the same as before. Setup is accumulator lane 0's
power path (``u_accumulator.u_lane0.magnitude_imag[1]`` to ``power[26]``),
hold the path from ``u_fft.u_control.frame_first_out`` to
``u_accumulator.tag_first``. The stage's estimate of setup at the slow
corner (+0.323 ns) is now 0.072 ns above sign-off's, against 0.298 ns with
the full reroute. Its estimate of hold at the fast corner (+0.081 ns) is
further from sign-off's than before: 0.055 ns above it, against 0.032 ns.
Why this path reads 23 ps less than after the full reroute was not
looked into.

The loads that the load repair sized now mostly stay where it read them.
For the 94 upsized drivers, the wire capacitance of the driven net in
sign-off's slow extraction moved from the base's by these amounts (fF):

==================================== ================ ================
driven net                           full reroute     incremental
==================================== ================ ================
mean change, all 94                  -18.9            -13.4
mean size of the change              35.5             19.5
nets that moved by over 30 fF        48               23
nets within 1 fF of the base         0                20
``capture_leg[49]`` (388.4 at base)  304.9            393.1
``capture_leg[47]`` (220.8)          310.8            170.7
``capture_leg[115]`` (333.3)         318.9            202.5
==================================== ================ ================

The nets of an upsized driver are still rerouted, since the new master's
pins differ, and the global router then finds a shorter way for some of
them. No net grew by more than 47.1 fF. The worst pin of sign-off's load
check, an SRAM output in both layouts, read 43.9 fF against 57.6 (limit
64).

The first working run (variant ``ecoinc``, without the early drop of
wires in ``reroute_track``) gave +0.243 ns of setup, +0.027 ns of hold,
no electrical miss, 0 routing and 0 antenna violations, in 16.9 minutes
with one antenna round after detailed routing.

Unchecked
---------

* The handling of DRT-1231 never ran, since no detailed route stopped.
  It reads the pin from the router's own output, whose wording for that
  message was not seen.
* GRT-0703 was seen only with the router's routes read back from the
  guides. Whether buffer removal still stops it after a global route in
  the same session was not tried, since the removals now come first.
* The guide coverage (25 nets of ``ecoinc2`` with a pin outside their
  guides, none of ``ecoinc3``) was counted by a one-off script, which is
  not part of the stage.
* ``ECO_DRY_RUN=1`` was not run again. It now includes the global route
  of ``reroute_track``, which writes nothing.
* Only the items listed above were signed off. DRC, LVS and the rest of
  ``signoff run`` were not run on ``ecoinc3``.

Run K3
------

The stage then ran on the routed base of run K3 (record Shared clock
trunk), whose sign-off read +0.290 ns of setup and +0.041 ns of hold before
any ECO, with 8 SRAM input slews, 2 loads and 3 clock pins over their
limits. The first run (variant k3repair) fixed those and broke the
crossbar gates' enable path::

  fail setup/func/slow_1p08V_125C: -0.29648 ns (at least 0), u_sequencer.frame_start$_DFF_PN0_/Q to u_fft.u_crossbar_gate.u_gate/GATE
  fail capacitance/func/slow_1p08V_125C: 1 pins over; worst fanout20372/X 461 fF (at most 300)

``fanout20372`` is an ``sg13g2_buf_1`` that the stage's generic
``repair_design`` added after the electrical repair. That command sees
only the new nets as violations, since they have no parasitics, and sizes
them on wire-load models (EST-0027). A second round on the first round's
layout and extraction (variant k3r2) did the same again, -0.862 ns. The
generic ``repair_design`` was therefore taken out, and the electrical
repair's slew threshold raised from 1.5 to 2.1 ns: with the incremental
reroute, unchanged nets keep their loads, and 1.5 ns had buffered 55
outputs that were in no danger. The run with both (variant k3b, 23.7 min on
3 threads) passed slack, electrical and clocks:

============ ========= ========= ========== =========
variant      setup     hold      electrical clocks
============ ========= ========= ========== =========
base of K3   +0.290    +0.041    10 over    3 over
k3repair     -0.296    +0.008    11 over    pass
k3r2         -0.862    +0.074    11 over    pass
k3b          +0.307    +0.013    pass       pass
============ ========= ========= ========== =========

The worst holds of k3b, +0.013 and +0.030 ns, end on
``u_accumulator.u_lane0.stage_valid[0]`` and ``read_pending[0]``, whose
clock pins the stage had given a buffer of their own (``clk_sink_eco``).
The stage estimated those buffers' delay low. The tree stage now buffers
such pins itself, so that the repairs after it see them, and the ECO's
hold margin is 0.15 ns (commit 95ff43c); the clean rebuild judges both.
