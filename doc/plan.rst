Proustite-CPE specification
===========================

Proustite-CPE estimates the symbol rate, carrier offset and modulation order
of one captured channel for the acquisition controller. It captures frames of
4,096 complex samples, applies a nonlinearity, transforms each frame with a
memory-based radix-4 FFT and averages the power spectra of 1 to 1,024 frames.
A peak search then finds the spectral line and the noise floor in a bin
window. Three measurements run in turn (|x|^2, x^2 and x^4), and the result
leaves on a 64-bit estimate bus. The block is one flat level named
``proustite_cpe`` in IHP SG13G2, clocked at 100 MHz.

This document is the specification. The ports, registers and the ring
protocol are in the interface description, and the
reference model in ``model/`` implements every number format and scale law
given here bit for bit.

Names
-----

============================== =============================================
item                           name
============================== =============================================
level, top module              ``proustite_cpe``
ECO configuration              ``proustite_cpe_eco``
main clock                     ``clk``, 10 ns
ring clock                     ``ring_clk``, 40 ns, asynchronous to ``clk``
modes                          ``func`` and ``shift`` (both clocks at 40 ns)
corners                        ``slow_1p08V_125C``, ``typ_1p20V_25C``,
                               ``fast_1p32V_m40C``
sizing parameter               ``POINTS_PER_CYCLE`` (P), 4
throughput figures             ``FIGURE frame_cycles`` and
                               ``FIGURE points_per_cycle`` of the workload
============================== =============================================

Number formats
--------------

All samples and FFT data are two's complement. A complex word in a memory
holds the real part (I) in bits 15:0 and the imaginary part (Q) in bits
31:16.

Two operations recur below and are defined once here.

* ``round_shift(v, s)`` is ``v`` shifted right arithmetically by ``s`` bits
  after adding ``2^(s-1)``, and ``v`` itself for ``s = 0`` (round half up).
* ``sat16(v)`` clamps ``v`` to the range -32,767 to +32,767. The value
  -32,768 never appears in the FFT data, which keeps every magnitude within
  15 bits.

Nonlinearity
------------

The channelizer delivers 12-bit I and Q (``smp_i``, ``smp_q``). The
nonlinearity unit forms one 16-bit complex word a sample, selected by the
measurement that the frame belongs to.

=========== ===================================================================
measurement output (re, im)
=========== ===================================================================
0, |x|^2    ``(sat16(round_shift(I*I + Q*Q, 8)), 0)``
1, x^2      ``a = sat16(round_shift(I*I - Q*Q, 8))``,
            ``b = sat16(round_shift(2*I*Q, 8))``, output ``(a, b)``
2, x^4      from ``(a, b)`` above: ``(sat16(round_shift(a*a - b*b, 14)),``
            ``sat16(round_shift(2*a*b, 14)))``
=========== ===================================================================

Capture
-------

The capture buffer is four single-port 1024x32 banks. Sample n of a frame
(n from 0 to 4,095, counted over accepted samples) is written to capture bank
``n[11:10]`` at address ``n[9:0]``. A sample is accepted when ``smp_valid``
is high, a run is active, the capture has a frame left to take for this run,
and the banks are free. The banks are free from the start of a run, and again
as soon as the first FFT pass has read the frame that they hold. Samples
offered while the banks are not free are dropped and counted (``DROPPED``
register, 16 bits, saturating, cleared at the start of a run). A sample is
judged in the cycle after it is offered, in its pin register. The capture's
part of a run ends when pass 1 has read the last of its 3N frames; samples
offered after that, during the last peak search and stream, are ignored and
not counted.

Frames are captured in the order in which they are processed: N frames for
measurement 0, then N for measurement 1, then N for measurement 2. Each frame
is captured with the nonlinearity of its own measurement and carries a tag
with the measurement, a first-frame flag and a last-frame flag. The frame
captured while measurement m is still being transformed may therefore
already belong to measurement m+1.

While a frame is captured, the capture control also forms its block maximum
``M0``: the bitwise OR over all samples of ``v XOR (v >> 15)`` for both parts
(``v`` as 16 bits). This is the magnitude of ``v`` for positive values and
``|v| - 1`` for negative ones, and has the same bit length as the largest of
them.

FFT
---

