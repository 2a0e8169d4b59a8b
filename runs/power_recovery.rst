Power and area recovery
=======================

Release 1.0 (commit d3e0e45) drew 46.55 mW in the base revision and
46.99 mW in the ECO revision, by the sign-off's ``power`` check: typical
corner, extracted parasitics, activity of the bench's workload run on the
final netlist. Three changes followed its power report, each judged at
placement and at the tree stage, and with the sign-off's power on a routed
database:

======= ========================================================= ==============
run     content                                                   build
======= ========================================================= ==============
T1      release 1.0 placement, planned tree buffers (``make        commit 70a46bf
        cts-stage route-stage final-stage eco-stage`` from the
        release's ``3_place.odb``, 8 threads)
I1      gated RTL, shared ties and planned tree, from synthesis    commit a2d1161
        (``make synth place cts route final eco-stage``, 8
        threads)
======= ========================================================= ==============

T1 repeats what a build of commit 70a46bf gives, since that commit
changes nothing before the clock tree. The gates and the ties were built
together in I1 and are told apart by cell counts and by unit: the ties
change the area, and the gates the flop and tree power.

At the tree stage, ``flow/clock_power.tcl`` reads the stage's database at
the typical corner with placement parasitics and annotates the release
1.0 workload activity on every pin that the netlist shares with the
simulated one. It matches the sign-off's clock power on the release's
final layout to 1 uW (12.851 mW). On I1 it found only a third of the pins,
since synthesis renamed most registers, so I1 is judged by the sign-off
on the routed database alone.

Tree buffers
------------

The tree builder got no buffer list, so every buffer it placed was
``sg13g2_buf_16``: 1,195 of them, with an input capacitance of 17 fF
against the 24 fF of the eight clock pins that a leaf drives. Each level
now gets the buffer that the specification derives from its load and the
slew limit (section Power): ``sg13g2_buf_8`` for tree levels and gated
roots, ``sg13g2_buf_4`` for leaves. The trunk, the taps and the splits of
the tap nets keep ``sg13g2_buf_16``.

Clock network by level (``flow/clock_power.tcl`` on the final layouts with
the sign-off's typical SPEF and activity):

=========== ============ ============ ============ ============
level       1.0 cells    1.0 mW       T1 cells     T1 mW
=========== ============ ============ ============ ============
trunk, taps 34           0.689        34           0.691
gates       35           0.108        35           0.093
balance     123          0.331        160          0.431
tree        528          5.619        528          3.279
leaf        563          5.310        563          2.415
dummy loads 428          0.757        428          0.307
sink, SRAM  9            0.037        21           0.078
all         1,720        12.851       1,769        7.295
=========== ============ ============ ============ ============

At the tree stage (placement parasitics) the same report read 13.157 mW on
release 1.0 and 7.568 mW on T1, and 46.3 against 40.6 mW in all. The
tree's cells by size went from 1,195 ``sg13g2_buf_16``, 53 ``buf_8``,
5 ``buf_4`` and 123 ``buf_2`` to 34, 581, 620 and 160. The builder's
428 dummy loads are mostly inverters in both, but 70 of them had been
``sg13g2_buf_16``, and T1 has none of that size among them.

The tree got slower and no worse balanced. The balance target rose from
2.383 to 2.507 ns at the tree stage, and the hold repair after the tree
added 823 buffers against 688. On the routed database, with the ECO, T1
read:

================================= ============ ============
figure (sign-off)                 1.0          T1
================================= ============ ============
power                             46.55 mW     40.94 mW
clock network                     12.85 mW     7.29 mW
setup WNS, slow/func              +0.255 ns    +0.612 ns
hold WNS, fast                    +0.064 ns    +0.138 ns
clock-pin slew, typ               71.5 ps      82.5 ps
mean ``clk`` arrival, slow        2.183 ns     2.378 ns
ECO revision power                46.99 mW     41.38 mW
================================= ============ ============

Setup improved by 0.36 ns. Before the ECO's repair, sign-off's parasitics
read +0.600 ns at slow/func on T1's routed base, where release 1.0 needed
the repair to reach +0.255 ns.

Clock gating
------------

Ungated groups drew 3 to 4 uW a flop, gated ones 0.7 to 0.8 uW. Twelve
gates now clock the groups that hold their values for long stretches
(specification, section Power). The registers that loaded in every cycle
keep a load condition, which adds a multiplexer in front of about 1,900
flops: synthesis gave 47,873 cells without buffers, 2,952 more than the
freeze, with 4,694 flops and 33 gates.

Flop power by unit (sign-off's ``power/instances.tsv``, flops and
lockup latches only):

========================== ======= ======== ======= ========
unit                       1.0     1.0 mW   I1      I1 mW
                           flops            flops
========================== ======= ======== ======= ========
crossbar                   583     1.807    584     1.255
butterfly                  419     1.627    419     1.647
nonlinearity               316     1.288    316     0.484
sequencer                  292     1.204    292     0.059
twiddle 3                  249     0.862    254     0.741
twiddle 2                  243     0.854    248     0.730
twiddle 1                  239     0.799    244     0.699
capture                    258     0.768    259     0.462
ring_sync                  380     0.756    380     0.422
========================== ======= ======== ======= ========

The twiddle units gain least, since their product gate is open in 45.8%
of the cycles against the FFT gate's 55.5%. The butterfly keeps the FFT
group's gate.

The multiplexers cost setup. Before the ECO's repair, sign-off's
parasitics read +0.191 ns at slow/func on I1's routed base, against
+0.600 ns on T1, and the repair brought it to +0.222 ns. The worst path is
no longer a twiddle 3 multiply but the read of working bank 1 into the
crossbar's ``bank_data[43]``, whose register now has its load condition
in front of it; the next four worst end on the same register's other
bits.

Tie cells
---------

Each constant pin had a tie cell of its own. After global placement each
tie now serves at most 8 loads within 25 um (specification, section
Power). In I1, global placement left 917 ``sg13g2_tiehi`` and 262
``sg13g2_tielo`` for 4,446 and 2,086 constant pins, and 34 loads that
detailed placement had moved beyond 45 um of their tie got one of their
own before the tree::

  Tie share: sg13g2_tiehi after: 917 cells, 4446 constant pins, largest fanout 8, farthest load 26.13 um (4446 removed)
  Tie share: sg13g2_tielo after: 262 cells, 2086 constant pins, largest fanout 8, farthest load 23.68 um (2086 removed)
  Tie reach: 34 loads got a tie of their own

The 5,319 ties fewer free about 38,600 um2. The design area at detailed
placement was 3,662,879 um2 in I1 against 3,667,527 um2 in release 1.0:
the ties paid for the gating's multiplexers.

Result
------

================================= ============ ============
figure (sign-off)                 1.0          I1
================================= ============ ============
power                             46.55 mW     35.59 mW
clock network                     12.85 mW     5.83 mW
flops                             11.54 mW     7.98 mW
logic                             7.42 mW      7.19 mW
SRAMs                             14.74 mW     14.59 mW
setup WNS, slow/func              +0.255 ns    +0.222 ns
hold WNS, fast                    +0.064 ns    +0.078 ns
clock-pin slew, typ               71.5 ps      88.2 ps
mean ``clk`` arrival, slow        2.183 ns     2.320 ns
port-register skew                0.149 ns     0.223 ns
placed cells                      60,039       58,473
standard-cell area                848,522 um2  818,144 um2
tie cells                         6,532        1,213
clock gates, clones included      35           49
hold delay cells                  1,196        1,193
================================= ============ ============

I1's clock network by level, as in the table for T1: trunk and taps 39
cells 0.778 mW, gates 49 cells 0.123 mW, balance 197 cells 0.533 mW, tree
726 cells 3.189 mW, leaves 417 cells 1.034 mW, dummy loads 406 cells
0.143 mW, sink and SRAM buffers 33 cells 0.026 mW, 5.827 mW in all. The
gated nets are smaller, so more of the tree's cells are roots and fewer
are leaves. By size: 39 ``sg13g2_buf_16``, 792 ``buf_8``, 459 ``buf_4``
and 197 ``buf_2``.

The I1 figures are those of the sign-off run with ``--record`` and
``--only bench,size,placement,routing,power,slack,exceptions,constrained,goals,clocks,electrical``
on its final layout; every check it ran passed, and the power goal of
41.9 mW with it. The clean ``make signoff`` of commit 4c0bfbf wrote the
same final databases, byte for byte, and passed the sign-off of both
revisions under the release bars (``clean_rebuilds.rst``). Its tie check
failed on 12 loads at 47 to 51 um, against 45 um, since the legalization
after the reach step had moved them or their ties; commit 5a5d237 mends
the step but has not been built through the flow.

Ties and antennas on the full build
-----------------------------------

Run J1 built the tie step of commit 5a5d237 from I1's ``3_place.odb``
(``make cts route final eco-stage`` and the ECO revision's stage, 8 and 7
threads). The tree stage gave 308 loads a tie of their own and fixed all
1,487 ties in place, and the tie check then read every load within
37.1 um at the tree stage and 42.2 um after routing. Two misses remained.

The route left one antenna violation that its five rounds of diodes did
not mend. Net ``capture_read_data3[4]`` runs 696 um of Metal2 from the
scan input of ``capture_read_data3[0]`` to a multiplexer far south, and
joins the flop's output only on Metal3::

  Pin:   u_capture.capture_read_data3\[0\]$_DFFE_PP_/SCD (sg13g2_sdfrbpq_1)
    Layer: Metal2
      Cumulative area ratio:  618.97
      Required ratio:  200.00 (Cumulative area) (VIOLATED)

The router joined each new diode to the Metal3 side, where it protects
nothing. The timing ECO now checks the detailed wires before its global
route and gives each violating net a buffer beside its driver for the
loads over 100 um away (``flow/eco_antenna.tcl``). The net's two diodes
beside the far multiplexer go with them, since the net kept its long
Metal2 to them on the first try. With both, one round of diodes after
the ECO's reroute left no violation, and the sign-off's ``antenna`` check
passed.

The timing ECO then upsized a flop of ``bank_read_address[12]``, and its
legalization moved the flop to 50.6 um from its tie. The same flop was
one of the 12 misses of commit 4c0bfbf. Both ECOs now give each load
beyond 35 um a tie of its own after their legalization
(``flow/tie_loads.tcl``, shared with the tree stage)::

  Tie reach: 21 loads got a tie of their own
  tie_check: sg13g2_tiehi: 1162 cells, 4446 constant pins, largest fanout 8, farthest load 34.93 um
  tie_check: sg13g2_tielo: 346 cells, 2086 constant pins, largest fanout 8, farthest load 34.98 um

Only the upsized flop needed one. The other 20 lay 35.0 to 42.2 um from
their ties (9 SRAM pins, 11 flop resets), where the legalization after the
tree stage's reach had left them. The final layout is checked to 45 um, but
the step reaches every load beyond 35 um, not only those that the ECO
moved, so each of the 20 costs a tie cell for nothing.

J1's tree stage, route and both final layouts equal, byte for byte, those
of the clean ``make signoff`` runs of commit ea5f8d9 and of commit 97fd0a8,
release 1.1, whose flow is the same (``clean_rebuilds.rst``). The sign-off
figures follow, from the run of 97fd0a8, which equal those of the run of
ea5f8d9 and of J1. The power groups and the clock network are read on J1
as in the table above.

================================= ============ ============ ============
figure (sign-off)                 1.0          4c0bfbf      1.1
================================= ============ ============ ============
power                             46.55 mW     35.59 mW     35.51 mW
clock network                     12.85 mW     5.83 mW      5.74 mW
flops                             11.54 mW     7.98 mW      7.99 mW
logic                             7.42 mW      7.19 mW      7.19 mW
SRAMs                             14.74 mW     14.59 mW     14.59 mW
setup WNS, slow/func              +0.255 ns    +0.222 ns    +0.243 ns
hold WNS, fast                    +0.064 ns    +0.078 ns    +0.115 ns
clock-pin slew, typ               71.5 ps      88.2 ps      99.96 ps
placed cells                      60,039       58,473       58,720
standard-cell area                848,522 um2  818,144 um2  819,697 um2
tie cells                         6,532        1,213        1,508
balance buffers                   123          197          165
================================= ============ ============ ============

The 295 more ties take 2,142 um2 (7.26 um2 each), and the standard-cell
area is 1,553 um2 above 4c0bfbf's. The clock network by level on J1: trunk and taps
39 cells 0.761 mW, gates 49 cells 0.123 mW, balance 165 cells 0.448 mW,
tree 726 cells 3.193 mW, leaves 416 cells 1.025 mW, dummy loads 400 cells
0.161 mW, sink and SRAM buffers 35 cells 0.033 mW, 5.743 mW in all.

What failed or was left out
---------------------------

* The first lookup of annotated pins in ``flow/clock_power.tcl`` scanned
  the whole design for each unmatched name and had not ended after
  18 minutes on I1's tree stage. It now looks each name up exactly.
* Gates and ties were not routed apart, so their shares of I1's figures
  rest on the counts and the unit table above.
* A gate for the butterfly, and gates on the working banks' read and write
  clocks apart, were not built.
* The twiddle-3 sign register was not duplicated, since the twiddle 3
  multiplies are no longer the worst paths.
