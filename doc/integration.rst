Integration notes
=================

Proustite-CPE is one flat hard block, ``proustite_cpe``, for the chip's
satellite monitoring demodulator. This page tells you what the chip must
provide at its boundary: pins, clocks, resets, budgets, supply and test.
The functional interface is in ``doc/interface.rst``.

Outline and pins
----------------

The base revision's outline is 3,020 x 2,325 um (1.3 to 1 wide). It is
provisional until the RTL freeze, when it is derived again from the routed
area for 52% utilization. The north-east corner, 377.5 um wide and 465 um
tall (x from 2,642.5 um, y from 1,860 um), is a keep-out for the chip's
process and temperature monitor. The block draws no cell, wire or strap
there on any layer.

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
``ring_out_data[0:7]``, ``scan_out[0:7]``
======================================== ======= ====================== =======

A 10 um gap separates the south groups. ``flow/pins.tcl`` is the exact
placement. The north edge between the end of SRAM row 4 (x 2,414 um) and the
keep-out stays free of macros, so that the ECO revision can move the sample
pins there in the same order.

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
corner, which the port budgets below assume.

Port budgets
------------

Budgets are from the chip's clock at the block pin to the data at the pin,
counted against the mean clock arrival at the block's registers. Minimum
delays are 0 ns. Drive every input with the equivalent of ``sg13g2_buf_4``
and load every output with at most 20 fF.

=================================================== ========= ==============
ports                                               clock     budget
=================================================== ========= ==============
``smp_valid``, ``smp_i``, ``smp_q``                 clk       input 4.5 ns
``spec_ready``                                      clk       input 4.5 ns
``est_valid``, ``est_data``                         clk       output 4.0 ns
``spec_valid``, ``spec_power``, ``spec_bin``        clk       output 4.0 ns
``ring_in_data``, ``ring_in_strobe``                ring_clk  input 20 ns
``ring_out_data``, ``ring_out_strobe``              ring_clk  output 20 ns
``scan_in``, ``scan_out``                           chain's   5 ns (shift)
=================================================== ========= ==============

Every input goes straight into a register and every output comes from a
register, except ``spec_ready`` (the stream's hold enable) and the ring's
one-multiplexer forwarding path.

Supply
------

The block has one supply pair, ``VDD`` (1.2 V) and ``VSS``, on TopMetal1
straps 4 um wide that run north to south at a 100 um pitch over the whole
core. Connect the chip's TopMetal2 grid to these straps wherever it crosses
them; the block draws nothing on TopMetal2. The static drop limit of 2% per
rail (24 mV) is shared between the chip's grid and the block. The block
takes half of it (12 mV).

The block's drop was estimated with OpenROAD's static analysis at 206 mW
(typical corner, an assumed input activity of 0.1, placement parasitics),
fed where an assumed chip grid crosses the block's straps: TopMetal2 straps
running east to west, ``VDD`` at y = 100 + 200 k um and ``VSS`` at
y = 200 + 200 k um. It is 10.0 mV on ``VDD`` and 9.7 mV on ``VSS`` for the
grid in use, and 5.4 and 5.2 mV for the planned grid of
``flow/pdn_plan.tcl``, whose TopMetal1 pairs stand at a 50 um pitch
(``runs/power_grid_plan.rst``). Both figures are estimates until the
workload's power and the chip's real feed points are known.

Test
----

Scan has eight chains: ``scan_in[0:6]`` to ``scan_out[0:6]`` on ``clk``
and ``scan_in[7]`` to ``scan_out[7]`` on ``ring_clk``. Hold ``scan_mode``
high for scan (every clock gate transparent, resets released) and
``scan_en`` high to shift; run both clocks at 40 ns in shift. Hold both low
in use. The SRAMs' BIST ports are tied off inside the block.
