Clock gates by region
=====================

The first route's latest ``clk`` sink was 3.27 ns at the slow corner,
against the limit of 3.0 ns, and it sat in the FFT group gate's subtree of
1,915 sinks. The RTL of commit f69b8ad gives each FFT unit a gate of its
own, which took the tree to 21 gates. These runs then changed only
``flow/cts.tcl`` and repeated the clock tree stage (``make cts``, 4 threads,
CPUs 8 to 11) from the same placement of that RTL on the 3,130 x 2,408 um
outline. Each figure is from the balancing report of
``flow/cts_balance.tcl`` at the slow corner with placement parasitics.

Cause
-----

With the FFT split, the latest branches were the capture gate (601 sinks,
2.87 to 3.67 ns after balancing), the accumulator lane gate (783 sinks,
2.81 to 3.55 ns) and the crossbar gate (657 sinks, 2.81 to 3.58 ns). Each of
them clocks registers in two regions. The capture gate, for instance, has
its pin registers and banks in the west of S2 and its frame counters and
dropped-sample count 2,300 um away, east of the rows::

  u_capture.frame_count[9]$_DFFE_PN0P_/CLK            3.665
  u_capture.dropped_samples[15]$_DFFE_PN0P_/CLK       3.622

  clk_s2_east18792/X (sg13g2_buf_16)          0.459    11.342
  clk_balance18835/X (sg13g2_buf_2)           0.268    11.610
  u_capture.u_capture_gate.u_gate/GCLK        0.225    11.835
  clkbuf_0_u_capture.group_clk/X              0.163    11.998
  ... six more tree levels and a repair buffer ...
  clkbuf_leaf_83_u_capture.group_clk/X        0.410    13.308

A second cost lay on the trunk. The net at the centre of S1 drove both riser
feet, the S1 register tap and eight S1 gates, so the fanout split put a
buffer (``clk_split18815``, 0.26 ns) ahead of every S2 branch.

Attempts
--------

=====================================================  ==========  =========  ========
tree                                                   target      latest     balance
                                                       mean (ns)   (ns)       buffers
=====================================================  ==========  =========  ========
gates where the placer left them                       3.123       3.671      172
each gate at the centroid of its sinks                 3.308       3.878      not run
gate at the middle of its sinks' box, tap nets built   3.726       4.264      309
by the tree builder
gate at the middle of its sinks' box                   3.369       3.863      242
the same, gates cloned by region, S1 local buffer      2.781       2.903      162
=====================================================  ==========  =========  ========

The centroid run was stopped before balancing, so its figures are the
target and latest sink before it. Moving a gate alone does not help,
because a gate whose sinks span the die keeps the skew of its subtree
wherever it stands. Handing the tap nets to the tree builder made the roots
of the capture, lane and data gates up to 0.4 ns later.

Fix
---

``flow/cts.tcl`` now clones every clock gate that has 16 or more sinks in a
second region (S1, the west of S2, the east of S2). The clone takes the
gate's clock, enable and test inputs and the sinks of that region. Three
gates were cloned: the lane gate (268 sinks in S1), the capture gate (51 in
the east) and the crossbar gate (138 in the west of S2). Every gate then
moves to the middle of its sinks' bounding box, and S1 gets a local buffer
behind the trunk net, which now drives only the two feet and that buffer.
After balancing every branch's mean lies within 2.69 and 2.78 ns, and the
latest sink is ``u_fft.u_control_gate`` at 2.903 ns.

Not checked here: the routed insertion delay, which
``scripts/clock_report.py`` measures on the final layout (see the README's
run table).
