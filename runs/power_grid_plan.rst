Power grid with Metal5 across the core
======================================

This grid became the flow's with the RTL freeze, and its script was renamed
from ``flow/pdn_plan.tcl`` to ``flow/pdn.tcl``. The commands below name the
script as it was then.

``flow/pdn_plan.tcl`` builds the grid that the plan draws. Metal1 rails feed
the standard cells and stack up to TopMetal1 straps, which run north to south
over the whole core and carry the block's supply pins. Metal5 straps run east
to west across the whole core, over the SRAMs too, where they cross the
macros' Metal4 pins (``VDD!``, ``VDDARRAY!``, ``VSS!``) and join them through
a macro grid that holds only the Metal4 to Metal5 connection. Nothing is drawn
on TopMetal2, and the TopMetal1 straps stop at the north-east keep-out.

The flow still runs ``flow/pdn.tcl``, whose Metal5 straps stand only over the
SRAMs (see Power grid sizing and the Metal5 straps). To switch the flow to
this grid, change one line of ``flow/config.mk``::

  export PDN_TCL = $(FLOW_DIR)/pdn_plan.tcl

To try it without that change, give the script on the command line, with a
work folder of your own::

  make floorplan FLOW_WORK=build/pdn-dev PDN_TCL=flow/pdn_plan.tcl
  make place FLOW_WORK=build/pdn-dev PDN_TCL=flow/pdn_plan.tcl

On 2 threads the grid step took 3 s, global placement 197 s and the rest
of placement 218 s.

Straps
------

============  =====  ===========  =======  ===================================
layer         width  pitch        spacing  extent
============  =====  ===========  =======  ===================================
Metal1        0.44   3.78 (row)            standard cell rows
Metal5        1.6    37.8 (pair)  2.18     whole core, centred between rails
TopMetal1     4.0    50 (pair)    4.0      whole core, block pins, offset 20
TopMetal1     4.0    one pair     4.0      each channel that no regular pair
                                           serves (five at this floorplan)
============  =====  ===========  =======  ===================================

All sizes are in um. Each Metal5 strap is centred half a row from the nearest
rail, 1.5 rows above the core edge and then every 10 rows, so the straps of
a pair stand in two neighbouring gaps between rails. A pair pitch of 37.8 um
also puts a ``VDD`` strap across every 47 um band of short ``VDD!`` pins at
an SRAM's pin edge, as in the current grid. The TopMetal1 pitch is set by
the static drop below.

Why pdngen stopped (PDN-0179)
-----------------------------

Two faults stopped the first grid, and the second showed only once the first
was fixed.

The first is the Metal5 offset. A via stack from a rail to TopMetal1 lands on
Metal5 with a pad 0.62 um tall, centred on the rail. Where a Metal5 strap
edge comes within about 0.15 um of that pad, or covers it, pdngen leaves the
stack out. The strap runs parallel to the rail, so that happens at every
TopMetal1 crossing of the rail, and the rail ends up with no via at all. The
channel repair then has a band the whole width of the core to fill and
gives up::

  [WARNING PDN-0178] Remaining channel (4.8000, 3.5600) - (3015.3600, 19.1200) on Metal1 for nets: VSS, VDD
  [WARNING PDN-0178] Remaining channel (4.8000, 41.3600) - (317.7600, 60.7000) on Metal1 for nets: VSS, VDD
  [ERROR PDN-0179] Unable to repair all channels.

A single 1.6 um ``VDD`` strap, moved in small steps above a ``VDD`` rail,
gives the threshold:

================================  ===================  ==========
strap centre above the core (um)  gap to the pad (um)  pdngen
================================  ===================  ==========
5.19                              0.30                 clean
5.02                              0.13                 PDN-0179
5.00                              0.11                 PDN-0179
4.00                              overlaps the pad     PDN-0179
5.00 (strap 1.5 um wide)          0.16                 clean
================================  ===================  ==========

The earlier attempt with a 37.8 um pitch kept the offset of 5.0 um, which is
not a whole number of half rows, so it left the same bands. Centred between
two rails, a 1.6 um strap keeps 0.78 um from the pads on both sides, which
also meets the Metal5 spacing of 0.24 um.

The second fault is in the channel repair itself. Eight narrow row pieces
between macros, 15 to 40 um wide, are crossed by no TopMetal1 strap at the
100 um pitch. pdngen can fill such a channel with TopMetal1 straps of its
own, and it did so in the current grid, but not where Metal5 straps cross
the channel. A run with no Metal5 strap below y = 530 um repaired the
channel in row 1 (x 1,977 to 2,016 um) and failed on the other seven.
``flow/pdn_plan.tcl`` therefore finds those channels itself. It takes every row piece whose rails cross the middle of
no TopMetal1 strap of one net or the other, merges the pieces that overlap,
and adds one TopMetal1 pair to each channel, centred where it keeps 4 um
from the regular pairs. At the 100 um pitch it found exactly the seven
x-ranges that pdngen had reported, and at the 50 um pitch five remain::

  Channel x 4.80 to 19.68: TopMetal1 pair from x 6.24
  Channel x 933.60 to 972.96: TopMetal1 pair from x 947.28
  Channel x 1242.72 to 1282.08: TopMetal1 pair from x 1256.40
  Channel x 1679.04 to 1718.40: TopMetal1 pair from x 1692.72
  Channel x 1977.12 to 2016.48: TopMetal1 pair from x 1990.80

pdngen then finishes without a warning, and ``check_power_grid`` finds every
shape of ``VDD`` and ``VSS`` connected.

Static IR drop
--------------

