Layer RC fitted to the sign-off extraction
==========================================

The clean rebuild of commit 1415686 read -1.16 ns of setup at slow/func on
sign-off's parasitics of its routed base, before the timing ECO, while the
tree stage had balanced its branches and met timing on its own estimates.
The branch means at the tree stage were up to 0.63 ns later than sign-off's
on the S2 side, so the balancing padded S1 to match a trunk that was not
as late as it seemed.

Fit
---

``scripts/rc_nets.tcl`` wrote, for every routed net of that base, sign-off's
extracted wire capacitance and resistance (typical SPEF, nominal RC) beside
its length on each routing layer and its cuts. ``scripts/rc_fit.py`` fitted
capacitance and resistance per micron of each layer by least squares over
the 21,181 nets of 20 um or more without Metal1, with 20 ohm a cut as
sign-off sets::

  layer       length um   C fF/um  platform  ratio  R ohm/um  platform  ratio
  Metal2         533161    0.1378    0.1691   0.81    0.4390    2.5352   0.17
  Metal3        1011988    0.1430    0.1828   0.78    0.4433    1.5433   0.29
  Metal4         573957    0.1660    0.1665   1.00    0.4377    0.6314   0.69
  Metal5         793344    0.1840    0.0857   2.15    0.4403    0.6841   0.64
  rc_fit: capacitance of the fit over the extraction, median 0.938, 10% 0.759, 90% 1.221
  rc_fit: resistance of the fit over the extraction, median 0.990, 10% 0.961, 90% 1.010

Every routing layer has about 0.44 ohm/um, a fifth to two thirds of the
platform's values, and Metal5, which carries the clock trunk, has twice the
platform's capacitance. The platform also gives each cut 2 ohm against
sign-off's 20. ``flow/layer_rc.tcl`` sets the fitted values for every stage
and report, scaled as sign-off scales its extraction (capacitance 1.12 at
slow and 0.88 at fast), placement wires on the mean of Metal2 to Metal5 and
clock wires on Metal4 and Metal5.

Before and after
----------------

``scripts/correlation.tcl`` times a stage's database as the flow does
(placement parasitics at placement and after the tree, global routes after
global routing; ideal clocks before the tree) and writes the setup slack at
slow and the hold slack at fast of every endpoint, and the mean clock
arrival of each branch of ``clk``. ``scripts/correlation.py`` compares the
worst 20 setup and hold endpoints at sign-off, and every branch, with the
stages. Sign-off's figures are those of its extraction of the routed base
before the timing ECO, read in the same way. Each cell gives the stage's
difference from sign-off, the mean over the rows and the largest.

Before is the clean rebuild of commit 1415686, with the platform's RC.
After is run K3 (record Shared clock trunk), with the fitted RC, the shared
trunk and the lane registers held in S1.

================================ ================ ================ ================
figure, stage minus sign-off     placement        tree             global route
================================ ================ ================ ================
worst 20 setup, before           +0.38 / +2.20 ns +0.59 / +2.42 ns -0.27 / +1.07 ns
worst 20 setup, after            +1.04 / +1.21 ns +0.93 / +1.06 ns +0.14 / +0.34 ns
worst 20 hold, before            +0.05 / +0.60 ns +0.17 / +0.51 ns +0.09 / +0.18 ns
worst 20 hold, after             -0.00 / -0.32 ns +0.06 / +0.13 ns +0.04 / +0.07 ns
branch means, before                              +0.29 / +0.63 ns -0.09 / -0.24 ns
branch means, after                               -0.03 / -0.11 ns +0.13 / +0.22 ns
================================ ================ ================ ================

The tree stage now reads the branch means within 0.11 ns of sign-off, so
it balances the branches itself: the timing ECO dropped 24 balance buffers
on run K3, against 101 on the rebuild of 1415686. The routed base of K3
read +0.290 ns of setup and +0.041 ns of hold at sign-off before the
timing ECO, against -1.161 and +0.030 ns before.

The worst setup paths after the change are the twiddle 3 multiplies in
the east of S1 (record Worst paths at their cause). Placement and the tree
stage read them about 1 ns better than sign-off, and global routing
0.14 ns better. On the clean rebuild of commit 95ff43c, which read the same
differences within 0.06 ns, the path to ``u_fft.u_twiddle3.partial_im[9]``
shows the cause::

  figure                                   tree stage  sign-off
  cosine_negative/Q, load                  0.058 pF    0.179 pF
  cosine_negative/Q, delay                 0.583 ns    1.109 ns
  fanout18255/X, load                      0.141 pF    0.257 pF
  launch clock at cosine_negative/CLK      2.345 ns    2.564 ns
  capture clock at partial_im[9]/CLK       2.077 ns    2.129 ns
  slack                                    +1.266 ns   +0.252 ns

The sign register's output net, which reaches both halves of the
multiply, reads three times the capacitance once routed. The stages before
global routing estimate a net as its Steiner tree, which does not see the
detours that the routes around the macros take, and a single net of that
kind costs 0.5 ns here. The rest is 0.17 ns of skew on this register pair.
Global routing, where the flow repairs timing last before the ECO, is
within 0.17 ns on average and 0.34 ns at most on these paths.

The tables in full are written by::

  python3 scripts/correlation.py SIGNOFF.csv place=PLACE.csv tree=CTS.csv groute=GRT.csv