The FFT is a 4,096-point radix-4 decimation-in-frequency transform computed
in six passes, p = 1 to 6, with one butterfly per cycle (P = 4 points per
cycle). Pass 1 reads the capture banks and writes the working banks, passes
2 to 5 run in place in the working banks, and pass 6 reads the working banks
and feeds the accumulator.

Data placement
~~~~~~~~~~~~~~

Write element n (0 to 4,095) of the working array as six base-4 digits
``d5 d4 d3 d2 d1 d0``. Element n is held in working bank
``(d0 + d1 + d2 + d3 + d4 + d5) mod 4`` at address ``n[11:2]``. In pass p the
four legs of a butterfly are the elements ``n_m = base + m * 4^(6-p)`` for m =
0 to 3, where ``base`` has digit ``6-p`` equal to 0. The four legs always lie
in four different banks, at addresses that may differ.

Pass 1 reads its legs from capture bank m at address k, for butterfly k =
0 to 1,023, because leg m is sample ``k + 1024 m``.

Butterfly order
~~~~~~~~~~~~~~~

Within a pass, butterflies are issued at one a cycle in the order of a 10-bit
counter j = 0 to 1,023. The counter's bits, taken as five base-4 digits
``j4 j3 j2 j1 j0``, fill the five digit positions of ``base`` other than
``6-p`` from the lowest upward: ``j0`` goes into the lowest free position,
``j1`` into the next and so on. For pass 1 this gives base = j, for pass 6
base = 4 j.

Block floating point
~~~~~~~~~~~~~~~~~~~~

Every pass p has an input shift ``s_p`` from 0 to 3. With ``M`` the block
maximum of the pass's input data (``M0`` of the capture for pass 1, the
output maximum of pass p-1 otherwise) and ``b`` its bit length (0 for M = 0),
``s_p = max(0, b - 12)``. Each input part is then ``round_shift(v, s_p)``,
which lies within -4,096 and +4,096.

The output maximum of a pass is the OR of ``v XOR (v >> 15)`` over both
parts of all four outputs of all its butterflies, after the twiddle multiply.
The frame exponent is ``E = s_1 + s_2 + ... + s_6`` (0 to 18).

Butterfly
~~~~~~~~~

With the shifted inputs ``x0`` to ``x3``, the butterfly forms

* ``y0 = x0 + x1 + x2 + x3``
* ``y1 = x0 - j x1 - x2 + j x3``
* ``y2 = x0 - x1 + x2 - x3``
* ``y3 = x0 + j x1 - x2 - j x3``

exactly. Every part of ``y`` lies within -16,384 and +16,384.

Twiddle factors
~~~~~~~~~~~~~~~

In passes 1 to 5, output m (1 to 3) is multiplied by ``W = exp(-j 2 pi a /
4096)`` with the angle index ``a = (m * k * 4^(p-1)) mod 4096``, where ``k``
is ``base mod 4^(6-p)`` (the digits of ``base`` below position ``6-p``).
Output 0 is never multiplied. In pass 6 all angles are 0 and the multipliers
are bypassed.

Each of the three twiddle units (one for each of m = 1, 2, 3) reads its own
copy of the octant table. The table has 512 words; word ``i`` holds
``C = min(round(32768 cos(2 pi i / 4096)), 32767)`` in bits 15:0 and
``S = min(round(32768 sin(2 pi i / 4096)), 32767)`` in bits 31:16. The host
loads it through the ring, and the three copies are written together.

The twiddle unit folds the angle index into the first octant. With the
octant ``o = a[11:9]`` and ``r = a[8:0]``, the reduced index is ``q = r``
for even ``o`` and ``q = 512 - r`` for odd ``o``. Then

* ``q = 0`` (``a`` a multiple of 1,024) is an exact unit twiddle,
* ``q = 512`` (``a`` an odd multiple of 512) uses ``C = S = 23170``,
* otherwise ``C`` and ``S`` are the halves of table word ``q``, read as
  two's complement. C and S must lie within -32,767 and +32,767, so that
  every product fits in 16 bits.

The cosine and sine of the angle, ``c`` and ``s``, follow from the octant:

=== ======= =======
o   c       s
=== ======= =======
0   C       S
1   S       C
2   -S      C
3   -C      S
4   -C      -S
5   -S      -C
6   S       -C
7   C       -S
=== ======= =======

