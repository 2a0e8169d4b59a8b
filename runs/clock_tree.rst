Clock tree of the plan
======================

The ``clk`` tree is built by ``flow/cts.tcl`` before the tree builder runs
and balanced by ``flow/cts_balance.tcl`` after it, in the same session. You
can repeat it from the saved placement with ``make cts-stage``, which took
182 s on 8 threads (CPUs 4 to 11).

Tree
----

The root buffer sits at the ``clk`` pin in the south pocket and drives a
trunk between T1 and T2 to the centre of S1. From there two branches run
along S1 to the feet of the risers and up them to S2. Every trunk buffer is
an ``sg13g2_buf_16``, and the sinks of ``clk`` are sorted into three regions
at y = 1,160 um (halfway between rows 2 and 3) and x = 1,128 um (halfway
between the risers).

=============  ===============  ============  ===========  ===============================
tap            place (um)       registers     clock gates  gates
=============  ===============  ============  ===========  ===============================
root           (1520, 12)
S1 centre      (1520, 585)      118           4            FFT group, work banks, octant
                                                           tables, accumulator lanes
west riser     (497, 585) and   2             1            capture banks
               (497, 1735)
east riser     (1759, 585) and  407           11           capture group, accumulator
               (1759, 1735)                                data and banks, peak search,
                                                           spectrum
=============  ===============  ============  ===========  ===============================

Each region's registers get a tap buffer of their own, whose net goes to the
tree builder with every gated net and ``ring_clk`` (``-clk_nets``,
``CTS_CLUSTER_SIZE = 8``, ``CTS_BUF_DISTANCE = 300``). The clock gates stay
on the tap nets, so that the trunk is not buffered again. A clock gate whose
registers reach down into S1 hangs on the S1 centre even if it sits in S2.
The accumulator lane gate is the one case, since its power units are in S1
and its lanes in S2.

The tree builder does not balance the branches against each other when it
is given the nets. The balancing script therefore measures the mean arrival
of every branch (each clock gate and each register tap) at the slow corner
and puts ``sg13g2_buf_2`` cells in front of the early ones, one a round,
until each is within 0.04 ns of the latest. The SRAM branches are set
0.3 ns earlier than the registers, which covers the 0.40 ns hold of
``B_DIN`` in part and gives the read path the same amount. Each SRAM also
gets an ``sg13g2_buf_8`` at its clock pins, because the builder shared one
leaf between W0 and W2 across S1 and the pin slew was 0.55 ns at the typical
corner against the macro's 0.476 ns.

After the SRAM buffers, every clock net of more than 8 loads is split by
location into groups of at most 8, each behind an ``sg13g2_buf_16``. That
step came with the routing record, where the tree builder's root of the
spectrum stream's tree was found driving 32 loads.

Clock wires are timed on Metal4 and Metal5 (``set_wire_rc -clock -layers``),
and ``flow/route_layers.tcl`` routes the clock nets on those layers. The
platform's clock wire is four times as resistive, and with it every trunk
stage took 0.3 to 0.5 ns.

Steps
-----

Each step below was judged after the tree and the balancing, on the
placement of the 18:04 RTL, at the slow corner with placement parasitics.
The first row is the stock trial on the 17:32 RTL. "Latest" is the latest
register or SRAM clock pin.

=================================================  =========  =========  ========
tree                                               mean (ns)  latest     balance
                                                              (ns)       buffers
=================================================  =========  =========  ========
stock tree, 100 um, macro tree of its own          3.02
own trunk, 200 um, platform clock wire             4.18       4.87       243
clock wire on Metal4 and Metal5, 300 um            3.18       3.77       155
lane gate on the S1 centre                         2.89       3.44       103
the same at 200 um                                 3.07       3.62       130
the same at 450 um                                 2.89       3.44       109
SRAM clock buffers (the flow as it stands)         2.86       3.32       99
=================================================  =========  =========  ========

The first run of the trunk left the register taps unbuffered::

  [WARNING CTS-0105] Net "clk_s2_east_registers18515" already has clock buffer clk_s2_east_registers18522. Skipping...

The tree builder skips a net that a resizer buffer drives, so the trunk
buffers are marked as coming from the netlist (``setSourceType NETLIST``).

Timing after the tree
---------------------

The repair in ``flow/post_cts.tcl`` found 683 hold endpoints, worst at the
SRAM inputs (``B_ADDR`` and ``B_DIN`` of W2, -1.04 ns before repair in the
second run), and inserted 894 hold buffers. A fresh session on ``4_cts.odb``
(``flow/stage_report.tcl``) now agrees with the hook within 0.003 ns:

=========================  ==========  ==========  ==========  ==========
figure (ns)                func slow   func fast   shift slow  shift fast
=========================  ==========  ==========  ==========  ==========
setup WNS                  0.475       2.829       7.577       8.923
setup TNS                  0.0         0.0         0.0         0.0
hold WNS                   0.033       0.013       0.033       0.013
mean ``clk`` arrival       2.683       1.377       2.683       1.377
mean ``ring_clk`` arrival  1.163       0.565       1.163       0.565
=========================  ==========  ==========  ==========  ==========

The trial's hook had reported hold met where a fresh session read
-1.75 ns. The hook now sets propagated clocks itself after reading the SDC,
and the two sessions agree. The trial's own cause was not reproduced.

``scripts/clock_report.py`` on ``4_cts.odb`` reads the platform's clock
wire, not Metal4 and Metal5, and so gives a later tree:

==========================  ===========  ===========  ===========
figure                      slow         typ          fast
==========================  ===========  ===========  ===========
``clk`` insertion (ns)      2.51 to 3.94 1.70 to 2.93 1.17 to 2.33
``ring_clk`` insertion (ns) 1.59 to 1.81 1.21 to 1.39 0.99 to 1.14
port registers, ``clk``,    0.436        0.329        0.259
most from the mean (ns)
worst clock-pin slew slack  0.534        0.432        0.346
(ns, W3 ``B_CLK``)
==========================  ===========  ===========  ===========

Open
----

The latest ``clk`` sink is over the 3.0 ns insertion limit at the slow
corner (``u_fft.u_crossbar.capture_leg[43]``). The spread inside the large
gated branches is 0.6 to 0.8 ns, because their H-trees cover S1 and S2 from
one gate (1,915 sinks behind the FFT group gate). The mean is under 3.0 ns,
which is what the port budgets use. After routing, on extracted
parasitics, the latest sink is at 3.27 ns. Splitting those branches at the
taps would need a clock gate for each spine, which changes the netlist, and
was not tried. The routed figures are in the routing record.
