Proustite-CPE interface
=======================

You drive Proustite-CPE through three interfaces: samples from the
channelizer, the register ring from the host, and the estimate and spectrum
outputs. This page gives everything that is seen at the ports and in the
registers, and what happens wherever two requests meet on one resource.

Ports
-----

=================== ===== ====== ========== =====================================
port                dir   width  clock      function
=================== ===== ====== ========== =====================================
``clk``             in    1                 main clock, 100 MHz
``rst_n``           in    1                 reset of the ``clk`` domain, low active
``smp_valid``       in    1      clk        sample strobe, at most one a cycle
``smp_i``           in    12     clk        in-phase sample, two's complement
``smp_q``           in    12     clk        quadrature sample, two's complement
``est_valid``       out   1      clk        one-cycle strobe of a new estimate
``est_data``        out   64     clk        estimate, held until the next one
``spec_valid``      out   1      clk        spectrum word offered
``spec_power``      out   32     clk        accumulated power of the bin
``spec_bin``        out   12     clk        bin number, 0 to 4,095
``spec_ready``      in    1      clk        host accepts the word this cycle
``ring_clk``        in    1                 ring clock, 25 MHz
``ring_rst_n``      in    1                 reset of the ring domain, low active
``ring_in_data``    in    8      ring_clk   ring byte from the previous node
``ring_in_strobe``  in    1      ring_clk   marks packet bytes
``ring_out_data``   out   8      ring_clk   ring byte to the next node
``ring_out_strobe`` out   1      ring_clk   marks packet bytes
``scan_en``         in    1                 scan shift enable, 0 in use
``scan_mode``       in    1                 test mode, 0 in use
``scan_in``         in    8                 scan chain inputs
``scan_out``        out   8                 scan chain outputs
=================== ===== ====== ========== =====================================

Every input goes straight into a register and every output comes straight
from a register, with two exceptions. ``spec_ready`` acts in the cycle in
which it is sampled. ``ring_in_data`` and ``ring_in_strobe`` pass one
replacement multiplexer before the ring output register, so that a byte is
forwarded one ``ring_clk`` cycle later; the 20 ns budget leaves ample room
for it, and the ring ports take no part in the ECO.

Resets
~~~~~~

Both resets assert asynchronously and release synchronously. Hold each low
for at least 8 ``ring_clk`` cycles (320 ns) with both clocks running. While
``rst_n`` is low, ``est_valid`` and ``spec_valid`` are low and samples are
ignored. While ``ring_rst_n`` is low, the ring node forwards bytes unchanged
and decodes nothing. It decodes a packet whose byte 0 arrives from the third
``ring_clk`` edge after ``ring_rst_n`` rises; an earlier packet passes
unchanged and returns response 0x00. Either reset alone leaves the other domain running; the
crossing behaviour is in the specification, section Clocks, resets and
crossings. After both resets every register reads 0 except ``IDENTITY``.
``rst_n`` alone keeps registers 0x02 to 0x07, and ``ring_rst_n`` alone
clears them. Once ``STATUS`` is valid again, ``ESTIMATE_LOW``,
``ESTIMATE_HIGH``, ``DROPPED`` and ``STATUS`` bits 0, 1 and 5 to 9 show the
``clk`` side, which ``rst_n`` clears.

Samples
-------

A sample is taken in every cycle in which ``smp_valid`` is high. Samples are
accepted only during a run, while the capture banks are free. Samples
offered during a run while the banks are full or being read by the first FFT
pass are dropped and counted in ``DROPPED``. Samples offered outside a run,
and after the first FFT pass has read the run's last frame, are ignored and
not counted.

Estimate
--------

``est_valid`` is high for one cycle when a run ends, and ``est_data`` holds
the estimate from then until the next one. ``rst_n`` clears ``est_data`` to
0.