and the product is ``re = round_shift(yr*c + yi*s, 15)``,
``im = round_shift(yi*c - yr*s, 15)``. The exact unit twiddle passes the
data unrounded: ``(yr, yi)`` for a = 0, ``(yi, -yr)`` for a = 1,024,
``(-yr, -yi)`` for a = 2,048 and ``(-yi, yr)`` for a = 3,072.

Output order
~~~~~~~~~~~~

Pass 6 leaves bin ``K`` at element ``n = digit_reverse(K)``, the base-4
digit reversal over six digits. Leg m of pass-6 butterfly j is element
``4 j + m`` and so bin ``K = 1024 m + digit_reverse5(j)``, where
``digit_reverse5`` reverses the five base-4 digits of j. Bin K is accumulated
in accumulator bank ``K[11:10] = m`` at address ``K[9:0]``.

Power accumulation
------------------

Pass 6 forms the power of each bin, ``P = yr*yr + yi*yi`` (at most 2^29),
from the butterfly outputs. The four accumulator lanes, one for each leg m,
align it and add it to accumulator bank m.

The reference exponent ``E_ref`` of a measurement is unset at its first
frame and is set to ``E + 1`` by the first frame of the measurement whose
capture maximum ``M0`` is not zero, and that frame is already aligned with
it. With ``L = ceil(log2 N)`` (0 for N = 1,
10 for N = 1,024), each frame's power is aligned as

* ``A = 0`` while ``E_ref`` is unset,
* ``A = round_shift(P, r)`` for ``r = L + 2 (E_ref - E) >= 0``,
* ``A = min(P * 2^(-r), 2^32 - 1)`` for ``r < 0``, a clamp when the product
  exceeds 2^32 - 1.

The first frame of a measurement writes ``A`` to every bin, and every later
frame writes ``min(old + A, 2^32 - 1)``. A clamp in either place sets the
saturation flag of the run. N frames of up to twice the reference amplitude
stay below 2^32.

Peak search
-----------

After the last frame of measurement m, the peak search reads the accumulator
over the window of that measurement: ``W`` bins from bin ``S`` onward,
modulo 4,096 (S from 0 to 4,095, W from 1 to 4,096). A bin ``b`` is in the
window when ``(b - S) mod 4096 < W``.

1. The line bin ``k`` is the first bin in window order with the largest
   power. The scan also sums the powers of the window (``T``, 44 bits).
2. The neighbours ``Pm = P[(k - 1) mod 4096]`` and
   ``Pp = P[(k + 1) mod 4096]`` are read, inside or outside the window.
3. The floor sum is ``F = T - P[k]`` less each neighbour that lies in the
   window, and the floor count ``c`` is ``W - 1`` less the number of those
   neighbours.
4. The line passes its threshold ``H`` (unsigned Q8.8) when
   ``P[k] * c * 256 > H * F``. This compares the line-to-floor ratio
   ``P[k] / (F / c)`` with H without a divider.
5. The line is interpolated from magnitudes. With ``b = isqrt(P[k])``, the
   side is +1 and ``a = isqrt(Pp)`` when ``Pp >= Pm``, otherwise -1 and
   ``a = isqrt(Pm)``. The offset is ``d = 0`` when ``a + b = 0``, otherwise
   ``d = floor((128 a + a + b) / (2 (a + b)))``, which is ``64 a / (a + b)``
   rounded. ``isqrt`` is the integer square root, rounded down. ``d`` lies
   from 0 to 32 when the line is a true maximum, and up to 64 when the line
   stands on a window edge and its neighbour outside the window is stronger,
   so it needs 7 bits.
6. The line position is ``(64 k + side * d) mod 262144``, in 1/64 bin.

For a tone between bins k and k+1 with a rectangular window,
``a / (a + b)`` equals the tone's distance from bin k, so the line is exact
to the resolution of 1/64 bin.

Order and estimate
------------------

The symbol rate is the line position of measurement 0. The order is 2 if the
line of measurement 1 passes threshold ``H2``, else 4 if the line of
measurement 2 passes ``H4``, else unknown. The carrier offset is taken from
the line of the deciding measurement as a signed position (``v = pos`` for
``pos < 131072``, else ``pos - 262144``) and divided with rounding:
``(v + 1) >> 1`` for order 2, ``(v + 2) >> 2`` for order 4 (arithmetic
shifts), and 0 for an unknown order. Offsets are therefore unique within
1,024 bins for order 2 and 512 bins for order 4.

