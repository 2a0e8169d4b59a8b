Logic checks on the placed netlist
==================================

Before any routed database existed, the sign-off command's logic checks
were run on the placed database (``3_place.odb`` of the 19:00 flow run, with
scan stitched) through a scratch configuration that named it as the final
database. This showed early that the crossings needed entries and that the
netlist keeps the RTL's function.

===========  ==========  ===========================================================
check        first run   after the crossing entries
===========  ==========  ===========================================================
size         pass        (93,022 synthesized cells with buffers, ceiling 96,000)
structure    pass        no latch, loop, constant output, unread input or bad net
equiv        pass        compared with ``scan_en = 0``; scan outputs not compared
crossings    fail        pass, 6 of 6
===========  ==========  ===========================================================

The first crossings run listed 283 crossings without an entry::

  fail unlisted/func: 283 crossings with no [[crossing]] entry: ring_rst_n
  (asynchronous) to u_ring_reset_sync.stage2 (ring_clk), ring_rst_n
  (asynchronous) to u_ring_sync.u_ring_running_sync.stage1 (clk), ...

They are the four toggles of the two handshakes, the held command and
status words, and the two reset pins, each of which feeds its own reset
synchroniser and a two-flop synchroniser in the other domain. The entries
in ``signoff/proustite_cpe.toml`` name each with its scheme and reason, and
the second run passed. The shift mode was not searched, since it only
shifts the chains. These checks must be run again on the final netlist.
