Integration notes
=================

Proustite-CPE is one flat hard block, ``proustite_cpe``, for the chip's
satellite monitoring demodulator. This page tells you what the chip must
provide at its boundary: pins, clocks, resets, budgets, supply and test.
The functional interface is in the interface description.

Revisions
---------

The block ships in two revisions with the same function, clock tree and
SRAMs. Take the base revision, ``proustite_cpe``, where the channelizer lies
west of the block, and the ECO revision, ``proustite_cpe_eco``, where the
chip's floorplan revision puts the channelizer north of it. The ECO
revision has the sample pins on the north edge and gives the chip more of
the sample and spectrum paths. It is the base revision's layout with
buffers and resized cells on those paths.

Outline and pins
----------------

The outline is 3,130 x 2,408 um (1.3 to 1 wide), fixed at the RTL freeze
for 52% utilization (specification, section RTL freeze and outline). The
north-east corner, 391.25 um wide and 481.6 um tall (x from 2,738.75 um,
y from 1,926.4 um), is a keep-out for the chip's process and temperature
monitor. The block draws no cell, wire or strap there on any layer.

Pins are on Metal3 on the west and east edges and on Metal2 on the south
edge. Buses are placed lowest bit first, from south to north on the vertical
edges and from west to east on the south edge, at the pitches below.

======================================== ======= ====================== =======
group, in order                          edge    first pin (um)         pitch
======================================== ======= ====================== =======
``smp_valid``, ``smp_i[0:11]``,          west    y 1,675                5 um
``smp_q[0:11]``
``spec_ready``, ``spec_valid``,          east    y 1,150                5 um
``spec_bin[0:11]``, ``spec_power[0:31]``
``est_valid``, ``est_data[0:63]``        east    40 um above the        5 um
                                                 spectrum group
``scan_in[0:7]``, ``scan_en``,           south   x 1,290                10 um
``scan_mode``, then ``ring_in_strobe``,
``ring_in_data[0:7]``, ``ring_rst_n``,
``ring_clk``, ``clk``, ``rst_n``,
``ring_out_strobe``,
``ring_out_data[0:7]``,
``scan_out[0:7]``
======================================== ======= ====================== =======

A 10 um gap separates the south groups. ``flow/pins.tcl`` is the exact
placement.

In the ECO revision the sample group is on the north edge instead, between
the end of SRAM row 4 (x 2,414 um) and the keep-out, which the floorplan
keeps free of macros. Its pins are on Metal2 at a 10.08 um pitch from
x 2,455.20 um, west to east in the order of the table
(``flow/eco_pins.tcl`` places them). Every other pin is where the base
revision has it.

Clocks and resets
-----------------

=============== ========= ===================================================
pin             period    notes
=============== ========= ===================================================
``clk``         10 ns     drives every unit but the ring node
``ring_clk``    40 ns     asynchronous to ``clk``
``rst_n``       low       asynchronous assert, released through a synchroniser
``ring_rst_n``  low       as ``rst_n``, in the ring domain
=============== ========= ===================================================

Hold both resets low for at least 8 ``ring_clk`` cycles (320 ns) with both
clocks running. Either reset may be applied alone; the other domain keeps
running.

The block's clock insertion delay is planned at 3.0 ns or less at the slow
corner, which the port budgets below assume. On the final layouts of
release 1.2 it is 1.244 to 2.644 ns for ``clk`` and 0.393 to 1.316 ns for
``ring_clk`` at the slow corner, in both revisions, since the ECO revision
keeps the base's clock tree (``make check-clock-report`` in the clean
``make signoff`` of commit b7f5c61).

Port budgets
------------

Budgets are from the chip's clock at the block pin to the data at the pin,
counted against the mean clock arrival at the block's registers. Minimum
delays are 0 ns. Drive every input with the equivalent of ``sg13g2_buf_4``
and load every output with at most 20 fF.

=================================================== ========= ============== ==============
ports                                               clock     base           ECO revision
=================================================== ========= ============== ==============
``smp_valid``, ``smp_i``, ``smp_q``                 clk       input 4.5 ns   input 5.5 ns
``spec_ready``                                      clk       input 4.5 ns   input 4.5 ns
``est_valid``, ``est_data``                         clk       output 4.0 ns  output 4.0 ns
``spec_valid``, ``spec_power``, ``spec_bin``        clk       output 4.0 ns  output 5.0 ns
``ring_in_data``, ``ring_in_strobe``                ring_clk  input 20 ns    input 20 ns
``ring_out_data``, ``ring_out_strobe``              ring_clk  output 20 ns   output 20 ns
``scan_in``, ``scan_out``                           chain's   5 ns (shift)   5 ns (shift)
=================================================== ========= ============== ==============

