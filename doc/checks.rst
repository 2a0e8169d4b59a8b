Project checks
==============

Proustite-CPE is signed off by the ``signoff`` command. A handful of
properties that the command does not measure are checked by the project's
own scripts in ``scripts/``: the scan chains are flushed in simulation, the
control outputs are watched for unknown values after reset, and the
utilization, the clock tree and the GDS are measured against the targets of
the requirements. Each script reports its progress, ends on one line that
starts with ``PASS`` or ``FAIL`` after its name, and exits non-zero on a
failure. A script that cannot run (a missing tool, file or report section,
or a line that it cannot parse) fails as well.

Running the checks
------------------

The targets are in ``scripts/checks.mk``, which the top Makefile includes.
Every target reads the flow's results in
``build/orfs/results/ihp-sg13g2/proustite_cpe/base`` and writes into
``build/checks``.

=============================== ===================================== ===================================
target                          input                                 run time seen
=============================== ===================================== ===================================
``check-x-after-reset``         RTL listed in ``design.json``         3 s
``check-x-after-reset-netlist`` ``6_final.v``                         12 s on a placed netlist of 56,000
                                                                      cells
``check-scan-flush``            ``3_3_place_gp.odb``                  3 min at 56,000 cells, most of it
                                                                      in the Verilator build
``check-utilization``           ``3_3_place_gp.odb``                  2 s
``check-clock-report``          ``6_final.odb`` and ``6_final.spef``  2 min at 56,000 cells (6 sessions)
``check-no-topmetal2``          ``6_final.gds``                       1 s for a 10 MB GDS
``check-density``               ``6_final.gds``                       82 s on 3 threads
``check-power-sources``         ``6_final.odb`` and                   10 s
                                ``signoff/proustite_cpe.power.toml``
``check-ties``                  ``3_3_place_gp.odb``                  under 1 min
``port-trace-compare``          RTL of this commit and of commit      2 min with both builds, 25 s
                                b7f5c61                               without
``enable-activity``             RTL listed in ``design.json``         1 min
``ring-sync-race``              ``rtl/cpe_ring_sync.sv``              20 s, most of it in the build
``checks-early``                x_after_reset, scan flush,
                                utilization and ties, after global
                                placement
``checks-final``                all eight on the final layout
``checks-tests-early``          the bad-input tests that need no
                                clock tree
``checks-tests``                every check on its bad input
=============================== ===================================== ===================================

You can point a target at another database or folder on the command line,
for example ``make check-scan-flush CHECKS_PLACED_ODB=build/orfs/results/ihp-sg13g2/proustite_cpe/base/3_place.odb``.
The variables are ``CHECKS_RESULTS``, ``CHECKS_PLACED_ODB``,
``CHECKS_CTS_ODB``, ``CHECKS_FINAL_ODB``, ``CHECKS_FINAL_NETLIST``,
``CHECKS_FINAL_SPEF`` and ``CHECKS_FINAL_GDS``. The tools run pinned to
``CHECKS_CPUS`` (``0-3`` by default) with ``CHECKS_THREADS`` threads (4).
The GDS check runs under ``$PYTHON_EXE``, which provides ``klayout.db``.

``make signoff`` runs ``checks-final`` on the final layout of each
revision: the base revision's into ``build/checks``, and the ECO
revision's, with ``CHECKS_FINAL_RESULTS`` set to its variant ``eco``, into
``build/checks-eco``. The ECO revision also gets the floorplan check in its
mode (``check-floorplan-eco``) and the share of changed cells
(``check-eco-share``), each with its bad-input test.

Scan flush
----------

``scripts/scan_flush.py`` reads a placed database in OpenROAD and traces
every chain with ``scripts/scan_chains.tcl``. A chain starts at
``scan_in[n]``, follows each scan flop's ``Q`` to the next flop's ``SCD``
through any buffers, delay cells and inverters, and must end on
``scan_out[n]``. The two-input AND gate at a chain's end, which holds
``scan_out[n]`` low while ``scan_en`` is low, is passed only when its other
input comes from the ``scan_en`` port. The trace fails on a fork, a cut, a loop, a flop whose
``SCE`` is not driven from ``scan_en``, a chain whose flops are clocked from
more than one port or from the wrong one, and a scan flop that is in no
chain.

