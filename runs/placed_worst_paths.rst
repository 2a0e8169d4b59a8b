Worst paths after detailed placement
====================================

These are the ten worst setup endpoints of ``clk`` after detailed placement
of the RTL of 18:04, at the slow corner with the functional SDC, 5% derate,
0.3 ns setup uncertainty, placement parasitics and ideal clocks. The
excerpt is from ``place_worst_endpoints.txt``, which ``make place`` writes
with ``flow/place_report.tcl``.

::

                                       Required  Actual
  Endpoint                               Delay   Delay   Slack
  ------------------------------------------------------------
  u_accumulator.u_lane0.power[28]$_DFF_P_/D (sg13g2_sdfrbpq_1)    9.32    8.53    0.80 (MET)
  u_peak_search.acc[28]$_SDFFCE_PN0P_/D (sg13g2_sdfrbpq_1)    9.34    8.50    0.84 (MET)
  u_peak_search.acc[32]$_SDFFCE_PN0P_/D (sg13g2_sdfrbpq_1)    9.34    8.50    0.84 (MET)
  u_peak_search.acc[30]$_SDFFCE_PN0P_/D (sg13g2_sdfrbpq_1)    9.34    8.50    0.84 (MET)
  u_peak_search.acc[55]$_SDFFCE_PN0P_/D (sg13g2_sdfrbpq_1)    9.34    8.50    0.84 (MET)
  u_peak_search.acc[34]$_SDFFCE_PN0P_/D (sg13g2_sdfrbpq_1)    9.34    8.50    0.84 (MET)
  u_peak_search.acc[56]$_SDFFCE_PN0P_/D (sg13g2_sdfrbpq_1)    9.34    8.50    0.84 (MET)
  u_peak_search.acc[26]$_SDFFCE_PN0P_/D (sg13g2_sdfrbpq_1)    9.34    8.49    0.85 (MET)
  u_peak_search.acc[29]$_SDFFCE_PN0P_/D (sg13g2_sdfrbpq_1)    9.34    8.49    0.85 (MET)
  u_peak_search.acc[23]$_SDFFCE_PN0P_/D (sg13g2_sdfrbpq_1)    9.34    8.49    0.85 (MET)

The first is the power of accumulator lane 0, from the magnitude register
through the squares-and-sum adder tree. The next nine are the peak search's
threshold product, whose 62-bit accumulator is fed from the sequencer's
held threshold. Both lie in logic that the RTL pipelines for a single
cycle, and both have 0.8 ns to spare before the clock tree.