The functional budgets hold in scan shift too. The ECO revision gives the
chip 1 ns more on the sample inputs and the spectrum outputs, so its block
has 1 ns less on those paths.

Every input goes straight into a register and every output comes from a
register, except ``spec_ready`` (the stream's hold enable) and the ring's
one-multiplexer forwarding path.

Supply
------

The block has one supply pair, ``VDD`` (1.2 V) and ``VSS``. Its pins are
TopMetal1 straps, 4 um wide, that run north to south over the whole core in
``VDD`` and ``VSS`` pairs at a 50 um pitch, with an extra pair in each
channel between SRAMs that the regular pairs miss. Metal5 straps run east to
west across the core and the SRAMs, and Metal1 rails feed the cells. The
block draws nothing on TopMetal2.

Connect the chip's TopMetal2 grid to the straps wherever it crosses them.
The static drop is judged with the supply fed at the crossings of an
assumed chip grid of TopMetal2 straps running east to west, ``VDD`` at
y = 100 + 200 k um and ``VSS`` at y = 200 + 200 k um, on every TopMetal1
strap of the same net (790 ``VDD`` and 792 ``VSS`` points, listed in
``signoff/proustite_cpe.power.toml`` and generated from the layout by
``scripts/power_sources.tcl``). If the chip's grid differs, regenerate
the points and run the sign-off's ``ir`` check again. The static drop
limit of 2% per rail (24 mV) is shared between the chip's grid and the
block.

At the workload's activity (the bench's ``workload`` run, typical corner,
extracted parasitics) the block of release 1.2 draws 35.7 mW in the base
revision and 36.1 mW in the ECO revision, of which the SRAMs take 14.6 mW
and the sign-off's clock group 5.9 mW. The sign-off's static drop is
0.26 mV (0.022%) on ``VDD`` and 0.34 mV (0.028%) on ``VSS`` at the worst
point. Both are from the clean ``make signoff`` of commit b7f5c61. The TopMetal1
straps cover 16.87% of the block, under the kit's minimum of 25%, so
chip-level fill must add to them (section Metal density).

Metal density
-------------

The block adds no metal fill of its own. The flow places filler cells
only, which carry nothing but their Metal1 supply rails, and its metal fill
step is off. Every metal layer of the block is under the kit's minimum
density and none is over a maximum, so your chip's fill must add the
metal below. The figures are from ``make check-density`` on the base
revision's final layout in the clean ``make signoff`` of commit b7f5c61.
They are percent of the block's area, 3,130 x 2,408 um, and of its 42
windows of 800 x 800 um at a 400 um step.

========== ======= ============================= ==================================
layer      block   to add for the global minimum to add in the sparsest window
========== ======= ============================= ==================================
Metal1     23.90   11.10 (836,347 um2), M1.j     14.51, 21 windows under M1Fil.h
Metal2     18.09   16.91 (1,274,583 um2), M2.j   21.64, 37 windows under M2Fil.h
Metal3     20.99   14.01 (1,056,122 um2), M3.j   21.20, 28 windows under M3Fil.h
Metal4     20.36   14.64 (1,103,681 um2), M4.j   21.96, 33 windows under M4Fil.h
Metal5     11.22   23.78 (1,792,219 um2), M5.j   17.97, all 42 under M5Fil.h
TopMetal1  16.87   8.13 (612,934 um2), TM1.c     no window rule
TopMetal2  0       all of TM2.c (25)             no window rule
========== ======= ============================= ==================================

The global minimums are 35% for Metal1 to Metal5 and 25% for TopMetal1
and TopMetal2, and the window minimum is 25%. Place the fill over the
block's area, between its wires, and not only around it, since no Metal5
window inside the block reaches 25% (the densest holds 17.93%). The
north-east window, which holds the keep-out, is the sparsest on every
layer. The densest window of the block holds 38.04% (Metal4), well under
the 75% maximum. Run the kit's density rules on the chip after its fill,
since the chip's windows do not line up with the block's.

The ECO revision's layout differs by its sample nets and buffers only. Its
densities lie within 0.15 points of the base's (Metal3 21.13%, Metal5
11.25%, from ``make check-density`` on its final layout in the same run),
and no layer is over a maximum.

Test
----