The estimate word is held on ``est_data`` and announced by a one-cycle
``est_valid``. Its fields are in the interface description.

Run sequence
------------

A run starts when the host writes the start bit of ``CONTROL`` with the
octant tables loaded and the estimator not running. The start command
carries the whole configuration (frames, windows, thresholds, stream
enables) across to ``clk`` in one transfer, and the ``clk`` side holds that
copy until the run ends. A run then proceeds as follows.

1. The capture takes 3N frames in order, as fast as samples arrive and the
   banks are free.
2. The FFT transforms each captured frame, and pass 6 accumulates it. The
   first frame of measurement m > 0 waits until the peak search, and the
   stream if enabled, of measurement m - 1 have finished, because it
   overwrites the accumulator.
3. After the last frame of measurement m, the peak search runs over window
   m. The peak search over a window of W bins takes W + 86 cycles, from its
   ``peak_start`` pulse to its ``peak_done`` pulse, for any data, threshold
   and window position. ``peak_start`` follows the last frame's
   ``frame_done`` by one cycle. If the stream is enabled for m, the 4,096
   bins are then streamed on the ``spec_`` port in bin order, and the
   sequencer waits for the stream to end however long ``spec_ready`` stays
   low.
4. After measurement 2 (peak search and stream), the estimate is issued and
   the state becomes done.

A start while a run is active is ignored and flagged, and so is a table
write. The state stays done until the next start or a reset of ``clk``.

Timing of the FFT
-----------------

A pass takes at most 13 cycles from its first bank read to its last write
beyond the 1,024 issue cycles, so a frame takes at most
``6 x (4096 / P + 13) = 6,222`` cycles at P = 4. A pass starts only after the
previous pass has written its last result, because its input shift comes
from that pass's output maximum. The next frame's capture starts as soon as
pass 1 has read the capture banks, and at the full sample rate it ends during
passes 2 to 6. The sustained frame period at the full sample rate is
therefore the FFT's frame time.

Stages of passes 2 to 5, counted from the cycle in which butterfly j's bank
addresses are registered:

===== =====================================================
cycle stage
===== =====================================================
0     registered bank addresses
1     bank read, data registered at the macro
2     read crossbar and input shift
3, 4  butterfly adds, output maximum tap
5, 6  twiddle multiply, then final add and rounding
7     write crossbar, data registered at the bank
8     bank write
===== =====================================================

Pass 1 adds two transport stages from the capture banks. Pass 6 runs cycles
0 to 4 as above with the multipliers bypassed, then squares in cycle 5, sums
in 6, aligns and transports in 7 and 8, adds in 9 and writes the accumulator
in 10. Each accumulator lane counts the butterflies itself from the start of
pass 6 and issues its read of the old sum early, so the old sum is waiting
when the power word arrives. The FFT control carries an assertion that no
pass exceeds 13 cycles from its first bank read to its last write.

Every SRAM output is registered by a flop beside the macro, because the slow
corner's read access is 7.4 ns for a 1024x32 bank and 6.4 ns for the octant
table. About 1.5 ns is left for the wire after uncertainty, derate and setup.

Clocks, resets and crossings
----------------------------

``clk`` drives every unit except the ring node, which runs on ``ring_clk``.
Configuration crosses to ``clk``, and status and results cross back, each by
a toggle request and acknowledge behind two-flop synchronisers. The sending
domain loads the data one edge of its own clock before it toggles the
request, and holds it until the acknowledge returns.

Each reset pin has a synchroniser in its own domain (asynchronous assert,
release after two edges). A reset of one domain alone clears that domain and
idles both halves of every crossing without disturbing the other domain:

1. Each domain synchronises the other domain's reset pin through two flops.
   When it sees the other domain in reset, it stops taking transfers at once
   and clears its own half of every crossing synchronously.
2. A domain in reset keeps the request, acknowledge and held data that it
   sends unchanged for a while, and clears them synchronously only after the
   other domain has had time to stop: 24 ``clk`` cycles for the ``clk``
   half, 4 ``ring_clk`` cycles for the ring half. A transfer that had
   already reached the receiver is therefore applied whole or not at all.
3. A domain's half of the crossings stays cleared for as long as either
   condition holds, and both halves start again idle.

