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

Commit 1415686
--------------

With the clock balance and the load repair in the ECO (``clock_balance_eco.rst``),
the gated chain ends and a setup margin of 0.25 ns, on CPUs 7 to 14 (the
flow on 8 threads, the sign-off with ``-j 8``), from 05:45 on 2026-12-26.
CPU 7 was shared with the rebuild of a3124dd until 07:01.

======================================= ===================
step                                    finished
======================================= ===================
synthesis                               05:46
placement with scan stitching           05:53
clock tree                              05:59
routing, fill, base variant's GDS       06:47 (four rounds of antenna repair)
sign-off extraction, timing ECO, GDS    07:30 (ECO 30.9 min)
sign-off run with ``--record``          08:35 (DRC 3,392 s)
======================================= ===================

The ECO's own lines::

  eco_timing: before repair slow: setup WNS -1.161 ns, TNS -7.81 ns, hold WNS 0.030 ns
  eco_clock_balance: 30 branches, 197 chain buffers of 0.118 ns each
  eco_clock_balance: added 0 and dropped 101 balance buffers
  eco_clock_balance: 9 register clock pins got a buffer of their own
  eco_timing: after clock balance slow: setup WNS -0.768 ns, TNS -3.09 ns, hold WNS 0.113 ns
  eco_electrical: before: 13 slew and 26 load violations
  eco_electrical: 94 cells upsized, 51 output buffers, 26 SRAM pin buffers
  eco_timing: after repair, new nets estimated slow: setup WNS 0.323 ns, hold WNS 0.255 ns
  eco_timing: after repair, new nets estimated fast: setup WNS 3.486 ns, hold WNS 0.081 ns
  eco_timing: 134 cells added, 94 resized, 300 removed
  eco_timing: 656 nets changed
  eco_timing: detailed routing took 958 s             (0 violations)
  eco_timing: 2 rounds of antenna repair left 0 violations
  eco_timing: done in 30.9 min

The sign-off's last line::

  SIGNOFF FAIL proustite_cpe (not signed off): 26 passed; failed: slack, electrical;
  not applicable: lock, frozen, rebuilt, levels, faults, record