Scan has eight chains: ``scan_in[0:6]`` to ``scan_out[0:6]`` on ``clk``
and ``scan_in[7]`` to ``scan_out[7]`` on ``ring_clk``. Hold ``scan_mode``
high for scan (every clock gate transparent, the reset synchronisers'
outputs released) and ``scan_en`` high to shift, and run both clocks at
40 ns in shift. Hold ``rst_n`` and ``ring_rst_n`` high during scan. Neither
timing mode (``func``, ``shift``) checks the tree of ``scan_en``, because
both hold it constant. After each change of ``scan_en``, allow 5.33 ns
before the next rising edge of either clock at the block's pins, which is
what its slowest load needs through the tree on the final layout of
either revision at the slow corner with 5% derate (``make
scan-en-delay``). ``scan_out`` follows ``scan_en`` within 6.52 ns. Hold
``scan_mode`` and ``scan_en`` low in use. Each chain ends on an AND gate
with ``scan_en``, so ``scan_out`` stays low in use and shows the chain only
while ``scan_en`` is high; the first shift cycle after a capture shows the
last flop's captured value as usual. The SRAMs' BIST ports are tied off inside the
block.

Hand-off views
--------------

You integrate the block from the views that ``make views`` writes into
``build/views/REVISION/``, one folder for each revision (``proustite_cpe``
and ``proustite_cpe_eco``). ``make signoff`` writes both. Every view of a folder comes from the same
revision: its final layout, sign-off's extraction of that layout and its
mode SDCs. The defaults are the base revision's. For the ECO revision, give
its layout, the ``parasitics`` folder of its sign-off run and the SDC
variable that its sign-off sets::

  make views VIEWS_REVISION=proustite_cpe_eco \
    VIEWS_RESULTS=build/orfs/results/ihp-sg13g2/proustite_cpe/eco \
    VIEWS_PARASITICS=OUT/parasitics VIEWS_SDC_VARS=CPE_REVISION=eco

