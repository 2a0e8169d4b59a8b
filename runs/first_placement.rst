First placement of the full RTL
===============================

This run took the full RTL, as it stood at 17:01 while the units were still
being edited, through synthesis, the floorplan, global placement with scan
stitching, and detailed placement. It decided that the floorplan, pins and
constraints hold as planned and that the block closes setup at placement
without changes. You can repeat it with::

  make ci-flow
  make place

Both commands ran on 4 threads. ``make ci-flow`` stops at global placement
and runs the CI checks, and ``make place`` goes on to detailed placement and
writes the timing report and the picture.

Results
-------

===============================================  ===============  ===============
figure                                           global place     detailed place
===============================================  ===============  ===============
instances                                        56,481           56,692
standard cell area (um2)                         764,800          768,000
utilization, core less the keep-out              0.541
setup WNS, slow, func (ns)                       -0.025           0.325
setup TNS, slow, func (ns)                                        0.0
hold WNS, slow / fast, func, ideal clock (ns)    -0.663 / -0.269  -0.665 / -0.270
setup WNS, slow, shift (ns)                      6.958
===============================================  ===============  ===============

Timing uses the functional SDC at the slow corner with 5% derate and 0.3 ns
setup uncertainty, on placement parasitics and ideal clocks. The hold
figures are the SRAM data inputs (``B_DIN`` needs 0.40 ns of hold), which
the clock tree stage must repair. Global routing was not run, so there is no
overflow figure yet.

The worst setup paths after detailed placement, from
``place_worst_paths.txt``::

  Startpoint: u_fft.u_work_bank3.u_macro
  Endpoint: u_fft.u_crossbar.bank_data[109]$_DFF_P_
     7.888    7.888 ^ u_fft.u_work_bank3.u_macro/A_DOUT[13] (RM_IHPSG13_2P_1024x32_c2_bm_bist)
                                     0.325   slack (MET)

===================================================  ===========================================  =========
start                                                end                                          slack (ns)
===================================================  ===========================================  =========
``u_fft.u_work_bank3.u_macro`` (read access 7.89)    ``u_fft.u_crossbar.bank_data[109]``          0.32
``u_accumulator.u_lane3.magnitude_real[7]``          ``u_accumulator.u_lane3.power[27]``          0.34
accumulator lane 3 squares                           ``u_accumulator.u_lane3.power[26:29]``       0.34 to 0.39
peak search sum                                      ``u_peak_search.acc[12:18]``                 0.43 to 0.44
===================================================  ===========================================  =========

The first path is the SRAM read that the plan counts on: 7.89 ns of access
leaves 1.3 ns for the wire and the register, and placement used all but
0.3 ns of it. The register that takes W3's data is not at the bank. W3's pin
``A_DOUT[13]`` is at (2275.8, 415.2) and the register at (666.2, 430.9), next
to W2, because it sits in the crossbar and not in the bank's own pipeline
stage. The plan places every SRAM output register at the macro's pins.

A rerun on the RTL as it stood at 17:32 placed those registers closer. Its
worst SRAM read slack after detailed placement is 1.18 ns (W3), 1.28 ns (W1)
and at least 1.43 ns for every other bank, and its worst path is now the
peak search sum (``u_peak_search.step[1]`` to ``u_peak_search.acc[33]``,
0.39 ns). An inclusive region along each bank's pin edge, holding the 480
registers that take SRAM read data, was tried on that netlist and stopped
global placement::

  [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being nan.

So the flow holds no registers at the banks, and you should watch the SRAM
read slack at each stage. On the RTL of 18:04 the worst path after detailed
placement is the squaring in accumulator lane 0
(``u_accumulator.u_lane0.magnitude_real[3]`` to
``u_accumulator.u_lane0.power[28]``, 0.80 ns), ahead of the peak search sum
(0.84 ns).

==========================================  ==============  ==============  ==============
figure                                      RTL of 17:01    RTL of 17:32    RTL of 18:04
==========================================  ==============  ==============  ==============
cells after synthesis                       95,109          93,710          93,037
cells without buffers                       46,072          45,367          45,083
flops                                       4,758           4,758           4,651
instances after detailed placement          56,692          55,942          55,448
setup WNS at global placement (ns)          -0.025          0.323           -0.087
setup WNS after detailed placement (ns)     0.325           0.389           0.798
worst SRAM read slack, detailed (ns)        0.325 (W3)      1.183 (W3)      not measured
``make ci-flow`` time, 4 threads            512 s           468 s           400 s
==========================================  ==============  ==============  ==============

Global route estimate
---------------------

Global routing was run once on the detailed placement of the 17:32 RTL, in a
session of its own with the layer adjustments of ``flow/fastroute.tcl``
(before the clock tree, so the clock nets are routed unbuffered). It ended
with no overflow after its extra iterations, in 13 s::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  Metal2          339285         89498           26.38%             0 /  0 /  0
  Metal3          610189        149860           24.56%             0 /  0 /  0
  Metal4          820974         66735            8.13%             0 /  0 /  0
  Metal5         1104839         94230            8.53%             0 /  0 /  0
  Total          2875287        400323           13.92%             0 /  0 /  0
  [INFO GRT-0018] Total wirelength: 3731155 um

Checks
------

All CI checks passed on this database after one fault of the floorplan check
itself was fixed: it counted the supply pins ``VDD`` and ``VSS`` on
TopMetal1 as signal pins with no side::

  FAIL: every pin on its side (misplaced: {VSS (no pin or no side)} {VDD (no pin or no side)})

The check now skips supply pins. The early sign-off run on the global
placement then failed only its ``sdc`` check, because the limits give no
budget for the scan ports in either mode, nor for the functional ports in
shift mode::

  fail input_delay/func: scan_in[0], scan_in[1], scan_in[2] and 4 more: no [[timing.port]] gives input_ns

Both SDC files now give every scan port 5 ns, and with matching
``[[timing.port]]`` entries in a scratch copy of the configuration the early
run passed ``constrained``, ``exceptions`` and ``sdc``. The project's
configuration still needs those entries.

Not run: clock tree, global routing and everything after it. The figures
rest on the kit's SRAM Liberty views.
