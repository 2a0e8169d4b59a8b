First synthesis of the full RTL
===============================

Synthesis reads the RTL with slang, flattens it and maps it at the slow
corner with the ABC area script (``ABC_AREA = 1``), which targets delay at
the 10 ns clock. Register cells keep their RTL names, since the stock script
renames each cell after the wire it drives before ``dfflibmap``. The clock
gate ``sg13g2_slgcp_1`` stays as the RTL instantiates it. You can reproduce
the figures with ``make synth``, whose last line comes from
``scripts/cell_count.py``::

  cell_count: 95109 cells, 46072 without buffers, 49037 buffers, 4758 flops, 15 macros

================================  ========
figure                            count
================================  ========
cells after synthesis             95,109
buffers inserted by ABC           49,037
cells without buffers             46,072
flops                             4,758
clock gate cells                  16
SRAM macros                       15
tie cells added at floorplan      6,635
instances at global placement     55,497
================================  ========

The flow removes the ABC buffers at the floorplan (``REMOVE_ABC_BUFFERS``),
so the placed netlist starts from the 46,072 logic cells. It then adds one
tie cell for each constant pin, on top of the logic count.

================  =====  ==================================================
tie cell          count  loads
================  =====  ==================================================
``sg13g2_tiehi``  4,541  3,762 flop resets, SRAM masks, delay selects, enables
``sg13g2_tielo``  2,094  SRAM BIST inputs, unused data and enables, scan_out
================  =====  ==================================================

The 3,762 flops without a reset in the RTL take a tie on their reset pin,
since every IHP flop has one.

The count is above the 32,000 cells of the requirements and the plan's
estimate of about 40,000, and below the limit file's ceiling of 64,000.
Buffers from placement repair and the clock tree will add to it, so you
should watch the count at each stage. The RTL was a snapshot taken at 17:01
while it was still being edited.

All 4,758 flops have a scan twin (``sg13g2_dfrbpq_1`` to
``sg13g2_sdfrbpq_1``), so ``flow/scan_swap.tcl`` replaced every one. The 16
clock gate cells hold a latch and stay off the chains. No other register
without a scan twin was found.
