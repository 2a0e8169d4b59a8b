Metal density of the final layout
=================================

The block's metal density was measured for the first time on the final
GDS of the clean rebuild of commit 1415686 by ``make signoff`` (the repair
variant's ``6_final.gds``, 80 MB, the layout that the sign-off passed). The
block places filler cells only. The flow's metal fill step was a copy of
the routed database (``USE_FILL`` is unset, and the log of ``6_1_fill``
holds only the ``cp``), so every shape measured is the block's own wiring,
cells, SRAMs and supply grid.

What was run
------------

``scripts/density.py`` was run through the new make target on 2026-12-26 at
09:52, on CPUs 4 to 6 with 3 threads, with ``CHECKS_FINAL_GDS`` set to that
clone's ``build/orfs/results/ihp-sg13g2/proustite_cpe/repair/6_final.gds``
and ``CHECKS_BUILD`` to a folder outside the working copy::

  make check-density CHECKS_FINAL_GDS=... CHECKS_BUILD=... CHECKS_CPUS=4-6 CHECKS_THREADS=3

It took 82 s (Metal1 49 s, Metal2 19 s, the other layers 11 s together) and
2.0 GB of memory at peak. An earlier run of the same script, before its
last edits of names and comments, gave the same figures in 80 s.

The script takes its rules from the kit's KLayout density deck at run time:
the datatypes that the deck counts (drawing and filler, less slits), the
rule keys, and the window step of half the window size. The values come
from the kit's rule files, in the order that the deck reads them. Pin and
label datatypes are not counted, as in the deck. The deck takes the chip
area from a prBoundary drawing shape, which the block's GDS does not have,
so the area is the layout's extent, 3,130 x 2,408 um. The windows are
800 x 800 um at a 400 um step, 6 x 5 of them plus a last column and row on
the north and east edges, 42 in all. Each layer is merged in the cell
hierarchy first and then in 200 um tiles on 3 threads. A flat merge of
Metal1 alone had taken 105 s.

Results
-------

All figures are percent of the die or of a window.

========== ====== ========== ========== ==================== ====================== ========
layer      global min window max window global rule          window rule            status
========== ====== ========== ========== ==================== ====================== ========
Metal1     23.99  10.25      30.39      M1.j 35, M1.k 60     M1Fil.h 25, M1Fil.k 75 fill
Metal2     18.05  3.13       32.17      M2.j 35, M2.k 60     M2Fil.h 25, M2Fil.k 75 fill
Metal3     20.77  3.58       36.20      M3.j 35, M3.k 60     M3Fil.h 25, M3Fil.k 75 fill
Metal4     20.29  2.96       37.90      M4.j 35, M4.k 60     M4Fil.h 25, M4Fil.k 75 fill
Metal5     11.07  6.99       17.17      M5.j 35, M5.k 60     M5Fil.h 25, M5Fil.k 75 fill
TopMetal1  16.87  11.47      18.65      TM1.c 25, TM1.d 70   none                   fill
TopMetal2  0      0          0          TM2.c 25, TM2.d 70   none                   chip's
========== ====== ========== ========== ==================== ====================== ========

No layer is over a maximum anywhere, so the check passed. TopMetal2 holds
no shape of the block, so its 25% is left to the chip's grid and fill.
Every other layer is under its minimum, which the chip's fill must make up::

  density: Metal5 chip fill must add: M5.j needs 23.93% of the die (1,803,586 um2)
  density: Metal5 chip fill must add: M5Fil.h needs 18.01% (115,283 um2) in the sparsest window (2330,1608;3130,2408), 42 of 42 windows below
  density: PASS, no layer over a maximum; chip fill must raise Metal1, Metal2, Metal3, Metal4, Metal5, TopMetal1 to the minimums (82 s)

========== =========================== ========================= ===============
layer      to the global minimum       in the sparsest window    windows below
========== =========================== ========================= ===============
Metal1     11.01 (829,689 um2)         14.75 (94,407 um2)        18 of 42
Metal2     16.95 (1,277,460 um2)       21.87 (139,971 um2)       37 of 42
Metal3     14.23 (1,072,468 um2)       21.42 (137,111 um2)       29 of 42
Metal4     14.71 (1,109,056 um2)       22.04 (141,076 um2)       33 of 42
Metal5     23.93 (1,803,586 um2)       18.01 (115,283 um2)       42 of 42
TopMetal1  8.13 (612,934 um2)          no window rule
========== =========================== ========================= ===============

The sparsest window of every layer is the north-east one, from (2,330,
1,608) to (3,130, 2,408) um, which holds the keep-out. The densest
windows stay at 38% or less, half the 75% maximum. A plain flat merge of
each whole layer gave the same global figures, and the same window
extremes for Metal3 to TopMetal1.

Bad inputs
----------

``make test-density`` writes three small GDS files of the block's outline
with 4 um straps on every metal at a 20 um pitch. The plain one passed.
The one with a solid Metal3 square over the south-west window, and the one
without Metal4, were both rejected::

  density: Metal3 100.00% in window (0,0;800,800), over M3Fil.k (75.00%) in 1 of 42 windows
  density: no shape on Metal4 (50/0, 50/22)

A missing or unreadable GDS, and a deck whose window step, windowed layers,
rule keys or layer derivations the script cannot read, also made it fail
when tried by hand.

Not checked
-----------

The windows are the block's own. In the chip they fall elsewhere, and
the chip's monitor fills the keep-out, so the chip must check density
again after its fill. The kit's density deck itself was not run on this
GDS. The slit rule for metal plates over 35 um (Slt.i) and the Activ and
GatPoly density rules are not part of this check.