The ring node refuses every command that needs ``clk`` while its half of
the crossing is cleared, and answers that it was refused. A command in
flight when ``rst_n`` arrives is dropped and flagged, and the host repeats
it. A crossing reset also sets the table address to 0 and marks the
tables not loaded, so a start is refused until all 512 words have been
loaded again. After every crossing reset the ``clk`` side sends its current
status and last result again, and the ring side marks its copy of the status
invalid until they arrive. A run that was active when ``clk`` was reset is
flagged as aborted.

Both reset pins must be held low for at least 8 ``ring_clk`` cycles (320 ns)
with both clocks running. This covers the 24-cycle hold of the ``clk`` half
(240 ns), the 4-cycle hold of the ring half and the synchronisers. No port
accepts a transfer while the logic behind it is in reset: samples are taken
only during a run, ``spec_valid`` and ``est_valid`` are low in reset, and
the ring node forwards but decodes nothing while ``ring_clk`` is in reset.

Clock gating
------------

Coarse clock gates (``sg13g2_slgcp_1`` behind ``cpe_clock_gate``) stop the
capture, FFT, accumulator, peak-search and spectrum groups while they are
idle. An SRAM is clocked by the OR of the enables of all its users:

================ ==========================================================
SRAMs            clock enabled while
================ ==========================================================
capture banks    a frame is captured, or pass 1 reads them
working banks    the FFT runs
octant tables    the FFT runs, or a table write is pending
accumulator      pass 6 runs, the peak search runs, or the stream runs
================ ==========================================================

The FFT group has one gate for each of its units (control, crossbar,
butterfly and the three twiddle units), all on the same enable, so that each
gated subtree stays near its unit. A single gate for the whole engine gave
one subtree of 1,915 sinks across S1, whose latest sink was 3.27 ns from the
clock pin at the slow corner on the first route. These 21 gates are joined
by 12 gates by register group (section Power), 33 in all before cloning.

``scan_mode`` makes every gate transparent and holds both reset
synchronisers released.

Clock tree
----------

The ``clk`` pin is in the south pocket. The trunk runs up S1 to the foot of
the east riser and up the riser to a split point at the gap between rows 2
and 3, so S1 and S2 share the tree to there. At the split each branch has
its own driver: one runs down the riser to the tap at the centre of S1, one
up to the tap in the east of S2, both about 760 um of wire, and one along
the gap and up the west riser to the tap in the west of S2.

=============== ===================== ==================================
tap             place (um)            clock gates and registers
=============== ===================== ==================================
S1              (1,520, 585)          FFT units, work banks, octant
                                      tables, lane power units
S2 east         (1,880, 1,735)        capture, accumulator, peak search,
                                      spectrum, sequencer
S2 west         (497, 1,735)          capture banks, two registers
=============== ===================== ==================================

A clock gate whose registers lie in more than one of S1 west, S1 east (split
at the S1 tap), S2 west and S2 east is cloned for each, and every gate sits
at the middle of its registers. Each tap drives its gates and a buffer of
its own for the ungated registers, and the tree builder builds each gated
net with at most eight sinks a leaf. The branches are then balanced to the
latest register branch by ``sg13g2_buf_2`` cells in front of the early ones,
with the SRAM branches 0.3 ns earlier, which takes up part of the macros'
0.40 ns input hold and gives their read paths the same. Insertion delay is
at most 3.0 ns at the slow corner, and the tree is frozen after the base
sign-off.

Power
-----

The block draws its power at the workload's activity, which the workload
run of the testbench gives: frames captured and transformed back to back,
the FFT busy in 55% of the cycles, and the accumulator, peak search and
stream in 7% to 16%. Release 1.0 (commit d3e0e45) drew 46.55 mW in its
sign-off's power report:

================ ======= ==================================================
group            mW      content
================ ======= ==================================================
clock network    12.85   1,685 cells, 1,195 of them ``sg13g2_buf_16``
flops            11.54   4,678 flops and 21 clock gates
logic            7.42    the rest of the standard cells
SRAMs            14.74   working banks 2.72 mW each, octant tables 0.49 to
                         0.57, capture banks 0.41, accumulator banks 0.13 to
                         0.18
================ ======= ==================================================

The next revision must draw at most 41.9 mW in the base revision and
42.3 mW in the ECO revision, at least 10% less, with the same function,
outline and timing targets.

Clock tree buffers
~~~~~~~~~~~~~~~~~~