Both failures are the same item, ``pending/*``: "nothing fails under the
pending row ... remove the row". Every timing and electrical item passed:

=============== ============== ============== ==============
mode and corner setup (ns)     hold (ns)      electrical
=============== ============== ============== ==============
func, slow      +0.025         +0.238         none over
func, typ       +2.668         +0.148         none over
func, fast      +3.561         +0.049         none over
shift, slow     +7.542         +0.238         none over
shift, typ      +8.546         +0.148         none over
shift, fast     +9.070         +0.049         none over
=============== ============== ============== ==============

The worst setup path is still accumulator lane 0's power path. Clock-pin
slew at typ 104.2 ps (at most 150); port-register skew for ``clk``
0.191 ns at slow (at most 0.5); DRC 0 markers; LVS clean; static drop
0.67 mV on ``VDD``; power 46.3 mW. The project's checks on the final
layout: four-state (RTL and final netlist), utilization 51.55%, scan flush
(4,678 flops), clock report (``clk`` 0.862 to 2.250 ns at slow) and
TopMetal2 all passed.

``make signoff`` ended at 08:38 with ``signoff: FAIL, see the steps above``,
from the sign-off step alone: ``checks-final``, ``checks-tests`` (every
bad input rejected) and ``check-power-sources`` passed.

Sign-off of the same layout with the pending rows cleared
---------------------------------------------------------

Commit 33be9a6 clears the two rows. In a clean clone of it, with its
``build`` a link to the rebuild's, ``signoff run signoff/proustite_cpe.toml
-j 7 --record`` ran on CPUs 0 to 6 from 07:48 to 08:43::

  SIGNOFF PASS proustite_cpe: 28 passed; not applicable: lock, frozen, rebuilt,
  levels, faults, record

It wrote the figures of ``runs/signoff.csv`` (setup +0.024629 ns, hold
+0.048987 ns, power 46.348 mW, cell area 852,654 um2). The lock check is
not applicable in a clone; ``signoff run --only lock`` in the working copy
passed (2 of 2 items).

Commit 95ff43c
--------------

With the fitted layer RC, the shared clock trunk, the lane registers held
in their spines and the incremental timing ECO (records Layer RC fitted to
the sign-off extraction, Shared clock trunk, Worst paths at their cause,
Incremental reroute in the timing ECO), in a clean clone beside the
locked limits, with an empty HOME, on CPUs 7 to 14 (the flow on 8
threads, the sign-off with ``-j 8``), from 11:30 to 13:46 on 2026-12-26:

======================================= ===================
step                                    finished
======================================= ===================
synthesis                               11:31
placement with scan stitching           11:37
clock tree                              11:42
routing, fill, base variant's GDS       12:14
sign-off extraction, timing ECO, GDS    12:33 (ECO 12.4 min)
sign-off run with ``--record``          13:37 (DRC 3,569 s)
project checks                          13:46
======================================= ===================

The ECO's own lines::

  eco_timing: before repair slow: setup WNS 0.252 ns, TNS 0.00 ns, hold WNS 0.152 ns
  eco_timing: before repair fast: setup WNS 3.420 ns, TNS 0.00 ns, hold WNS 0.042 ns
  eco_clock_balance: added 1 and dropped 25 balance buffers
  eco_clock_balance: 2 register clock pins got a buffer of their own
  eco_electrical: 69 cells upsized, 18 output buffers, 24 SRAM pin buffers
  eco_timing: after repair, new nets estimated slow: setup WNS 0.252 ns, hold WNS 0.316 ns
  eco_timing: after repair, new nets estimated fast: setup WNS 3.467 ns, hold WNS 0.150 ns
  eco_timing: 515 cells added, 69 resized, 29 removed
  eco_reroute: 584 of 59548 cells added, resized or moved (0.98%)
  eco_reroute: 1282 nets rerouted
  eco_timing: done in 12.4 min

Most of the 515 added cells are hold buffers, from the 530 endpoints under
the hold margin of 0.15 ns. The sign-off's last line::

  SIGNOFF PASS proustite_cpe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

=============== ============== ==============
mode and corner setup (ns)     hold (ns)
=============== ============== ==============
func, slow      +0.255         +0.332
func, typ       +2.495         +0.188
func, fast      +3.450         +0.064
shift, slow     +7.320         +0.332
shift, typ      +8.407         +0.188
shift, fast     +9.027         +0.064
=============== ============== ==============

No electrical miss. Clock-pin slew 71.5 ps at typ, port-register skew for
``clk`` 0.149 ns at slow, DRC 0 markers, LVS clean, static drop 0.40 mV
(0.033%) on ``VDD`` and 0.37 mV on ``VSS``, power 46.6 mW (clock 12.9,
SRAMs 14.7), 60,039 placed cells with 848,522 um2 of cell area. The lock
check passed. The project's checks on the final layout: four-state (RTL
and final netlist), utilization 51.49%, scan flush (4,678 flops), clock
report (``clk`` 1.132 to 2.487 ns at slow), TopMetal2 and metal density
passed, every bad-input test rejected its input, and the supply feed
points matched the layout. ``make signoff`` ended at 13:46 with
``signoff: every step ran, and the verdict is the sign-off run's last line``.

Commit d3e0e45, release 1.0
---------------------------

The first ``make signoff`` that builds both revisions, from 15:47 to 17:45
on 2026-12-26. The base's build and timing ECO ran on 8 threads (CPUs 7
to 14). Then the base revision's chain (sign-off with ``--release -j 8``,
checks and views) ran on CPUs 7 to 14 beside the ECO revision's chain (its
stage, sign-off with ``--release -j 7``, checks and views) on CPUs 0 to 6.

======================================= ===================
step                                    ended
======================================= ===================
placement with scan stitching           15:55
clock tree                              15:59
routing, fill, base variant's GDS       16:25
sign-off extraction, timing ECO, GDS    16:44 (ECO 13.2 min)
base sign-off run, ``--release``        17:06
ECO revision's stage and GDS            17:06 (stage 15.7 min)
ECO revision's sign-off, ``--release``  17:26
checks, views, ECO share, I/O paths     17:45
======================================= ===================

Each stage's database up to routing had the checksum of the clean rebuild
of commit 95ff43c, and the final databases of both revisions were
byte-identical to that rebuild's and to the ECO revision's trial on it.
The global route's database alone had another checksum, with the same
log, and the detailed route that followed had the same one again. The
sign-off's last lines::

  SIGNOFF PASS proustite_cpe: 31 passed; not applicable: frozen, levels, faults
  SIGNOFF PASS proustite_cpe_eco: 32 passed; not applicable: levels, faults

Both runs applied the release bars, and their record checks (20 of 20
items) found every main figure within 2% of ``runs/signoff.csv``. The
committed pin order of each revision equalled the one written from its
final layout (rebuilt). The ECO revision's frozen check counted 170 cells
added and none resized, removed or moved, 0.28% of the base's 60,039
placed cells (``eco_share.py``: PASS).

=============== ============== ============== ============== ==============
mode and corner base setup     base hold      ECO setup      ECO hold
=============== ============== ============== ============== ==============
func, slow      +0.255         +0.332         +0.255         +0.331
func, typ       +2.495         +0.188         +2.059         +0.191
func, fast      +3.450         +0.064         +2.825         +0.067
shift, slow     +7.320         +0.332         +7.320         +0.331
shift, typ      +8.407         +0.188         +8.407         +0.191
shift, fast     +9.027         +0.064         +9.027         +0.067
=============== ============== ============== ============== ==============

The project's checks passed on both final layouts:

=========================== ====================== ======================
check                       base revision          ECO revision
=========================== ====================== ======================
four-state, final netlist   pass                   pass
utilization                 51.49%                 51.53%
scan flush                  4,678 flops, 8 chains  4,678 flops, 8 chains
clock report, slow ``clk``  1.132 to 2.487 ns      1.133 to 2.486 ns
TopMetal2 and keep-out      pass                   pass
density, Metal5             11.06%                 11.07%
floorplan                   (in CI)                north pins in order
views and their SDC check   pass, 1.43 ps at most  pass, 0.67 ps at most
=========================== ====================== ======================

The four-state check on the RTL, the supply feed points and every
bad-input test (the base's checks and views, the floorplan check in the
ECO revision's mode, ``eco_share.py``) passed as well. ``make signoff``
ended with ``signoff: every step ran, and the verdicts are the sign-off
runs' last lines above``. The worst I/O paths of both final layouts are in
``io_paths.rst``, written by this run.

Commit 4c0bfbf
--------------

The candidate for release 1.1, with the planned tree buffers, the gates by
register group and the shared tie cells (``power_recovery.rst``), in a
fresh clone beside the locked limits, with an empty HOME, from 23:41 on
2026-12-26 to 02:14 on 2026-12-27 (2 h 33 min) on the 15 CPUs, with
``--release``. The base's final database equals, byte for byte, that of
run I1, whose ``--record`` runs wrote ``signoff.csv``. Both sign-off runs
passed under the release bars, the record check with them (20 of 20 items
each)::

  SIGNOFF PASS proustite_cpe: 31 passed; not applicable: frozen, levels, faults
  SIGNOFF PASS proustite_cpe_eco: 32 passed; not applicable: levels, faults

========================== ============== ============== ============== ==============
mode, corner               base setup     base hold      ECO setup      ECO hold
========================== ============== ============== ============== ==============
func, slow                 +0.222         +0.343         +0.222         +0.343
func, typ                  +2.537         +0.176         +2.094         +0.176
func, fast                 +3.462         +0.078         +2.843         +0.078
shift, slow                +6.753         +0.343         +6.753         +0.343
shift, typ                 +8.119         +0.176         +8.119         +0.176
shift, fast                +8.813         +0.078         +8.813         +0.078
========================== ============== ============== ============== ==============

Power was 35.59 mW in the base revision and 36.02 mW in the ECO revision,
against goals of 41.9 and 42.3 mW. Two of the project's checks failed, so
``make signoff`` ended with ``signoff: FAIL`` and the commit is not
released:

* The tie check failed on both final layouts: 9 ``sg13g2_tiehi`` and 3
  ``sg13g2_tielo`` loads lay 47 to 51 um from their tie, against 45 um::

    FAIL: every sg13g2_tiehi load lies within 45.0 um of its tie: 9 farther, u_fft.u_crossbar.bank_read_address\[12\]$_DFFE_PP_/RESET_B 50.64 um from tie_share_sg13g2_tiehi_319, ...

  The misses were there at the tree stage already (run I1's ``4_cts.odb``
  had 11), after the reach step. Commit 5a5d237 reaches every load beyond
  35 um and fixes the ties in place; it has not been built through the
  flow.
* The hand-off SDC check failed at the slow corner in both modes of the
  base revision: up to 2.495 ps between the written SDC's port slacks and
  the source's, against 2 ps (``views-check``)::

    views_sdc_check: FAIL, 286 of 358 slacks of func at slow_1p08V_125C differ by more than 2.0 ps

  The written SDC names one reference register for all three corners,
  which gave up to 1.43 ps on release 1.0; the new tree moved the slow
  corner's choice further from it. The fast corner passed (1.52 ps at
  most). The views' bad-input tests, which run after the check, did not
  run for the base revision.

The other checks passed on both final layouts: the four-state check on the
RTL and the final netlists, utilization (51.08% and 51.11%), scan flush
(4,694 flops, 8 chains), the clock report (slow ``clk`` 1.284 to 2.628 ns
and 1.285 to 2.627 ns), TopMetal2 and keep-out, density (Metal5 11.17% and
11.21%), the views' own check, the floorplan check in the ECO revision's
mode with its bad input, and the ECO's share (174 buffers added, 0.30% of
58,473 cells) with its bad inputs. The hand-off SDC check of the ECO
revision failed at the slow corner as the base's did (143 and 150 of 358
slacks over 2 ps). The run wrote the same final databases, byte for byte,
as run I1.

Commit ea5f8d9
--------------

The candidate with the tie step after the ECOs' legalization, the antenna
buffers in the timing ECO and the hand-off SDCs by mode and corner, in a
fresh clone beside the locked limits, with an empty HOME, from 05:37 to
08:28 on 2026-12-27 (2 h 51 min) on the 15 CPUs, with ``--release``. The
record check compared the run's figures with those of run I1 in
``signoff.csv`` and failed on one count, so neither revision was signed
off; the file was then recorded anew from the same final layouts (run
J1's). The base's tree stage, route and final layout equal,
byte for byte, those of run J1 (``power_recovery.rst``)::

  FAIL  record       19 of 20 items passed, 0 s
          fail excepted_endpoints: 1048, recorded as 1044 (within 0.02)
  SIGNOFF FAIL proustite_cpe (not signed off): 30 passed; failed: record; not applicable: frozen, levels, faults
  SIGNOFF FAIL proustite_cpe_eco (not signed off): 31 passed; failed: record; not applicable: levels, faults

========================== ============== ============== ============== ==============
mode, corner               base setup     base hold      ECO setup      ECO hold
========================== ============== ============== ============== ==============
func, slow                 +0.243         +0.319         +0.243         +0.320
func, typ                  +2.521         +0.214         +1.990         +0.214
func, fast                 +3.465         +0.115         +2.779         +0.115
shift, slow                +7.035         +0.319         +7.035         +0.320
shift, typ                 +8.273         +0.214         +8.273         +0.214
shift, fast                +8.906         +0.115         +8.906         +0.115
========================== ============== ============== ============== ==============

Every other item of both sign-off runs passed, DRC with 0 markers of the
590 rules that the release bars run, LVS, antennas, IR drop (0.40 mV on
``VDD``) and the power goals (35.51 and 35.95 mW). Every check of the
project passed on both final layouts, and every bad-input test with it:
the four-state check on the RTL and the final netlists, utilization
(51.10% and 51.13%), scan flush (4,694 flops, 8 chains), the clock report
(slow ``clk`` 1.152 to 2.541 ns and 1.175 to 2.549 ns), TopMetal2 and
keep-out, density (Metal5 11.16% and 11.21%), the tie check (every load
within 34.98 um), the views with their twelve SDC comparisons (0.000 ps),
the floorplan check in the ECO revision's mode and the ECO's share (174
buffers added, 0.30% of 58,720 cells). The sample inputs keep +3.321 ns
in the base revision and +0.564 ns in the ECO revision at slow/func
(``io_paths.rst``).

The run counted four more endpoints under exceptions than run I1, and the
record check holds that count to its recorded value. The run was started
before run J1's figures were recorded; J1's final layouts turned out to
equal this run's. The file now holds J1's figures, and the
record check with them on this run's final layouts passed
(``--only`` with ``record``, after the run).

Commit 97fd0a8, release 1.1
---------------------------

The same flow as commit ea5f8d9, whose later commits changed documents and
run records only, ``runs/signoff.csv`` among them (recorded from run J1).
``make signoff`` ran in a fresh clone beside the locked limits, with an
empty HOME, from 09:27 to 12:26 on 2026-12-27 (2 h 59 min) on the 15 CPUs,
with ``--release``, and exited 0:

======================================= ===================
step                                    finished
======================================= ===================
synthesis                               09:29
placement with scan stitching and ties  09:38
clock tree                              09:44
routing, fill, base variant's GDS       10:47
sign-off extraction, timing ECO, GDS    11:10 (ECO 15.5 min)
ECO revision's stage and GDS            11:34
base sign-off                           11:36 (DRC 1,304 s)
ECO revision's sign-off                 12:01 (DRC 1,598 s)
checks, views, ECO share, I/O paths     12:26
======================================= ===================

::

  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS proustite_cpe: 31 passed; not applicable: frozen, levels, faults
  SIGNOFF PASS proustite_cpe_eco: 32 passed; not applicable: levels, faults

The base, timing-ECO and ECO-revision final databases equal those of run
J1 and of the run of ea5f8d9 byte for byte (md5), and KLayout's
``strmcmp`` found the two final GDS files equal to J1's. Every figure that
the record runs on J1's layouts reported equals this run's, but the
bench's simulation time, and the slack table of the run of ea5f8d9 above
holds for this run too (the ECO revision's slow/func setup is 0.243497 ns,
+0.243 ns rounded; earlier copies of that table read +0.244). Every project check passed on both final layouts, with
every bad-input test: four-state, utilization (51.10% and 51.13%), scan
flush (4,694 flops), the clock report (slow ``clk`` 1.152 to 2.541 ns and
1.175 to 2.549 ns, ``ring_clk`` 0.356 to 1.226 ns), TopMetal2 and
keep-out, density, ties (every load within 34.98 um), the supply feed
points, the views with their twelve SDC comparisons (0.000 ps), the
floorplan check in the ECO revision's mode and the ECO's share (174
buffers, 0.30% of 58,720 cells). ``runs/io_paths.rst`` changed only in
its commit line. After the run, ``signoff run ... --record`` with the
recorded checks (``--only``) on this run's own final layouts wrote
``runs/signoff.csv`` again, byte for byte the committed file.

The release bars run 590 DRC rules. The kit's extra rules ran afterwards,
without the release bars, on run J1's final layouts
(``signoff run signoff/proustite_cpe.toml -j 4 --only drc`` and the same
with ``signoff/proustite_cpe_eco.toml`` and ``-j 3``, side by side with
this run's base build): 862 rules, 0 markers, in 3,399 s and 4,211 s.

Commit b7f5c61, release 1.2
---------------------------

The RTL with the two repairs (octant table words read as two's
complement, and each crossing's held data loaded one edge before its
request toggles) and the flow of release 1.1 unchanged. ``make signoff``
ran in a fresh clone beside the locked limits, with an empty HOME, from
20:37 on 2026-12-27 to 00:31 on 2026-12-28 (3 h 54 min) on the 15 CPUs,
with ``--release``, and exited 0. Bench and model simulations for the new
tests shared CPUs 0 to 6 during the build's first hour.

======================================= ===================
step                                    finished
======================================= ===================
synthesis, floorplan, placement         20:53
clock tree                              20:59
routing, fill, base variant's GDS       22:04
sign-off extraction, timing ECO, GDS    22:36
ECO revision's stage and GDS            23:13
base sign-off                           23:13 (DRC 2,217 s)
ECO revision's sign-off                 about 23:55
checks, views, ECO share, I/O paths     00:31
======================================= ===================

::

  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS proustite_cpe: 31 passed; not applicable: frozen, levels, faults
  SIGNOFF PASS proustite_cpe_eco: 32 passed; not applicable: levels, faults

========================== ============== ============== ============== ==============
mode, corner               base setup     base hold      ECO setup      ECO hold
========================== ============== ============== ============== ==============
func, slow                 +0.253         +0.284         +0.253         +0.286
func, typ                  +2.541         +0.224         +2.052         +0.224
func, fast                 +3.481         +0.104         +2.836         +0.106
shift, slow                +7.455         +0.284         +7.455         +0.286
shift, typ                 +8.510         +0.224         +8.510         +0.225
shift, fast                +9.086         +0.104         +9.086         +0.106
========================== ============== ============== ============== ==============

The record check compared each run with the figures of release 1.1 in
``signoff.csv`` and found every one within 2% (setup 0.253 against 0.243
ns, power 35.68 against 35.51 mW and 36.12 against 35.95 mW). Global
routing had no overflow, detailed routing ended with 0 violations, and the
timing ECO added 453 cells, resized 111 and removed 19, with 25 loads
given a tie of their own and no antenna net to buffer. The ECO revision's
stage put 175 buffers on the sample nets (0.30% of 58,691 cells).

Every project check passed on both final layouts, with every bad-input
test: four-state on the RTL and both final netlists, utilization (51.13%
and 51.17%), scan flush (4,698 flops, 8 chains), the clock report (slow
``clk`` 1.244 to 2.644 ns and ``ring_clk`` 0.393 to 1.316 ns in both),
TopMetal2 and keep-out, density (Metal5 11.22% and 11.25%), ties (1,484,
every load within 34.96 um), the supply feed points, the views with their
twelve SDC comparisons (0.000 ps), the floorplan check in the ECO
revision's mode and the ECO's share. ``runs/io_paths.rst`` was written
again from these layouts. The kit's extra DRC rules
(``signoff run CONFIG --only drc`` without the release bars) were started
on both layouts after RESIGN and stopped unfinished after an hour, with
three of six extra-rule decks still running; run RECORD below gave
them a result on the same layouts.

At commit f7d2c4c, whose later commits change documents and run records
only, the sign-off of both revisions ran again with ``--release`` on this
run's layouts, from 00:34 to 01:12 on 2026-12-28, so that its bench,
coverage, mutant and netlist runs include the signed-table case in
``tones`` and the configuration starts in ``resets``::

  PASS  bench        16 of 16 items passed, 367 s
  PASS  gatesim      24 of 24 items passed, 1312 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS proustite_cpe: 31 passed; not applicable: frozen, levels, faults
  PASS  gatesim      24 of 24 items passed, 1506 s
  SIGNOFF PASS proustite_cpe_eco: 32 passed; not applicable: levels, faults

``runs/signoff.csv`` was not recorded again, because the sign-off refuses
``--record`` in a run with the release bars, and holds release 1.1's
figures, which both runs matched within 2%.

Run RECORD: recorded figures and the kit's extra DRC rules
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At commit e165803 (the RTL, tests and flow of f7d2c4c; later commits
change documents and run records only), in two fresh clones beside the
locked limits, each with its ``build`` a link to CLEAN's build and an
empty HOME, the sign-off ran every check without the release bars and
with ``--record`` on CLEAN's final layouts: ``signoff run
signoff/proustite_cpe.toml -j 8 --record`` on CPUs 7 to 14 and
``signoff run signoff/proustite_cpe_eco.toml -j 7 --record`` on CPUs 0 to
6, from 03:18 to 05:03 on 2026-12-28. Each clone wrote its own
revision's rows, and ``runs/signoff.csv`` holds the base rows of the
first and the ECO revision's rows of the second::

  PASS  drc          3 of 3 items passed, 6092 s
  SIGNOFF PASS proustite_cpe: 30 passed; not applicable: frozen, levels, faults, record
  PASS  drc          3 of 3 items passed, 6256 s
  SIGNOFF PASS proustite_cpe_eco: 31 passed; not applicable: levels, faults, record

The DRC check ran 862 KLayout rules on each GDS, the extra ones included,
with 0 markers, and found 0 shapes missing from the GDS and 0 cells that
differ from the database. Every other check passed as in CLEAN and
RESIGN, the bench (16 of 16 items), gatesim (24 of 24) and mutants (one
survivor, the inverted ``HORNER`` match in the peak search) included. The
figures now recorded are release 1.2's: setup +0.253142 and +0.252934 ns,
hold +0.104348 and +0.106426 ns, power 35.6826 and 36.1152 mW, cell area
822,292 and 824,875 um2, 21,657 timed endpoints.
