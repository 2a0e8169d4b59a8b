Timing ECO on the routed block
==============================

Run G took the flow with the blocked pockets and channels and the gates
cloned for every region from placement to GDS in 54 minutes on 8 threads
(CPUs 0 to 7). Global routing ended with no overflow, and detailed routing
with no violation after three rounds of antenna repair (18 and 5 diodes).
The flow's own timing read it as met, but the sign-off's parasitics of the
routed base variant (``signoff run -D variant=base --only parasitics``)
gave::

  eco_timing: before repair slow: setup WNS -1.266 ns, TNS -5.64 ns, hold WNS 0.008 ns
  eco_timing: before repair fast: setup WNS 3.439 ns, TNS 0.00 ns, hold WNS 0.029 ns

Cause
-----

The 13 failing endpoints are the power registers of accumulator lane 0.
Their paths pass a chain of 14 ``sg13g2_buf_1`` cells named
``rebuffer*``, which the flow's setup repair had strung along a side path
(1.4 ns), and an ``sg13g2_xnor2_1`` that drives 109 fF across the rows
(1.27 ns)::

  rebuffer21637/X (sg13g2_buf_1)      0.158     7.605
  ... 12 more single-drive rebuffer cells ...
  rebuffer20493/X (sg13g2_buf_1)      0.103     9.088
  _124760_/Y (sg13g2_xnor2_1)         1.268    12.032
  u_accumulator.u_lane0.power[17]$_DFF_P_/D     12.834   slack -1.266

The base run also kept 22 outputs over 300 fF (worst 400.5 fF) and 9 pins
over the slew limit, all at the slow corner, and the written netlist tied
each scan input's port to its buffer's output (``structure``: 8 undriven
pins and 8 nets with fighting drivers).

Stage
-----

``make eco-stage`` runs ``flow/eco_timing.tcl`` on the base variant's
``6_final.odb`` with the sign-off's parasitics of each corner and writes the
variant ``repair``. It removes every rebuffer cell fed by another one (120
cells), repairs slew and load with 10% margin, then setup (0.1 ns margin)
and hold (0.08 ns margin) with the clock nets dont_touch, legalizes only
the new and resized cells, and routes the block again. Incremental global
routing stopped on the nets that buffer removal had merged (GRT-0703), so
every wire is dropped and routed afresh. The stage also names each port's
net after its port.

=======================================  ===============  ===============
figure                                   base (G)         repair
=======================================  ===============  ===============
setup WNS, func, slow (ns)               -1.266           -0.441
setup TNS, func, slow (ns)               -5.64            -1.563
hold WNS, slow and fast (ns)             0.008, 0.029     +0.044 (worst)
cells added, resized, removed                             48, 21, 120
=======================================  ===============  ===============

The base column is the ECO script's own timing with the sign-off's
parasitics, which equals the sign-off's slack check on the base variant.
The repair column is the sign-off run on the final layout.

The stage took 28 minutes on 8 threads, most of it in the full detailed
route (892 s) and three rounds of antenna repair (188 and 9 diodes),
since the fresh global route had no antenna repair of its own. The
estimate inside the stage read -0.108 ns before the reroute. After it, the
sign-off read -0.441 ns on 7 endpoints of the same lane's power path,
which now misses through its logic (about 7.5 ns of squares and sums) and
the wires from S1 to S2, not through a buffer chain. Hold is met at every
corner. The next step for this path is a pipeline register at the lane's
power output, an RTL change with this report as its reason. Repairing
antennas on the global routes inside the stage would save two detailed
routes.

