Routes at the freeze
====================

These runs took the RTL of the freeze (commit f69b8ad) on the outline of
3,130 x 2,408 um through the whole flow, and the sign-off command judged
each routed block. They found what the last floorplan and tree changes
before the full run had to fix.

Runs
----

=====  ===================================================  ========  ===========
run    flow                                                 threads   to GDS
=====  ===================================================  ========  ===========
A      clock gates where the placer left them, grid with    8         40 min
       Metal5 over the SRAMs only
E3     gates cloned by region (16 sinks or more), planned   4         45 min from
       grid, SRAM input diodes                                        placement
=====  ===================================================  ========  ===========

Global routing took 8 minutes with two rounds of antenna repair (the first
route took 77 minutes with five). Both routes ended with no overflow, no
router violation and no antenna violation.

Sign-off
--------

``signoff run`` with ``-j 8`` (A) and ``-j 4`` (E3), on a scratch copy of the
configuration that points at each run's files.

=======================  ====================================  ====================================
check                    A                                     E3
=======================  ====================================  ====================================
setup                    met, WNS +0.256 ns (func, slow)       met
hold                     -0.040 ns (fast), 5 endpoints,        -0.126 ns (slow), -0.064 ns (fast),
                         ``scan_in[2]`` into its first flop    8 and 14 endpoints,
                                                               ``capture_read_data`` into the
                                                               crossbar's ``capture_transport``
clock-pin slew at typ    657.6 ps on 50 pins (lane gate leaf   296.5 ps on 74 pins (control gate
                         from S2 down to S1)                   leaf from S1 up to S2)
port-register skew       0.501 ns against 0.5                  met
latest ``clk`` sink      3.67 ns at the tree stage             3.003 ns routed (own clock report)
electrical               42 pins over the slew limit (3.9 ns   47 pins over the slew limit (4.3 ns
                         in the pocket above octant table 0),  in the channel between work bank 0
                         14 outputs over 300 fF (432.7 fF),    and octant table 0), 26 outputs over
                         7 scan ports without a buffer         300 fF (383.7 fF, in the channel of
                                                               row 3), 6 scan ports without a
                                                               buffer
utilization (own check)  51.59%                                51.47%
no TopMetal2 (own)       not run                               pass, nothing in the keep-out
DRC, LVS                 clean, clean                          clean, clean
gatesim, equiv, rtl,     pass                                  pass
structure, crossings
power, IR drop           47.5 mW, 1.09 mV (0.09%)              47.5 mW, 0.61 mV (0.05%)
=======================  ====================================  ====================================

Diagnosis
---------

Every slew and load fault lies on a net into an enclosed place: the pocket
that octant table 0 leaves above it in row 2, or a 60 um channel between
two macros of rows 2 and 3, which opens to a spine at one end only. A cell
400 um deep in such a channel meets its driver in the spine through a
wire that the flow's estimate underrates. The clock-pin slew comes from
the same geometry: a leaf buffer in one spine drove a few registers of its
gate in the other spine, across two macro rows.

The scan ports lost their buffers to timing repair, which removes buffers
it finds useless. The hold misses are paths that the flow saw met with its
0.1 ns margin; sign-off's extraction reads them up to 0.23 ns worse.

Fixes
-----

- The pockets beside the short macros of rows 2 and 3, and the channels
  between neighbouring macros of those rows, are blocked for cells
  (``flow/floorplan.tcl``).
- Every region of a gate's sinks gets its own clone, however few sinks it
  holds (``flow/cts.tcl``).
- Port buffers are set dont_touch once the chains are stitched
  (``flow/scan_stitch.tcl``).
- Every ``repair_design`` keeps 20% slew and load margin
  (``SLEW_MARGIN``, ``CAP_MARGIN``).
- The remaining hold misses are left to the timing ECO on the routed
  database, which times with sign-off's own parasitics.
