Global placement without the routability mode
=============================================

Global placement runs timing-driven with ``GPL_ROUTABILITY_DRIVEN = 0``. The
first placement ran the stock routability mode and spent most of its time
inflating cells and reverting to snapshots, because the estimate counts the
SRAM rows as congested. The macros block Metal1 to Metal4, and the
global-route adjustments of ``flow/fastroute.tcl`` leave little of Metal5
over them, so a quarter of the tiles read as overflowed with only 11,700
cells placed::

  [INFO GPL-0041] Total routing overflow: 376.2392
  [INFO GPL-0042] Number of overflowed tiles: 33985 (25.19%)
  [INFO GPL-1003] Routability mode iteration count: 746
  Took 364 seconds: global_placement -density 0.6 ... -routability_driven -timing_driven ...

The inflation stayed at 0.00% in the end, so the mode changed nothing but
the run time. Without it the same netlist placed in 156 s with the same
density and timing-driven settings.

========================  ==========  ======  ===============================
routability mode          iterations  time    final inflation
========================  ==========  ======  ===============================
on                        1,050       364 s   0.00%
off                       427         156 s   none (mode off)
========================  ==========  ======  ===============================

Both runs were made on a development netlist of the same top ports and 15
macros, 11,700 cells after synthesis, on 4 threads. Congestion after global
routing was not judged in either run, so you should revisit the setting when
the block first reaches global route.
