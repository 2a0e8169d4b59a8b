Shared clock trunk
==================

Until commit bd04b6b the ``clk`` trunk ran from the pocket to the centre of
S1, and two branches ran from there along S1 to the feet of the risers and
up them to S2. S1's registers were tapped at the centre of S1 and S2's at
the top of the risers, so the two spines shared only the first two
buffers. The tree stage then padded the S1 branches with balance buffers to
meet S2's later arrival, and the paths between the spines saw the 5% OCV
derate on all of that unshared tree.

Change
------

``flow/cts.tcl`` now builds the trunk from the pocket up S1 to the foot of
the east riser (``clk_trunk``) and up the riser to a split point at the gap
between rows 2 and 3 (``clk_split``, legalized beside the riser). At the
split, each branch gets its own ``sg13g2_buf_16``: one runs down the riser
to the S1 tap at (1,520, 585) um, one up to the S2 east tap at
(1,880, 1,735) um, both about 760 um of wire, and one west along the gap and
up the west riser to the two registers and five gates of S2 west. Clock
gates are now cloned for the west and east halves of S1 as well as for S2,
since the crossbar's gate with 457 registers across the whole of S1 had a
subtree of nine levels, 0.4 ns slower than any other, which set the
balance target. Register clock pins that still read over 150 ps of slew
after balancing get a buffer of their own at the tree stage (commit
95ff43c).

Before and after
----------------

Before is the clean rebuild of commit 1415686. After is run K3, built by
the flow of commit bd04b6b from the same synthesis and floorplan, with the
ECO of commit 95ff43c. Times are at the slow corner.

=============================================== ================= =================
figure                                          before            after
=============================================== ================= =================
branch roots at the tree stage                  0.645 to 1.706 ns 1.148 to 1.229 ns
balance buffers added by the tree stage         197               147
balance target after balancing                  2.744 ns          2.383 ns
register branch means at sign-off, routed base  2.29 to 2.95 ns   2.27 to 2.55 ns
balance buffers dropped by the timing ECO       101               24
=============================================== ================= =================

The roots of every branch now lie within 0.08 ns of each other at the
tree stage, where they spread over 1.06 ns before, so the balance buffers
left equalize only the depth of the subtrees below the gates. The tree
stage's own estimates now hold at sign-off (record Layer RC fitted to the
sign-off extraction), and the ECO drops a quarter as many buffers.

Final layouts
-------------

The clean rebuilds of commits 1415686 (before) and 95ff43c (after), each
after its timing ECO, read with the sign-off's parasitics at the slow
corner (branch means by ``scripts/correlation.tcl``, insertion by the
clock report, clock power by the sign-off at the workload's activity):

=============================================== ================= =================
figure                                          before            after
=============================================== ================= =================
``clk`` insertion, earliest to latest sink      0.862 to 2.250 ns 1.132 to 2.487 ns
``ring_clk`` insertion                          0.988 to 1.221 ns 0.356 to 1.153 ns
register branch means                           2.00 to 2.20 ns   2.25 to 2.38 ns
SRAM branch means                               1.71 to 1.82 ns   1.97 to 2.08 ns
branches                                        30                38
balance buffers in the final layout             96                123
clock power                                     12.7 mW           12.9 mW
setup WNS, slow/func                            +0.025 ns         +0.255 ns
=============================================== ================= =================

The register branches now lie within 0.13 ns of each other, against
0.20 ns, and the setup margin at slow/func grew by 0.23 ns. The tree is
0.2 ns later than before, since S1 now waits for the trunk to reach the
split. The final layout keeps more balance buffers than before, because the
eight new branches of the cloned S1 gates are small and are padded to the
latest branch, and the clock power did not fall. Fewer balance buffers
would need the small branches hung lower in the tree, which was not tried.