======== ======================================================================
bits     field
======== ======================================================================
17:0     symbol-rate line position, unsigned, in 1/64 bin (measurement 0)
35:18    carrier offset, signed, in 1/64 bin (0 when the order is unknown)
37:36    order: 0 unknown, 1 order 2, 2 order 4
38       saturation: an alignment or a sum was clamped during the run
39       the line of measurement 1 passed its threshold
40       the line of measurement 2 passed its threshold
50:41    frames per measurement less one (N - 1) used by the run
63:51    estimate count, 13 bits, 0 for the first estimate after a ``clk``
         reset, wrapping
======== ======================================================================

Spectrum stream
---------------

When ``STREAM`` enables it for a measurement, its 4,096 accumulated bins are
streamed after its peak search, in bin order 0 to 4,095, before the next
measurement uses the accumulator. A word is transferred in every cycle in
which ``spec_valid`` and ``spec_ready`` are both high. While ``spec_valid``
is high and ``spec_ready`` is low, ``spec_valid``, ``spec_power`` and
``spec_bin`` hold their values. ``spec_valid`` may rise while ``spec_ready``
is low, and it never falls before its word is taken. The run waits for the
stream however long ``spec_ready`` stays low.

Register ring
-------------

The ring carries bytes on ``ring_in_data`` with ``ring_in_strobe`` and
forwards every byte, strobe included, one ``ring_clk`` cycle later on
``ring_out_data`` and ``ring_out_strobe``. A packet is seven consecutive
bytes with the strobe high. A packet may follow the previous one directly,
with no strobe-low byte between them. A byte with the strobe low ends a
packet early, and such a packet is forwarded but not acted on.

==== ===================================================================
byte content
==== ===================================================================
0    node address; this node answers to ``0x3C``
1    command: bit 7 set for a write, bit 6 zero, bits 5:0 register index
2-5  data, least significant byte first; a read sends zeros
6    response; the host sends ``0x00``
==== ===================================================================

For a packet with its address, the node replaces bytes 2 to 5 of a read
with the register's value (sampled when byte 1 arrives) and replaces byte 6
of every packet with a response code. The data bytes of a read are replaced
as they pass, also when the packet is then cut short. A read of
``CONTROL`` or ``TABLE_DATA`` returns 0, and so does a read of an index
outside the map or with command bit 6 set. Packets with other addresses
pass unchanged.

===== =====================================================================
code  response
===== =====================================================================
0x00  no node answered
0x01  done: a read returned its value, or a write was taken
0x02  busy: a transfer to ``clk`` is still open; repeat the write
0x03  refused: the ``clk`` side or its crossing is in reset; repeat later
0x04  refused: the write is not allowed now (see below), or the register
      index is not in the map
===== =====================================================================

A write is acted on when its byte 6 arrives. The commands that need
``clk`` are a ``CONTROL`` write with the start bit and a ``TABLE_DATA``
write. A register index outside the map, command bit 6 set, or a write to a
read-only register answers 0x04. Otherwise a command that needs ``clk``
answers 0x03 while the crossing is cleared, then 0x04 if it is not allowed
now, then 0x02 while a transfer is open, and 0x01 when taken. Each such
command that is taken opens a transfer to ``clk``, which closes within 6
``ring_clk`` cycles of its byte 6 with ``clk`` at 100 MHz.

Registers
~~~~~~~~~

Every register is 32 bits. Bits not listed read 0 and ignore writes.

===== ================= ====== ===============================================
index name              access fields
===== ================= ====== ===============================================
0x00  ``IDENTITY``      R      ``0x43504531``
0x01  ``CONTROL``       W      bit 0 start a run, bit 1 restart the table
                               load (address 0, tables not loaded), bit 2
                               clear the sticky flags in ``STATUS``. With
                               bits 0 and 1 together, the run starts with
                               the tables as loaded, and the load then
                               restarts.