=========== ============ =============================================
chains      clock port   flops
=========== ============ =============================================
0 to 6      ``clk``      every ``clk`` flop, split evenly
7           ``ring_clk`` every ``ring_clk`` flop
=========== ============ =============================================

The netlist is then written from the same database and simulated in
Verilator. The standard cells come from the typical Liberty file of the PDK
through Yosys ``read_liberty``, the SRAMs from the behavioural models of the PDK,
and the clock gates from ``scripts/clock_gate_model.v``, because Yosys does
not import the state table of ``sg13g2_slgcp_1``. The testbench
(``scripts/scan_flush_tb.sv``) holds ``scan_mode`` and ``scan_en`` high and
pulses both clocks together with a 40 ns period. Every chain receives the
same pattern: ``0011`` twice, the marker ``1110100``, then ``0011`` until
the longest chain has been passed with 64 cycles to spare. The flops start
from random values.

A chain passes when ``scan_out[n]`` repeats ``scan_in[n]`` exactly L cycles
later over the whole record (inverted if the trace crossed an odd number of
inverters), where L is the smallest such delay and equals the traced
length. The marker makes the delay unique, so a wrong length cannot pass
with the repeating part of the pattern.

Four-state simulation after reset
---------------------------------

``scripts/x_after_reset.py`` runs ``scripts/x_after_reset_tb.sv`` in Icarus
Verilog. Every input is driven to a known value from time zero. Both
resets are held low for 8 ``ring_clk`` cycles, the minimum length, with
``clk`` at 10 ns and ``ring_clk`` at 40 ns and offset by 7.3 ns. After
release and 4 more ``ring_clk`` cycles, the testbench sends 400 ``clk``
cycles of idle traffic: random samples on ``smp_*`` outside a run, a
toggling ``spec_ready`` and ``scan_in``, and ring packets (reads of
``IDENTITY``, ``STATUS``, ``FRAMES`` and ``TABLE_ADDRESS``, a write of
``FRAMES``, a packet for another node and a packet cut short).

The testbench samples the control outputs (``est_valid``, ``spec_valid``,
``ring_out_strobe``, ``ring_out_data`` and ``scan_out``, the last in
``func`` mode) at the falling edge of each clock, from 2 ``ring_clk``
cycles into reset to the end, and counts every sample that holds an unknown
bit.

The check passes when every count is zero and the node has answered at
least one ``IDENTITY`` read with ``0x43504531`` and response ``0x01``,
which shows that the traffic reached the design. Unknown bits on
``est_data``, ``spec_power`` and ``spec_bin`` are reported but not judged.

Icarus cannot elaborate every construct of the RTL, so the RTL is first
elaborated by Yosys (``read_slang``, ``proc``, ``opt_expr -mux_undef``)
into plain Verilog. Note that this turns every ``if`` and ``case`` into
multiplexers, so an unknown condition gives an unknown result where an RTL
simulator would take the ``else`` branch. The simulation is therefore as
pessimistic as a gate-level one. The SRAMs use the PDK models with
``FUNCTIONAL`` defined, and the clock gate uses the PDK cell model. For a
netlist, every cell comes from the Verilog models of the PDK, with a 100 ps
delay added to each flop and latch output in a copy under ``build/checks``.
Without it, flops behind the zero-delay clock tree sample data that has
already changed in the same time step.

Utilization
-----------

``scripts/utilization.tcl`` divides the standard-cell and macro area by the
core area less the keep-out, which is the plan's definition. Fill and
decap cells are left out. The keep-out is the hard placement blockage that
covers the north-east corner of the core, and only its part inside the core
is subtracted. The script prints the die, the core and the keep-out it
used, and the figure over the whole core beside the plan's figure. It
fails above 52% (``UTILIZATION_LIMIT`` in the environment changes the
limit).

Clock report
------------

