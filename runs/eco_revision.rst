ECO revision stage
==================

The ECO revision ``proustite_cpe_eco`` is built by ``flow/eco_revision.tcl``
on the base revision's final layout (variant ``repair``). The stage moves
the 25 sample pins north with ``flow/eco_pins.tcl``, buffers each sample
net down the strip and along S2 to its pin register, repairs the sample
and spectrum paths on sign-off's parasitics, and reroutes only the nets
that changed. It writes the variant ``eco``.

The start of this run was the final layout of the clean rebuild of commit
1415686, copied into the main build, with sign-off's SPEFs of that layout
from the same rebuild's sign-off run. The final base revision will be
rebuilt, so every figure here is a trial.

Runs
----

The stage ran twice, the first time on 3 threads (CPUs 4 to 6), the second
on 4 threads (CPUs 0 to 3)::

  make eco-revision-stage ECO_REVISION_THREADS=4 ECO_REVISION_CPUS=0-3 \
    ECO_REVISION_PARASITICS_OUT=<clean rebuild>/build/signoff/pass-run
  signoff run signoff/proustite_cpe_eco.toml -j 4 \
    --only frozen,equiv,parasitics,slack,clocks,electrical,routing,antenna \
    --out build/signoff/eco-dev-partial
  make check-floorplan-eco ECO_FLOORPLAN_ODB=<results>/eco/6_final.odb
  python3 scripts/eco_share.py --report build/signoff/eco-dev-partial/report.json \
    --base-report <clean rebuild>/build/signoff/pass-run/report.json
  signoff run signoff/proustite_cpe_eco.toml -j 4 --out build/signoff/eco-dev

Each sample net got a chain of ``sg13g2_buf_4`` at most 500 um apart, the
first beside the pin: 7 buffers on the 3.2 mm nets of ``smp_i`` and
``smp_q``, and 5 on ``smp_valid``, whose loads sit about 940 um further
east. The spectrum paths met the tighter budget as they were, and the
repair left them alone. ``repair_design`` runs on the sample nets only,
since on an unchanged net it stops with RSZ-0074.

The stage's own lines, second run::

  eco_revision: start, pins west slow: sample setup 2.801, sample hold 0.611, spectrum setup 3.274, spectrum hold 0.596 ns; block setup 0.025, hold 0.238 ns
  eco_revision: start, pins west fast: sample setup 3.664, sample hold 0.196, spectrum setup 4.095, spectrum hold 0.234 ns; block setup 3.561, hold 0.049 ns
  eco_revision: 173 buffers on the sample nets
  eco_revision: after repair, new nets estimated slow: sample setup 0.671, sample hold 1.536, spectrum setup 3.274, spectrum hold 0.596 ns; block setup 0.115, hold 0.238 ns
  eco_revision: after repair, new nets estimated fast: sample setup 2.865, sample hold 0.559, spectrum setup 4.095, spectrum hold 0.234 ns; block setup 2.865, hold 0.049 ns
  eco_revision: 208 nets changed
  eco_reroute: detailed routing took 726 s
  eco_reroute: 1 rounds of antenna repair left 0 violations
  eco_revision: 179 cells added, 1 resized, 0 removed, 0 moved, 208 nets rerouted
  eco_revision: done in 22.3 min

The 179 added cells are the 173 chain buffers and 6 antenna diodes. The
finish and GDS steps took another 4.5 minutes.

First trial
-----------

The first run had no block-wide sizing. Sign-off (``--only``, as above)
passed every check but slack::

  fail setup/func/slow_1p08V_125C: -0.021068 ns (at least 0),
    u_accumulator.u_lane0.magnitude_imag[1]$_DFF_P_/Q to u_accumulator.u_lane0.power[26]$_DFF_P_/D

This is the base revision's worst path, which had 0.025 ns. No cell on it
had changed, but the net driven by ``_124231_/X`` read 50.2 fF against
37.8 fF at the start. Against the start's extraction, over 650 nets whose
pins had not changed read 0.5 fF or more apart, and the five that grew
most all reach into S2 between y 1,640 and 1,794 um, the band where the
sample chains run west. The detailed router had moved these neighbours to
make room for the new wires.

The second run sizes the block's worst paths before the reroute, with a
setup margin of 0.1 ns on sign-off's parasitics and with the clock tree,
flops and SRAMs held. It resized ``rebuffer20602`` from ``sg13g2_buf_1``
to ``sg13g2_buf_2`` and swapped the pins of 4 gates, which took the
estimate from 0.025 to 0.115 ns. Sign-off then read 0.054 ns.

Results
-------

Worst slack in ns, functional mode. The start column is the stage's timing
of the start with the pins still west and the ECO revision's budgets, on
sign-off's parasitics. The ECO column is sign-off's on the final layout
(``build/signoff/eco-dev``; the ``--only`` run read the same).

=============================== ========= ========== ===========
path                            corner    start      ECO
=============================== ========= ========== ===========
sample input, setup             slow      2.801      0.752
sample input, hold              slow      0.611      1.491
sample input, setup             fast      3.664      2.900
sample input, hold              fast      0.196      0.549
spectrum output, setup          slow      3.274      3.278
spectrum output, hold           slow      0.596      0.593
spectrum output, setup          fast      4.095      4.097
spectrum output, hold           fast      0.234      0.233
block, setup                    slow      0.025      0.054
block, hold                     fast      0.049      0.049
=============================== ========= ========== ===========