The tree builder takes the kit's largest buffer at every level unless it
is given a list. Each level here gets the smallest buffer that keeps its
slew well inside the 150 ps clock-pin limit at the typical corner, from
the kit's Liberty tables at an input slew of 80 ps:

=========== ================================ ==================== ===================
level       load                             buffer               output slew,
                                                                  typ / slow
=========== ================================ ==================== ===================
trunk, taps 700 to 1,000 um of wire          ``sg13g2_buf_16``    65 / 98 ps at 200 fF
tree        up to 8 buffer inputs and 300 um ``sg13g2_buf_8``     55 / 83 ps at 80 fF
            of wire, 80 fF
leaf        8 clock pins (24 fF) and the     ``sg13g2_buf_4``     53 to 67 / 81 to
            cluster's wire, 35 to 50 fF                           103 ps
gated root  the tree below a clock gate      ``sg13g2_buf_8``     as the tree
balance     one gate or root buffer          ``sg13g2_buf_2``     delay element
=========== ================================ ==================== ===================

A ``sg13g2_buf_4`` would reach 146 ps at the slow corner on a tree net, and
a ``sg13g2_buf_2`` 111 ps at the typical corner on a leaf of 50 fF, too
near the limit for the spread of cluster wires. The trunk and the splits
of the tap nets keep ``sg13g2_buf_16``, since they drive the long wires of
the trunk and of the gates placed in their registers' middle. Leaves keep
8 sinks, the kit's fanout limit.

Clock gating by register group
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An ungated flop draws 3 to 4 uW and a gated one 0.7 to 0.8 uW (power
report of the layout of release 1.0), and a stopped gate also stops its
part of the tree. Every group
that holds its value for long stretches of the workload therefore gets a
gate of its own, on the free ``clk`` and never behind another gate. The
rules are:

* A gate's enable is the OR of the load conditions of all its registers,
  taken in the cycle in which each register loads, so no edge that a
  register needs is removed. Every register keeps its own load condition
  inside, so it holds in every cycle in which it is read whatever the gate
  does.
* Valid bits, one-cycle pulses (``est_valid``, ``run_start``,
  ``table_write``), counters, handshake toggles and synchronisers stay on
  the free clock, so every clear, count and toggle keeps its edge.
* Every enable term is a ``clk`` register or a short cone of them; ring
  commands enter only after their synchronised toggle. The flops that feed
  an enable have resets.
* ``cpe_clock_gate`` drives the gate's test enable from ``scan_mode``, so
  every gate, clones included, is transparent in scan.
* Registers that would load in every cycle load only while valid data is
  in them. The port comparison below checks the value of every port in
  every cycle, outside its valid too.

=================================== ======= ========= ==================================
gate                                flops   workload  enable
                                            duty
=================================== ======= ========= ==================================
``u_sequencer.u_sequencer_gate``    297     0.5%      a start, a table write, an analysis
                                                      start, a peak result or a due
                                                      estimate
``u_ring_sync.u_status_gate``       84      2.4%      a status transfer starts (``clk``
                                                      half)
``u_nonlinearity.u_second_order_``  130     36.0%     a sample at the input or in stages
``gate``                                              1 and 2
``u_nonlinearity.u_fourth_order_``  180     12.0%     in the x^4 measurement, a sample
``gate``                                              in stages 3 to 5
``u_capture.u_capture_write_gate``  32      36.0%     a result for the capture banks
``u_capture.u_capture_read_gate``   128     9.0%      a capture bank read in flight
``u_twiddle1`` to ``3``             236 to  45.7%     a twiddle, angle or stage valid,
``.u_product_gate``                 246               or a table load
``u_crossbar.u_bank_read_gate``     158     45.1%     a bank read or its data in flight
``u_crossbar.u_bank_write_gate``    158     45.0%     a bank write issued
``u_crossbar.u_capture_leg_gate``   256     9.1%      pass 1
=================================== ======= ========= ==================================

Each enable is ANDed with its unit's group enable where the unit has one.
The duties are the share of the workload run's 102,431 cycles after reset
in which each enable is high, as ``make enable-activity`` measures them.
The older gates keep theirs: capture 64.7%, the FFT units 55.5%, the
working banks 54.3%, the octant tables 39.5%, the capture banks 45.0%,
peak search 12.4%, the accumulator lanes 9.1% and the stream 8.0%. With
the 12 new gates the block has 33 before cloning.