``scripts/clock_report.py`` runs ``scripts/clock_report.tcl`` once for each
mode (``func``, ``shift``) and corner (``slow_1p08V_125C``,
``typ_1p20V_25C``, ``fast_1p32V_m40C``), with one corner loaded per
session and the clocks propagated. It reads the SPEF when it exists and
otherwise estimates the wires from placement, and it says which.

Each tree is traced forward from its port through buffers, inverters, delay
cells and clock gates. Every other pin on a tree net is a sink.

* Insertion delay is the late arrival of the rising edge at every sink. It
  must be at most 3.0 ns at the slow corner for ``clk`` and ``ring_clk``.
* Port-register skew is the spread of the same arrival over the registers
  that capture a data input or launch a data output, and its largest
  distance from their mean. It is reported, and ``signoff`` judges it.
* Slew is read at every pin of every tree net by
  ``report_check_types -max_slew -net``, against the limit that STA applies
  to the pin. The SDC of either mode sets no
  ``set_max_transition -clock_path``, so the limits are the Liberty
  ``max_transition`` values of the pins, the SRAM clock pins included. Any
  pin over its limit fails.

Metal density
-------------

``scripts/density.py`` reads the final GDS with ``klayout.db`` and the
density rules from the PDK at run time: the limits from its rule files, and
from its KLayout density deck the datatypes that count (drawing and fill,
less slits), the window size and step, and which layers have window rules.
For every metal layer from Metal1 to TopMetal1 it reports the density over
the whole block and the lowest and highest density in the deck's windows
(800 um at a 400 um step), against the rules (M1.j and M1.k to M5.j and
M5.k, the MnFil window rules, TM1.c and TM1.d). A layer over a maximum
anywhere fails, since the chip's fill can add metal but never remove it. A
layer under a minimum is reported with what the chip's fill must add. A
missing layer, any shape of the block on TopMetal2, or a deck that the
script cannot parse also fails.

TopMetal2 and keep-out
----------------------

``scripts/no_topmetal2.py`` reads the GDS with ``klayout.db``. It takes the
GDS layer numbers of TopMetal2 and TopVia2 from ``sg13g2.map`` of the
platform and counts every shape on them in the whole hierarchy, on
every datatype. It then takes the die from the boundary shape (189/4) of
the top cell, forms the keep-out as the north-east corner of one eighth of
the die width by one fifth of its height, and counts every shape and
label of any layer, except the boundary, that reaches inside it. A shape
that only touches the edge of the keep-out does not count. Any count above zero
fails.

Tie cells
---------

``scripts/tie_check.tcl`` reads a database and checks the rule of the
specification's section Power for every ``sg13g2_tiehi`` and
``sg13g2_tielo``: at most 8 loads, every load within 45 um of its tie (the
25 um of the rule and 20 um for legalization), every tie placed and with a
load, and every signal input on a net. It runs after global placement and
on the final layout.

Port records
------------

``make port-trace-compare`` builds ``tb/port_trace.sv``, which wraps the
testbench and prints every output port at each change and at each rising
edge of both clocks, once with the RTL of this commit and once with that
of ``PORT_TRACE_REFERENCE`` (commit b7f5c61, the RTL of release 1.2), and
runs every bench run on both. It fails unless every pair of records is
identical and every run ends with BENCH PASS, and when git does not find
the reference.
It shows that a change which must keep the function, such as clock gating,
changes no port in any cycle.

Crossing reset race
-------------------

``make ring-sync-race`` builds ``tb/cpe_ring_sync_race.sv`` around
``cpe_ring_sync`` alone and races each crossing's reset against a
transfer. It clears part of the configuration 0.5 ns before the
``ring_clk`` edge that loads it and then resets the ring side 0.2, 1, 3
and 8 ns after that edge, and does the same to the status and the ``clk``
side. It fails if a request toggles while its held data is not a whole
value that was offered, if ``clk`` takes a start with such a
configuration, or if the starts without a reset are not taken whole.

Enable activity
---------------

``make enable-activity`` builds ``tb/enable_activity.sv``, which wraps the
testbench, and prints for every clock gate the share of the workload run's
cycles after reset in which its enable is high. It fails when a named
enable does not exist or the run does not end with BENCH PASS.

