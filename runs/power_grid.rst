Power grid sizing and the Metal5 straps
=======================================

The grid in ``flow/pdn.tcl`` feeds the standard cells through Metal1 rails
that stack up to TopMetal1 straps running north to south. The TopMetal1
straps carry the block's supply pins, and the chip's TopMetal2 grid lands on
them. Every SRAM gets its own Metal5 straps running east to west, which cross
its Metal4 supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``) and join the
TopMetal1 straps above the macro. ``VDDARRAY!`` is connected to ``VDD``.
Nothing is drawn on TopMetal2, and no shape enters the north-east keep-out.

Straps
------

============  =====  ===========  ========  ========================
layer         width  pair pitch   spacing   extent
============  =====  ===========  ========  ========================
Metal1        0.44   7.56 (rows)            standard cell rows
Metal5        1.6    37.8         2.18      over each SRAM
TopMetal1     4.0    100          4.0       whole core, block pins
============  =====  ===========  ========  ========================

All sizes are in um. The Metal5 pair pitch of 37.8 um is set by the SRAMs
rather than by the drop. Of the 41 ``VDD!`` shapes of a 1024x32 two-port bank,
32 are only 47 um long and sit at the pin edge, so a ``VDD`` strap must cross
every 47 um band. A pitch of 37.8 um plus the 1.6 um strap width fits inside
47 um in R0 and MX rows alike. The TopMetal1 pitch of 100 um keeps the drop
far below its limit and leaves room for the chip's TopMetal2 grid to land.

Power estimate
--------------

The workload power is not measured yet, so the derivation uses 150 mW at
1.2 V, which is 125 mA per rail. It rests on the kit's SRAM datasheets, whose
figures are typical and are therefore estimates.

==============================================  ========
contributor (FFT passes 2 to 5, every cycle)    mW
==============================================  ========
working banks, 4 x 2 ports x 61.9 uW/MHz        49.5
octant tables, 3 x 47.6 uW/MHz                  14.3
capture bank write during overlapped capture    6.2
logic and clock tree, about 32,000 cells        60
margin                                          20
total                                           150
==============================================  ========

Drop per rail
-------------

The limit is 2% of 1.2 V, so 24 mV on ``VDD`` and 24 mV on ``VSS`` each.
The average current density over the 3.02 x 2.325 mm die is 17.8 mA/mm2.
Over a working bank it reaches 39 mA/mm2 (10.3 mA on 0.264 mm2), and the
worst column below is taken at that density over its full length.

=================================================  =========
segment                                            drop (mV)
=================================================  =========
TopMetal1 strap, fed only at both die edges        13.8
TopMetal1 strap, fed every 200 um by the chip      0.1
Metal1 rail between straps 100 um apart            0.03
via stack Metal1 to TopMetal1 (about 10 ohm)       0.07
Metal5 strap over a working bank, 100 um segment   0.12
=================================================  =========

The TopMetal1 figure is i r L^2 / 8 with i = 39 mA/mm2 x 0.1 mm = 3.9 uA/um,
r = 0.021 ohm/sq / 4 um = 5.25 mohm/um and L = 2,325 um. The Metal1 figure
uses r = 0.135 ohm/sq / 0.44 um = 0.307 ohm/um and one row height (3.78 um) of
current per rail. The Metal5 figure shares the bank's 10.3 mA among ten
``VDD`` straps 685 um long, fed at each TopMetal1 crossing 100 um apart.

The worst case, with the grid fed only at the north and south edges, is
about 14 mV per rail, so the grid meets the limit before the chip's feed
points are known. Once the workload power exists, you should rerun this with
the measured figure and the feed points from the integration notes. Static
IR drop has not been analysed by a tool on this grid yet.

Why Metal5 stays over the macros
--------------------------------

The first grid ran Metal5 straps across the whole core at a 40 um pair pitch,
as the plan draws it. pdngen then could not stack vias from the Metal1 rails to
TopMetal1 in a band of about 19 um around each Metal5 strap, because the rails
and the straps run parallel. It stopped at the channel repair::

  [WARNING PDN-0178] Remaining channel (4.8000, 7.3400) - (3015.3600, 26.6800) on Metal1 for nets: VSS, VDD
  [ERROR PDN-0179] Unable to repair all channels.

Centring each Metal5 strap on a rail of its own net (pair pitch 37.8 um) left
the same bands. Adding a Metal1 to Metal5 connection removed most of them but
would have drawn via stacks along the whole length of every strap, which
blocks Metal2 to Metal4 for signals, and eight channels between macros still
failed. With Metal5 limited to macro grids, pdngen finished in 11 s, and
``check_power_grid`` found every shape of ``VDD`` and ``VSS`` connected.

=====================================  ================  =================
grid                                   pdngen            channels left
=====================================  ================  =================
Metal5 over the core, 40 um pitch      PDN-0179          one per strap pair
Metal5 over the core, plus M1 to M5    PDN-0179          8
Metal5 over the SRAMs only             clean, 11 s       0
=====================================  ================  =================

These runs were made on a development netlist with the same floorplan and
macros. Over the standard cells the current then reaches TopMetal1 through
the via stacks alone, which the table above covers.