The product registers of the twiddle units are not used in pass 6, where
the multipliers are bypassed, nor between passes. The butterfly's pass
maximum still takes the held product in pass 6, but no pass uses that
maximum and the next frame's start clears it. The x^4 half of the
nonlinearity serves the x^4 measurement alone, since the other
measurements take the result of stage 3. The butterfly stays on the FFT
group's gate, because it works in every pass and only the gaps between
passes would be saved.

The status gate's enable includes the comparison of the 88-bit status
with the copy last sent. The gate's clock arrives about 1 ns before its
registers' at the slow corner, and the sign-off times every enable as a
clock-gating check, setup and hold, in both modes at every corner. A gate
whose registers lie in more than one region of the tree is cloned per
region, as before (section Clock tree).

``make port-trace-compare`` records every output port at each change and
at each rising edge of both clocks, in all 12 bench runs, and compares the
records with those of the RTL of commit b7f5c61 (release 1.2). It fails on
any difference, so a change that must keep the function, such as a gate
or a load condition, is seen to change no port in any cycle.

Tie cells
~~~~~~~~~

With a tie cell for each constant pin, the block would have 6,532 (the
netlist of release 1.0), mostly for the resets of flops that have none. After global placement each
tie cell is shared by at most 8 loads within 25 um of it. The kit's fanout
limit of 8 binds a tie's output too, while 8 inputs and their wire stay
far below its load limit. The distance keeps the added wire short and each
SRAM pin within reach of its tie for the antenna rule, and at 50 um only
280 more tie cells would go for 1.7 times the wire. On the release 1.0
placement the rule left 1,173 tie cells.

Detailed placement then moves some loads away from their tie. Before the
clock tree, a load farther than 35 um from its tie gets a tie of its own
beside it, and every tie cell is fixed in place, so that later
legalization moves only the loads. Both ECOs do the same for the loads
that their own legalization moves, since an upsized flop can move 10 um
or more. The final layout is checked to 45 um. On the placement of commit
a2d1161 this gave 308 more tie cells, 1,487 in all, with the farthest load
at 37 um.

Scan
----

Full scan uses eight chains. Chains 0 to 6 hold the ``clk`` flops and chain
7 the ``ring_clk`` flops, so no chain mixes clocks and no lockup latch is
needed. No chain ends on a synchroniser's first stage. The chains are
stitched by placement.

Size
----

The block is built with P = 4, one radix-4 butterfly a cycle, which gives a
frame of 6,199 cycles in the workload run against the 6,222 that the frame
goal allows. The counts below are of the synthesized netlist, without the
buffers that ABC inserts and that the flow removes at the floorplan, except
the last row. The synthesis of the clean rebuild of commit 95ff43c gave
44,921 cells without those buffers, and its sign-off counted 44,901 logic
cells.

=============================================== ============ ================
netlist                                         cells        source
=============================================== ============ ================
first synthesis, generic Yosys script, P = 4    39,208       units as first
                                                             written
flow synthesis, ABC area script, P = 4          45,083       ``make synth``
                                                             before the
                                                             freeze
flow synthesis at the freeze, P = 4              44,921       ``make synth``
placed cells without fill, final layout of the   60,039       sign-off's
clean rebuild of commit 95ff43c                               ``size``
FFT engine alone                                17,078       its own synthesis
four accumulator lanes alone                    about 10,400
=============================================== ============ ================

The requirements estimate about 32,000 cells, and P may be set from 2 to 4
to come nearest. Only P = 4 is built. P = 2 would need two accumulator lanes
and a butterfly that takes two cycles, so that two twiddle multipliers can
serve its three products. Taking two lanes (about 5,200 cells) and one
twiddle unit (about 4,500) from the measured count gives roughly 35,000, an
estimate that no synthesis has checked. At the freeze the flat count is
4,678 flops and 21 clock gates, and the flow adds 4,446 tie cells for
constant pins, mostly the resets of flops that have none. With the gates by
register group the count is 4,698 flops and 33 clock gates, and the shared
tie cells number about 1,500 (section Power).

RTL freeze and outline
----------------------

The RTL is frozen at the commit that gave each FFT unit its own group gate
and registered the frame tag in the accumulator. From then on an RTL change
needs a reason from a report, a review finding or a failing test, and it is
recorded in its commit.