======================================= =============================================
file                                    content
======================================= =============================================
``REVISION.gds``                        the final layout (the flow's ``6_final.gds``)
``REVISION.lef``                        the abstract (below)
``REVISION_slow_1p08V_125C.lib``,       timing models, one for each corner (below)
``REVISION_typ_1p20V_25C.lib``,
``REVISION_fast_1p32V_m40C.lib``
``REVISION.v``                          the final netlist without supply pins
``REVISION.pg.v``                       the final netlist with ``VDD`` and ``VSS``
                                        on every cell
``REVISION_slow_1p08V_125C.spef``,      sign-off's extraction at each corner
``REVISION_typ_1p20V_25C.spef``,
``REVISION_fast_1p32V_m40C.spef``
``REVISION_func_CORNER.sdc``,           the SDCs of each mode at each corner, resolved
``REVISION_shift_CORNER.sdc``           on the final layout
``REVISION_pins.csv``                   the pin order, equal to ``doc/pins/REVISION.csv``
======================================= =============================================

Both netlists are written from the final database without fill and
antenna cells. The one without supply pins must equal the flow's
``6_final.v``, or ``make views`` stops. The folder also holds
``REVISION.odb``, a copy of the final database for ``make io-paths``, and
``work/`` with the logs and the models' SDCs. Neither is a hand-off view.

Mode SDCs
~~~~~~~~~

The project's mode SDCs pick the revision's budgets by a variable and count
each budget against the mean clock arrival at the block's registers, which
they ask of the timer through sign-off's clock-arrival helper. The views
are written instead by ``write_sdc``, one for each mode and corner, from a
session that has the final layout, sign-off's extraction of that corner and
that corner alone loaded, with the revision's variables set. Each is plain
SDC that you read alone, in the scenario of its mode and corner. Each budget
names, as ``-reference_pin``, the clock pin of the register nearest that
corner's mean arrival, as sign-off picks it, and the clocks are propagated.
The source's comments on the exceptions do not carry over, and the
specification gives their reasons.

A single SDC for all three corners would need one register near the mean at
every corner. On the base layout of commit 4c0bfbf the best such ``clk``
register lies 2.37 ps from the slow corner's mean, since the registers'
arrivals leave a gap there, so that SDC timed the ports up to 2.5 ps away
from sign-off's.

``make views`` times each mode at each corner twice, in sessions of their
own, once with the source SDC as sign-off reads it and once with the view,
and stops if the worst slack or any port's setup or hold slack differs by
more than 0.1 ps, the rounding of the written delays.

Abstract
~~~~~~~~

The abstract has each signal pin where ``doc/pins/REVISION.csv`` lists it
(Metal3 on the west and east edges, Metal2 on the south and north edges),
and ``VDD`` and ``VSS`` as the TopMetal1 straps of the section Supply.
Metal1 to TopMetal1 are obstructed over the whole outline except the
north-east keep-out, which stays free on every layer for the chip's
monitor. TopMetal2 is not obstructed, so that the chip's grid can cross the
block and join the straps. OpenROAD's ``write_abstract_lef
-bloat_occupied_layers`` writes it. The layout's own obstructions over the
keep-out would make TopMetal2 an occupied layer and close the keep-out, so
the script leaves them out of its session and cuts the keep-out from each
layer's obstruction afterwards.
With every shape as an obstruction of its own (``-bloat_factor 0``) the
abstract took 106 MB.

Timing models
~~~~~~~~~~~~~

Each model is written by OpenROAD's ``write_timing_model`` in a session of
its own, with only that corner's Liberty files loaded, so that no corner
takes another's delays.

================================== ================= ================= =======================
model                              cells             SRAMs             extraction
================================== ================= ================= =======================
``REVISION_slow_1p08V_125C.lib``   slow_1p08V_125C   slow_1p08V_125C   slow_1p08V_125C, max RC
``REVISION_typ_1p20V_25C.lib``     typ_1p20V_25C     typ_1p20V_25C     typ_1p20V_25C
``REVISION_fast_1p32V_m40C.lib``   fast_1p32V_m40C   fast_1p32V_m55C   fast_1p32V_m40C, min RC
================================== ================= ================= =======================

Each is written from the functional mode's SDC of its corner
(``REVISION_func_CORNER.sdc``) without its ``set_driving_cell`` line, as
``work/REVISION_model_CORNER.sdc``.
``write_timing_model`` adds a port's driving cell into every arc from that
port, the clock's included, where the chip's own driver would count a
second time. On the clean rebuild of commit 1415686, the slow model with
the driving cell kept gave ``est_valid`` a clock-to-output of 2.509 ns at
1 fF, against 2.414 ns without it. The session stops if the SDC still sets a
driving cell on any port.

The models are written from the final layout with sign-off's parasitics,
not with the flow's own extraction, so that their delays are the ones that
sign-off judged. They hold for that layout alone: write them again after
any ECO or new extraction. Clock insertion is in the models as the
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of ``clk`` and
``ring_clk``, and the arcs include the SDC's 5% derates.

============== ============================ ============================
corner         ``clk`` insertion, min/max   ``ring_clk`` insertion,
                                            min/max
============== ============================ ============================
slow           1.793 / 2.529 ns             0.731 / 0.933 ns
typical        1.166 / 1.664 ns             0.506 / 0.623 ns
fast           0.812 / 1.178 ns             0.367 / 0.439 ns
============== ============================ ============================

These are the rising edges in the base revision's models of release 1.2
(the clean ``make signoff`` of commit b7f5c61). The ECO revision's models
give the same ``ring_clk`` arcs and ``clk`` maxima within 1 ps, and
``clk`` minima 12 ps (slow), 7 ps (typical) and 2 ps (fast) later. The models describe functional mode only. ``scan_en`` and
``scan_mode`` are held low there, so the models have no arc on them or on
``scan_out``. Time scan shift at the chip from ``REVISION_shift_CORNER.sdc`` with
the netlist and the SPEF. ``VDD`` and ``VSS`` appear in the models as
inputs without arcs.

Checks
~~~~~~

``make views`` ends with a check in a fresh OpenROAD session, and fails if
any part of it fails:

* Every view is there and not empty.
* The abstract reads after the kit's technology LEF and holds one macro,
  with ``VDD`` and ``VSS`` on TopMetal1 alone and TopMetal2 free.
* Each model reads, with the abstract's pins.
* The mean clock-to-output delay falls from slow to typical to fast.
* The netlists have and lack supply pins as named, and each SPEF is of
  the block.
* Each mode SDC times the layout as its source does (section Mode SDCs).

On the base layout of commit 4c0bfbf, ``make views`` took 14 min on one
CPU: about 40 s for each of the six SDCs, 45 s for each model and 7 min
for the SDC check's twelve sessions. ``make views-tests`` plants a faulty
view, netlist, pin and SDC for each check and expects each to fail. One of
its SDCs counts the slow corner's ``clk`` budgets from the fast corner's
reference register, which moves the slow corner's port slacks by up to
49 ps.