The limit is 2% of 1.2 V, so 24 mV on each rail, and the chip's grid takes
its share of it. The block is given half, 12 mV per rail, and the grid is
sized to stay within half of that again at the estimated power, because the
estimate below leaves out the clock tree and the real workload.

The drop was solved with OpenROAD's ``analyze_power_grid`` on the detailed
placement, with these assumptions:

- Power is an estimate. The workload run does not exist yet, so
  ``report_power`` ran at the typical corner (1.2 V, 25 C) with
  ``set_power_activity -input -activity 0.1`` and OpenSTA's propagation
  through the logic, on placement parasitics and ideal clocks. It gave
  206 mW (sequential 78, combinational 104, macros 23). With an input
  activity of 0.2 it gave 216 mW, and the drop moved by less than 0.1 mV.
- The chip's TopMetal2 straps are assumed to run east to west, ``VDD`` at
  y = 100 + 200 k um and ``VSS`` at y = 200 + 200 k um. The feed points are
  their crossings with the block's TopMetal1 straps of the same net, each a
  square as wide as the strap (4 um).
- Resistances are the kit's, from its technology LEF: 0.135 ohm per square
  on Metal1, 0.103 on Metal2 to Metal5, 0.021 on TopMetal1, 20 ohm per cut
  on Via1 to Via4 and 4 ohm on TopVia1. They are given to the solver with
  ``set_layer_rc`` at each layer's minimum width, because the solver reads
  those values and the flow's own (Metal1 ten times the kit's, vias a
  tenth) would otherwise apply. The solver is taken to turn them back into
  sheet resistance with the same width, which was not tested on its own.

=======================================  ========  ========  ===========  ===========
grid                                     VDD (mV)  VSS (mV)  feed points  SRAM pin
                                                             VDD / VSS    worst (mV)
=======================================  ========  ========  ===========  ===========
current, Metal5 over the SRAMs, TM1 100  10.0      9.7       364 / 336    0.23
planned, TopMetal1 pair pitch 100        9.9       9.4       435 / 401    0.18
planned, TopMetal1 pair pitch 75         7.5       7.0       537 / 496    0.14
planned, TopMetal1 pair pitch 50         5.4       5.2       759 / 701    0.11
planned, TopMetal1 pair pitch 40         4.3       4.2       885 / 818    0.08
=======================================  ========  ========  ===========  ===========

The worst cells in every case sit on two rails in spine S2 at
x = 290 to 310 um, y = 1,675 to 1,678 um, where the nonlinearity's square
registers sit close together. The drop there is almost all in the Metal1 rails and
the via stacks to TopMetal1, so it falls with the TopMetal1 pitch. The
Metal5 straps help only the SRAMs, whose worst pin drops well under 1 mV in
every case. With a chip strap of each net every 400 um in place of every
200 um, the drop at the 50 um pitch stayed at 5.4 mV on ``VDD`` and rose
from 5.2 to 5.9 mV on ``VSS``.

The 100 and 75 um pitches meet the block's 12 mV but not the 6 mV that
the margin asks for, so the pitch is 50 um. The block then drops 0.45% on
``VDD`` and 0.43% on ``VSS``, which leaves 18.6 mV of the 24 mV for the
chip's grid and for a higher workload power. A 40 um pitch would save
another 1.1 mV for 4% more of the Metal2 resource.

Routing resources
-----------------

Global routing ran on the detailed placement with the layer adjustments of
``flow/fastroute.tcl``, once with each grid. No layer overflowed in any run.

=======  =====================  =====================  =====================
layer    current grid           planned, pitch 100     planned, pitch 50
         resource / usage       resource / usage       resource / usage
=======  =====================  =====================  =====================
Metal2   339,285 / 27.1%        332,352 / 27.2%        303,085 / 28.4%
Metal3   610,189 / 23.6%        609,888 / 23.7%        608,604 / 23.9%
Metal4   820,974 / 7.5%         806,836 / 7.9%         744,115 / 9.2%
Metal5   1,104,839 / 7.4%       1,004,543 / 8.2%       984,639 / 8.5%
=======  =====================  =====================  =====================

The Metal5 straps across the core take 9% of the Metal5 resource. Halving
the TopMetal1 pitch takes another 9% of Metal2 and 8% of Metal4, because
every via stack blocks a 4 um stretch of both layers at a rail. Metal2
stays the busiest layer, at 28.4%.

Checks
------

On the floorplan database of this grid:

- ``check_power_grid`` passes on ``VDD`` and on ``VSS``.
- No supply shape or pin is on TopMetal2, and none enters the keep-out.
- Each of the 1,624 Metal4 supply pin shapes of the fifteen SRAMs meets a
  Metal4 to Metal5 via of its own net.

The same checks failed, all five, on a copy with the vias over one working
bank removed, a TopMetal2 strap added and a Metal5 strap drawn in the
keep-out. ``make ci-checks`` in the work folder also passed with this grid,
the floorplan check's keep-out and TopMetal2 items included.

Not run
-------

The clock tree, routing and sign-off were not run on this grid, so DRC and
LVS of the straps and the kit's density rules (TopMetal1 needs 25% in each
200 um window, and the straps cover 16%) were not checked.

Current density is not part of sign-off and was only read from the
solver. At the estimated
power one ``VDD`` rail in spine S1 (y = 733.3 um, x about 1,927 um) carries
0.46 mA beside its via stack, against the kit's 1 mA per um of Metal1
width (0.44 mA on a rail). The current grid puts 0.87 mA there, and a 40 um
pitch 0.55 mA at another rail, so a finer pitch does not settle it. You
should read it again with the workload's power, and spread the cells there
if it stays. The drop is not the sign-off figure, which needs the workload's
power and the chip's real feed points. The runs used the RTL of 18:53
(93,182 cells, 15 SRAMs).