The outline is derived from the first route's area for 52% utilization,
counted as standard-cell plus macro area over the core less the keep-out.
That route held 830,828 um2 of standard cells (fill left out) and
2,913,229 um2 of macros, 3,744,057 um2 in all, which calls for
7,200,110 um2 of core less the keep-out. The outline adds about 1.5% for
the hold and setup margins that the flow repairs to.

============================== ===================================
item                           value
============================== ===================================
die                            3,130 x 2,408 um, 7,537,040 um2
aspect                         1.30 to 1
core                           (4.80, 3.78) to (3,125.28, 2,404.08) um
keep-out                       391.25 x 481.6 um, from
                               (2,738.75, 1,926.4) um
core less the keep-out         7,305,450 um2
cells and macros at 52%        3,798,834 um2
============================== ===================================

The macro rows, the risers, the pocket and the pins keep the coordinates of
the first floorplan. The added width and height lie east of the rows and
north of row 4.

ECO revision
~~~~~~~~~~~~

The chip's floorplan revision puts the channelizer north of the block. The
ECO revision ``proustite_cpe_eco`` serves it, and is built as an ECO on the
base revision's final layout. The base revision stays as it is, and both
ship.

The sample pins move to the north edge, into the strip that the floorplan
keeps free of macros between the east end of row 4 (x 2,414.26 um) and the
keep-out (from x 2,738.75 um). They keep the order met when you walk the
boundary clockwise, so the west edge's order from south to north becomes
the north edge's order from west to east. No other pin moves.

============================== ============================================
item                           value
============================== ============================================
pins, west to east             ``smp_valid``, ``smp_i[0:11]``, ``smp_q[0:11]``
layer                          Metal2, on its tracks
pitch                          10.08 um (21 tracks)
position                       centred in the strip, at least 20 um from
                               each end
============================== ============================================

The script that moves them (``flow/eco_pins.tcl``) puts the pins from
x 2,455.20 to 2,697.12 um, about 41 um clear of row 4 and of the keep-out
(final layout of release 1.2).

The pin registers do not move. Each sample net runs south down the strip,
east of row 4, to spine S2 and then west along S2 to its register, most of
them at the west end of S2, about 3 mm in all. The ECO drives these nets
with buffers and meets the tighter budgets by buffering and resizing only.
On the final layout of release 1.2 it adds 175 buffers along them
(``doc/images/eco_sample_nets.png``), and the sample inputs keep 0.622 ns
of setup slack at slow/func.
The clock tree, the SRAMs and every flop stay: no flop is added or removed,
and no tree cell is added, removed, resized or moved. At most 3% of the
base revision's instances, fill and tap cells aside, may be resized,
moved, added or removed. The budgets of both revisions are in the
integration notes, section Port budgets.

Units
-----

================================ ============================================
module                           job
================================ ============================================
``cpe_capture``                  pin registers, nonlinearity, frame counting
                                 and tags, capture banks
``cpe_nonlinearity``             |x|^2, x^2 or x^4 as 16-bit complex
``cpe_fft``                      FFT control, crossbar, butterfly, twiddle
                                 units, working banks and octant tables
``cpe_fft_control``              pass sequencing, addresses, block exponent
``cpe_bank_crossbar``            4x4 read and write crossbars, addresses
                                 included
``cpe_butterfly``                radix-4 butterfly with input shift and
                                 output maximum
``cpe_twiddle``                  octant table read, folding, complex multiply
``cpe_accumulator``              four lanes, accumulator banks and their read
                                 port
``cpe_power_accumulate``         one lane: power, alignment, saturating
                                 read-modify-write
``cpe_peak_search``              line, floor, threshold test, interpolation
``cpe_sequencer``                run sequence, order call, estimate
``cpe_spectrum_output``          stream of 4,096 bins with a skid buffer
``cpe_ring_node``                ring packets and register file (ring_clk)
``cpe_ring_sync``                crossings between ring_clk and clk
``cpe_sram_sp1024x32``,          wrappers of the kit's SRAMs
``cpe_sram_tp1024x32``,
``cpe_sram_sp512x32``
``cpe_clock_gate``,              wrappers of the clock gate and of
``cpe_sync``,                    synchronisers
``cpe_reset_sync``
================================ ============================================

The signals between the units are given in the document Proustite-CPE units.
