Worst paths at their cause
==========================

The clean rebuild of commit 1415686 met setup at slow/func by 0.025 ns, and
only after the timing ECO. Before the ECO, sign-off read -1.161 ns on its
routed base, and the 18 worst endpoints were all accumulator lane 0's
``power`` register (``u_accumulator.u_lane0.power[17]`` and its
neighbours), launched from the lane's ``magnitude_real`` and
``magnitude_imag`` registers.

Cause
-----

Each lane takes the magnitudes in cycle j+5, sums both squares in one
adder tree into ``power`` in cycle j+6, and carries the word to the bank in
cycle j+7 (``power_moved``), so that the crossing from S1 to S2 has a cycle
of its own. On the rebuild of 1415686 the placer put lane 0's magnitudes in
S1 (x 1,021 to 1,273 um) and its ``power`` registers in S2 (y 1,614 to
1,693 um), beside ``power_moved``. The adder tree's cycle then carried the
crossing as well, and no column crosses rows 2 and 3 at that x, so the
wires ran around the east riser. Lanes 2 and 3 had their ``power``
registers in S1.

Fix
---

``flow/lane_anchor.tcl`` holds each lane's ``power`` registers in S1 and
its ``power_moved`` registers in S2, both below the middle of the lane's
bank, while the timing-driven global placement runs, and
``flow/scan_stitch.tcl`` releases them before the chains are stitched.
Holding only ``power`` (run K2) made the placer pull ``power_moved`` into
S1 beside it, so the shifter took the crossing instead. Blocks at the edge
of S1 crowded the pins of octant table 1, whose antenna diodes were then
legalized 70 um away and the global route stopped (FLW-0953, run K), so
the blocks stand at the middle of each spine. No RTL changed, and no
pipeline register was added.

Worst 50 after the change
-------------------------

Run K3 (flow of commit bd04b6b with the ECO of commit 95ff43c), sign-off's
parasitics, slow corner, functional mode:

======================================================= ======= ================
group and cause                                         paths   slack (ns)
======================================================= ======= ================
twiddle 3 partial products, launched by the one
``cosine_negative`` register that sets the sign of
every partial product of the multiply                   46      +0.307 to +0.788
``spec_ready`` into the spectrum output registers on
the east edge, at the 4.5 ns input budget               3       +0.692 to +0.763
lane 3 ``power``, from a magnitude register that
synthesis shares between lanes 1 and 3                  1       +0.780
======================================================= ======= ================

The routed base read +0.290 ns before the ECO and +0.307 ns after it. The
lane paths, -1.161 ns before, are no longer among the worst 50 apart from
one at +0.780 ns. The twiddle multiply fills most of its cycle by design,
and its sign register fans out to 64 partial-product registers; a copy of
that register for each half of the array is the next fix at the cause if
the margin is needed, and was not made since the aim of +0.2 ns beyond the
uncertainty and 5% OCV is met. The figures of the final layout are those of
the clean rebuild in the README.