Bad-input tests
---------------

Each check is run once on an input with a planted fault, and the test
passes only when the check fails on that fault. The inputs are made by the
scripts in ``tests/cases``, and the RTL faults are patches in
``tests/broken``.

====================== ========================================== ===================================
test                   planted fault                              expected failure
====================== ========================================== ===================================
``test-scan-flush``    one flop's scan input cut in the placed    the chain reported cut, its pattern
                       database (``scan_flush_cut_chain.tcl``)    not seen at ``scan_out``
``test-scan-flush``    chain 0's end gate opened by ``scan_mode`` chain 0 reported cut at its end
                       instead of ``scan_en`` in the placed
                       database (``scan_flush_foreign_gate.tcl``)
``test-x-after-reset`` ``est_valid`` left out of the reset in a   ``est_valid`` unknown in reset
                       copy of the RTL
                       (``x_after_reset_unreset.sed``)
``test-utilization``   core height halved                         over 52%
                       (``utilization_small_core.tcl``)
``test-clock-report``  every buffer of the ``clk`` tree removed   clock-pin slew over its limit
                       from ``4_cts.odb``
                       (``clock_report_unbuffered.tcl``)
``test-no-topmetal2``  a TopMetal2 strap, and a wire and a cell   shapes on TopMetal2 and in the
                       in the keep-out, in a small GDS            keep-out, while the clean GDS
                       (``no_topmetal2_gds.py``)                  passes
``test-density``       a solid Metal3 square over a whole         Metal3 at 100% in a window, and
                       window, and a GDS without Metal4           no shape on Metal4, while the clean
                       (``density_gds.py``)                       GDS passes
``test-floorplan-eco`` two sample pins swapped and ``est_valid``  sample pins out of order, and a
                       moved one track on the ECO revision's      pin moved from the base
                       pins (``eco_pins_swapped.tcl``)
``test-eco-share``     a sign-off report with 1,840 changed       3.03% over the 3% limit, and no
                       cells, and one without the frozen figures  frozen figures
                       (``eco_share_over.json``,
                       ``eco_share_base.json``)
``test-ties``          one tie moved 500 um, one given 9 loads,   each of the four named
                       one load cut off and one tie without loads
                       (``bad_ties.tcl``)
``port-trace-test``    the crossbar's bank read data loaded a     traces differ, first in
                       cycle early in a copy of the RTL           ``workload``
``enable-activity-``   a gate that the design lacks, and a        the build stops, and the run did
``test``               bench test that does not exist             not end with BENCH PASS
``ring-sync-race-``    each crossing's held data loaded at the    held configuration and held status
``test``               edge of its request toggle                 mixed at a toggle
                       (``ring_sync_same_edge.patch``)
====================== ========================================== ===================================

Limits
------

* The scan flush checks shifting only, not the capture of functional data.
* The four-state simulation runs idle traffic only, with no run started.
  The RTL run uses the Yosys elaboration, not the source as written.
* The clock report judges the slew of clock pins against STA's limits. It
  does not repeat the clock checks of ``signoff``. The flow writes one
  SPEF, which is read at all three corners. The PDK has no SRAM view at
  -40 C, so the fast corner reads the SRAM view at 1.32 V and -55 C.
* The GDS check does not read the keep-out from the database. It uses the
  fractions of the plan, which the floorplan script also uses.

Supply feed points
------------------

``scripts/power_sources.tcl`` finds the TopMetal1 straps of ``VDD`` and
``VSS`` in a database and writes a feed point wherever an assumed TopMetal2
line of the chip crosses a strap of its net (``VDD`` at y = 100 + 200 k um,
``VSS`` at y = 200 + 200 k um). ``make power-sources`` writes the points into
``signoff/proustite_cpe.power.toml``, which the sign-off configuration
includes as its ``[power]`` sources. ``make check-power-sources`` writes them
again from the final layout into ``build/checks`` and fails when the
committed file differs, so that the sign-off never judges the drop at points
off the straps. The script fails when a net has no strap or no feed point.