0x02  ``FRAMES``        RW     9:0 frames per measurement less one (N - 1)
0x03  ``RATE_WINDOW``   RW     11:0 start bin S, 27:16 length less one (W - 1),
                               window of measurement 0 (|x|^2)
0x04  ``ORDER2_WINDOW`` RW     as ``RATE_WINDOW``, measurement 1 (x^2)
0x05  ``ORDER4_WINDOW`` RW     as ``RATE_WINDOW``, measurement 2 (x^4)
0x06  ``THRESHOLDS``    RW     15:0 H2, 31:16 H4, unsigned Q8.8
0x07  ``STREAM``        RW     bit m enables the stream of measurement m
0x08  ``TABLE_DATA``    W      octant word (C in 15:0, S in 31:16, two's
                               complement, each within -32,767 and
                               +32,767), written to all three tables at
                               ``TABLE_ADDRESS``, which then increments
0x09  ``TABLE_ADDRESS`` R      9:0 next table address (0 to 512), bit 16
                               tables loaded
0x0A  ``STATUS``        R      see below
0x0B  ``ESTIMATE_LOW``  R      bits 31:0 of the last estimate
0x0C  ``ESTIMATE_HIGH`` R      bits 63:32 of the last estimate
0x0D  ``DROPPED``       R      15:0 samples dropped during the last run
===== ================= ====== ===============================================

The tables count as loaded once ``TABLE_ADDRESS`` has reached 512, and the
address stops there. A further ``TABLE_DATA`` write answers 0x04.

``STATUS`` bits:

===== =====================================================================
bits  field
===== =====================================================================
1:0   state of the ``clk`` side: 0 idle, 1 running, 2 done
2     status valid: the fields from ``clk`` are current
3     dropped (sticky): a transfer to ``clk`` was lost in a crossing reset
4     aborted (sticky): a run was active when ``clk`` was reset
5     start during a run (sticky, from ``clk``)
6     table write during a run (sticky, from ``clk``)
7     saturation of the last estimate, held while a run is in progress
9:8   order of the last estimate, held while a run is in progress
10    tables loaded
===== =====================================================================

Sticky bits are cleared by a ``CONTROL`` write with bit 2, and bits 5 and 6
also by the start of a run. The node counts a run as active from the moment
it sends a start until the ``clk`` side reports the run ended, and whenever
the valid status shows running, as after a ring reset during a run. It
refuses starts and table writes itself while it counts a run as active.
Bits 5 and 6 report the same refusal on the ``clk`` side, which applies
only if a command reaches it during a run.

Where requests meet
-------------------

================================================ ============================
case                                             outcome
================================================ ============================
start while a run is active                      answered 0x04, no effect
start before all 512 table words are loaded      answered 0x04, no run
``TABLE_DATA`` write while a run is active       answered 0x04, not written
second transfer while one is open                answered 0x02, not taken
any command needing ``clk`` while ``rst_n`` or   answered 0x03, not taken
the crossing is in reset
transfer open when ``rst_n`` arrives             dropped, STATUS bit 3 set,
                                                 table address 0 and tables
                                                 not loaded
transfer open when ``ring_rst_n`` arrives        applied whole or dropped
                                                 without a flag, table
                                                 address 0 and tables not
                                                 loaded
``rst_n`` during a run                           run ends without estimate,
                                                 STATUS bit 4 set, state idle
                                                 once the status arrives again
``ring_rst_n`` during a run                      the run goes on; after the
                                                 reset STATUS is invalid until
                                                 ``clk`` sends it again
start answered 0x01 just before ``ring_rst_n``   may be lost unflagged, since
                                                 the ring reset clears STATUS;
                                                 read STATUS once it is valid
                                                 again and repeat the start if
                                                 the state is not running
configuration write during a run                 taken; it applies from the
                                                 next start
samples during pass 1 or with the banks full     dropped and counted
next measurement wants the accumulator while     the FFT waits for the stream
the stream waits on ``spec_ready``               to finish
================================================ ============================