The stage estimated the worst sample path at 0.671 ns, 0.08 ns below
sign-off. Shift mode reads the same hold figures and 30 ns more of setup.

The frozen check counted 173 cells added, 1 resized and 1 moved, 175
changes or 0.29% of the base's 60,738 placed cells (``eco_share.py``:
PASS). The resized buffer was legalized one row up and flipped, and
stands under ``except`` in ``[frozen]`` with that cause. The stage rerouted
208 nets: the 25 sample nets, the 173 new ones and the 10 nets of the
resized and swapped cells. The frozen check counts 303 nets rerouted,
because the detailed router also moved 95 neighbours. The floorplan check
in the ECO revision's mode passed on the final layout.

Open points
-----------

The full sign-off run (``build/signoff/eco-dev``) had passed 25 checks,
frozen, equiv, slack, electrical, routing, antenna and LVS among them, when
its session ended with DRC, gatesim, mutants and rtl still running, so the
run has no verdict. ``make checks-final`` was not run on the
variant ``eco``, and the bad-input tests of the floorplan check and of
``eco_share.py`` were not repeated. The stage times only the slow and fast
corners, and the typical corner rests on sign-off.

After this run, the stage's count of moved cells was changed to count a
resized cell that the legalizer moves as the frozen check does (here 1
moved, not 0), and comments were added. That version has not been run.

The router's moves of unchanged neighbours are the open risk of this stage:
0.1 ns of block margin left 0.054 ns after the reroute, and a start with
less slack on the paths through S2 may need more.

Trial on the base of commit 95ff43c
-----------------------------------

The stage of commit 00418bb then ran on the final layout of the clean
rebuild of commit 95ff43c, the signed-off base, with that rebuild's
sign-off parasitics, on 7 threads (CPUs 0 to 6), in 14.1 min::

  make eco-revision-stage ECO_REVISION_THREADS=7 ECO_REVISION_CPUS=0-6 \
    ECO_REVISION_PARASITICS_OUT=<rebuild>/build/signoff/proustite_cpe
  signoff run signoff/proustite_cpe_eco.toml -j 12 \
    --only frozen,equiv,parasitics,slack,clocks,electrical,routing,antenna --out build/signoff/eco-rb

The stage's own lines::

  eco_revision: start, pins west slow: sample setup 2.82, sample hold 0.521, spectrum setup 3.75, spectrum hold 0.504 ns; block setup 0.255, hold 0.332 ns
  eco_revision: after repair, new nets estimated slow: sample setup 0.67, sample hold 0.572, spectrum setup 3.75, spectrum hold 0.504 ns; block setup 0.255, hold 0.332 ns
  eco_revision: 170 cells added, 0 resized, 0 removed, 0 moved after legalization
  eco_reroute: 170 of 60054 cells added, resized or moved (0.28%)

The block-wide sizing found nothing to do on this base. Sign-off passed
equiv, parasitics, slack, clocks, electrical, routing and antennas: setup
+0.255 ns at slow/func and hold +0.067 ns at fast in both modes, as on the
base, so the worst paths are the base's and the sample paths are not among
them. The frozen check counted 170 cells added and none resized, removed
or moved (0.28% of 60,039, ``eco_share.py``: PASS) and 278 nets rerouted,
and failed on one item only: ``rebuffer20602``, the except entry of the
first trial, names a cell that this run did not change. The list is empty
since. DRC, LVS and the rest of the sign-off, the project's checks on the
variant and the floorplan check in the revision's mode were not run on
this trial.

Full sign-off of the trial
--------------------------

The whole sign-off then ran on that trial's layout with the release bars
(``signoff run signoff/proustite_cpe_eco.toml --release -j 8``, 20 min).
Every check passed but one: the record check, since ``runs/signoff.csv``
had no row of ``proustite_cpe_eco`` yet::

  PASS  frozen       4 of 4 items passed, 276 s
  PASS  drc          3 of 3 items passed, 1096 s
  PASS  lvs          12 of 12 items passed, 1165 s
  ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for proustite_cpe_eco: run once with --record, and commit it
  SIGNOFF FAIL proustite_cpe_eco (not signed off): 31 passed; failed: record; not applicable: levels, faults

The frozen check passed with an empty ``except`` list, and counted 170
cells added and none resized, removed or moved, with 278 nets rerouted.
DRC had 0 markers and LVS compared 310,271 instances and 178 ports
clean. The committed pin order of the revision equalled the one written
from the layout (rebuilt). The release bars leave out the kit's extra DRC
rules for a design of over 10,000 cells. The revision's row of
``runs/signoff.csv`` comes from a run with ``--record`` on the same layout.

The ECO stage of commit 995d240, whose reading, counting, legalization and
writing moved into ``flow/eco_session.tcl``, wrote a database and SDC
byte-identical to this trial's from the same start on 7 threads. The base
ECO of that commit did the same against the rebuild's own on 8 threads.

Sign-off without the release bars
---------------------------------

The release bars leave out the kit's extra DRC rules for a design of over
10,000 cells. The ECO revision's final layout, which release 1.0 wrote byte
for byte as the trial's, was therefore signed off once more without them
(``signoff run signoff/proustite_cpe_eco.toml -j 8``, 48 min). DRC ran 862
rules in 2,975 s, the extra ones included, with 0 markers::

  SIGNOFF PASS proustite_cpe_eco: 32 passed; not applicable: levels, faults

The base revision's layout passed the same rules in the clean rebuild of
commit 95ff43c (``clean_rebuilds.rst``).
