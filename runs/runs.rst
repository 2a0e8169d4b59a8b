Flow runs
=========

Each row is one run of the flow in ``flow/``, from the project's root with 4
threads, or 8 from the clock tree on. Timing is at the slow corner with the
functional SDC, 5% derate and 0.3 ns setup uncertainty. Before the clock
tree it rests on placement parasitics and ideal clocks, and hold is the
worst of the slow and fast corners. From the clock tree on, clocks are
propagated, parasitics come from placement or the global routes as the row
says, and hold is the worst of both corners and both modes. Area is the
standard cell area without the macros.

.. list-table::
   :header-rows: 1

   * - date
     - netlist
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (um2)
     - record
   * - 2026-12-25
     - development, 11,700 cells
     - power grid failed (PDN-0179)
     -
     -
     -
     - not run
     - not run
     -
     - power_grid.rst
   * - 2026-12-25
     - development, 11,700 cells
     - global placement, routability mode (364 s), stitching failed
     -
     -
     -
     - not run
     - not run
     -
     - global_place_routability.rst
   * - 2026-12-25
     - development, 11,700 cells
     - global placement (156 s)
     - -0.94
     - -11.6
     - -0.66
     - not run
     - not run
     - 210,592
     - global_place_routability.rst
   * - 2026-12-25
     - RTL of 17:01, 95,109 cells
     - detailed placement
     - 0.325
     - 0.0
     - -0.665
     - not run
     - not run
     - 768,032
     - synthesis.rst, first_placement.rst
   * - 2026-12-25
     - RTL of 17:01, 95,109 cells
     - global placement, ``make ci-flow`` passed in 512 s
     - 0.331
     -
     - -0.673
     - not run
     - not run
     - 764,653
     - first_placement.rst
   * - 2026-12-25
     - RTL of 17:32, 93,710 cells
     - detailed placement, ``make ci-flow`` passed in 468 s
     - 0.389
     - 0.0
     - -0.659
     - 0 (estimate before the tree)
     - not run
     - 763,120
     - first_placement.rst
   * - 2026-12-25
     - RTL of 18:04, 93,037 cells
     - detailed placement, ``make ci-flow`` passed in 400 s
     - 0.798
     - 0.0
     - -0.668
     - not run
     - not run
     - 753,976
     - first_placement.rst
   * - 2026-12-25
     - RTL of 17:32, 93,710 cells
     - stock clock tree and repair, fresh session
     - 0.247
     - 0.0
     - -1.746
     - not run
     - not run
     -
     - cts_trial.rst
   * - 2026-12-25
     - RTL of 18:04, 93,037 cells
     - clock tree of the plan and repair, fresh session
     - 0.475
     - 0.0
     - 0.013
     - not run
     - not run
     - 826,142
     - clock_tree.rst
   * - 2026-12-25
     - RTL of 18:04, 93,037 cells
     - global route and antenna repair (77 min), fresh session
     - 0.050
     - 0.0
     - 0.008
     - 0
     - not run
     -
     - first_route.rst
   * - 2026-12-25
     - RTL of 18:04, 93,037 cells
     - clock tree with ``scan_en`` and fanout repair, fresh session
     - 0.426
     - 0.0
     - 0.012
     - not run
     - not run
     -
     - first_route.rst
   * - 2026-12-25
     - RTL of 18:04, 93,037 cells
     - detailed route, fill and GDS, extracted, fresh session
     - -0.291
     - -1.88
     - -0.264
     - 0
     - 0 (router)
     - 830,828
     - first_route.rst
   * - 2026-12-25
     - RTL of the freeze (f69b8ad), 92,713 cells, outline 3,130 x 2,408 um
     - run A: gates where placed, detailed route, fill, GDS (40 min on 8 threads), sign-off
     - 0.256
     - 0.0
     - -0.040
     - 0
     - 0
     - 855,885
     - freeze_routes.rst
   * - 2026-12-25
     - RTL of the freeze
     - clock tree stage only, four placements of the gates (runs C, E1, E2, E3)
     -
     -
     -
     - not run
     - not run
     -
     - clock_tree_regions.rst
   * - 2026-12-25
     - RTL of the freeze
     - run E3: gates cloned for regions of 16 sinks or more, planned grid, routed, sign-off
     - 0.275
     - 0.0
     - -0.126
     - 0
     - 0
     - 846,624
     - freeze_routes.rst
   * - 2026-12-26
     - RTL of the freeze
     - run G: enclosed areas blocked, gates cloned for every region, routed (54 min on 8 threads), sign-off's parasitics
     - -1.266
     - -5.64
     - 0.008
     - 0
     - not run
     - 850,509
     - timing_eco.rst
   * - 2026-12-26
     - RTL of the freeze
     - run G with the timing ECO (variant repair, full reroute, 28 min), sign-off on the final layout
     - -0.441
     - -1.563
     - 0.044
     - 0
     - 0
     - 851,576
     - timing_eco.rst
   * - 2026-12-26
     - RTL of the freeze
     - run G with the ECO that balances the clock on sign-off's parasitics (variant repair2, 35 min on 7 threads), sign-off of slack, clocks and electrical
     - -0.054
     - -0.064
     - 0.020
     - 0
     - not run
     -
     - clock_balance_eco.rst
   * - 2026-12-26
     - RTL of the freeze, commit a3124dd
     - clean rebuild by make signoff (2 h 50 min on 8 threads), first ECO, sign-off OPEN
     - -0.600
     -
     - 0.065
     - 0
     - 0
     - 851,594
     - clean_rebuilds.rst
   * - 2026-12-26
     - RTL of the freeze, commit 1415686
     - clean rebuild by make signoff (2 h 52 min on 8 threads), ECO with clock balance and load repair; sign-off PASS with the pending rows cleared
     - 0.025
     - 0.0
     - 0.049
     - 0
     - 0
     - 852,654
     - clean_rebuilds.rst
   * - 2026-12-26
     - RTL of the freeze, commit 1415686 base
     - incremental timing ECO on the rebuild's routed base (variant ecoinc3, 10.4 min on 4 threads), sign-off of slack, clocks, electrical, routing and antennas
     - 0.251
     - 0.0
     - 0.026
     - 0
     - 0
     -
     - timing_eco_incremental.rst
   * - 2026-12-26
     - RTL of the freeze
     - run K: fitted layer RC, shared trunk, lane power registers held at the edge of S1; global route stopped (FLW-0953, an SRAM pin's diode legalized 70 um away)
     -
     -
     -
     - not run
     - not run
     -
     - worst_paths.rst
   * - 2026-12-26
     - RTL of the freeze
     - run K2: power registers only held, gates cloned for both halves of S1; global route and its repair (estimate)
     - 0.266
     - 0.0
     - -0.016
     - 0
     - not run
     -
     - layer_rc.rst
   * - 2026-12-26
     - RTL of the freeze
     - run K3: power and power_moved held in the spines; routed base, sign-off of slack, clocks and electrical before the ECO (3 clock pins and 10 electrical misses)
     - 0.290
     - 0.0
     - 0.041
     - 0
     - 0
     -
     - clock_trunk.rst
   * - 2026-12-26
     - RTL of the freeze
     - run K3 with the incremental ECO and its generic repair_design (10.9 min on 8 threads); sign-off FAIL on the crossbar gates' enable and its new buffer's load
     - -0.296
     - -0.55
     - 0.008
     - 0
     - 0
     -
     - timing_eco_incremental.rst
   * - 2026-12-26
     - RTL of the freeze
     - a second ECO round on the first; the generic repair_design did the same again
     - -0.862
     - -3.11
     - 0.074
     - 0
     - 0
     -
     - timing_eco_incremental.rst
   * - 2026-12-26
     - RTL of the freeze
     - run K3 with the ECO of commit 95ff43c (no generic repair_design, slew threshold 2.1 ns), sign-off of slack, clocks and electrical all pass
     - 0.307
     - 0.0
     - 0.013
     - 0
     - 0
     -
     - timing_eco_incremental.rst
   * - 2026-12-26
     - RTL of the freeze, commit 95ff43c
     - clean rebuild by make signoff (2 h 16 min on 8 threads), fitted RC, shared trunk, lane registers held, incremental ECO; SIGNOFF PASS
     - 0.255
     - 0.0
     - 0.064
     - 0
     - 0
     - 848,522
     - clean_rebuilds.rst
   * - 2026-12-26
     - RTL of the freeze, commit d3e0e45
     - release 1.0: clean make signoff of both revisions (1 h 58 min on 15 CPUs); SIGNOFF PASS under the release bars for the base and the ECO revision (170 buffers added)
     - 0.255
     - 0.0
     - 0.064
     - 0
     - 0
     - 848,522 (ECO revision 851,012)
     - clean_rebuilds.rst
   * - 2026-12-26
     - RTL of the freeze, commit 70a46bf (planned tree buffers), run T1
     - timing ECO from release 1.0's placement; sign-off checks power, slack, clocks, electrical, routing and IR passed; 40.94 mW
     - 0.612
     - 0.0
     - 0.138
     - 0
     - not run
     - 817,705
     - power_recovery.rst
   * - 2026-12-26
     - gated RTL, commit a2d1161, 47,873 cells without buffers, run I1
     - timing ECO and the ECO revision; full sign-off of the base passed but ``rebuilt`` (no views there); 35.59 mW
     - 0.222
     - 0.0
     - 0.078
     - 0
     - 0
     - 818,144 (ECO revision 820,713)
     - power_recovery.rst
   * - 2026-12-27
     - gated RTL, commit 4c0bfbf
     - clean make signoff (2 h 33 min); SIGNOFF PASS under the release bars for both revisions; the tie check and the hand-off SDC check failed
     - 0.222
     - 0.0
     - 0.078
     - 0
     - 0
     - 818,144 (ECO revision 820,713)
     - clean_rebuilds.rst
   * - 2026-12-27
     - gated RTL, tie step of commit 5a5d237 and ECO of commit ea5f8d9, run J1
     - tree stage from I1's placement to both final layouts; tie check, antenna and views passed; 35.51 mW
     - 0.243
     - 0.0
     - 0.115
     - 0
     - 0
     - 819,697 (ECO revision 822,282)
     - power_recovery.rst
   * - 2026-12-27
     - gated RTL, commit ea5f8d9
     - clean make signoff (2 h 51 min); both sign-off runs failed only the record check, 1,048 excepted endpoints against 1,044 recorded; every project check passed on both final layouts
     - 0.243
     - 0.0
     - 0.115
     - 0
     - 0
     - 819,697 (ECO revision 822,282)
     - clean_rebuilds.rst
   * - 2026-12-27
     - gated RTL, commit 97fd0a8, release 1.1
     - clean make signoff (2 h 59 min); SIGNOFF PASS under the release bars for both revisions, record matched; every project check passed; final databases equal run J1's
     - 0.243
     - 0.0
     - 0.115
     - 0
     - 0
     - 819,697 (ECO revision 822,282)
     - clean_rebuilds.rst
   * - 2026-12-27
     - repaired RTL, commit b7f5c61, release 1.2
     - clean make signoff (3 h 54 min); SIGNOFF PASS under the release bars for both revisions, record within 2% of release 1.1's figures; every project check passed
     - 0.253
     - 0.0
     - 0.104
     - 0
     - 0
     - 822,292 (ECO revision 824,875)
     - clean_rebuilds.rst
