Proustite-CPE units
===================

This page gives the signals between the units of ``proustite_cpe``, so that
each unit can be built and tested on its own. Unless a row says otherwise, a
signal is driven from a flop in the sending unit (registered output), a
pulse is high for exactly one ``clk`` cycle, and ``held`` means stable from
the pulse that announces it until the next such pulse. The functions and
number formats are in the specification.

Clocks and resets at the top
----------------------------

The top level contains only instances and wires. It holds the two reset
synchronisers, and every unit that gates its clocks holds its own
``cpe_clock_gate`` instances.

=================== ====== ====================================================
signal              clock  meaning
=================== ====== ====================================================
``clk_reset_n``     clk    ``rst_n`` through ``cpe_reset_sync``; resets every
                           ``clk`` unit asynchronously
``ring_reset_n``    ring   ``ring_rst_n`` through ``cpe_reset_sync``; resets the
                           ring node
``rst_n``,          raw    the pins themselves, used only by ``cpe_ring_sync``
``ring_rst_n``             (each synchronised in the other domain)
``scan_mode``       static to every clock gate and reset synchroniser
=================== ====== ====================================================

Wrappers
--------

``cpe_reset_sync`` (``clk``, ``reset_n_in``, ``scan_mode``, ``reset_n_out``):
two flops named ``stage1`` and ``stage2``, cleared asynchronously by
``reset_n_in`` and loading 1; the output is ``stage2 | scan_mode``.

``cpe_sync`` (parameter ``RESET_VALUE``; ``clk``, ``reset_n``, ``d``, ``q``):
two flops named ``stage1`` and ``stage2``, reset to ``RESET_VALUE``.

``cpe_clock_gate`` (``clk``, ``enable``, ``scan_mode``, ``gated_clk``): one
``sg13g2_slgcp_1`` (GATE = enable, SCE = scan_mode). ``enable`` is sampled
while ``clk`` is low, so an enable that is high in cycle t lets the edge at
the end of cycle t through.

SRAM wrappers hold one macro named ``u_macro``, tie every BIST input low,
``A_DLY``/``B_DLY`` high and the bit masks to all ones, and pass the clock,
enables, address, write data and read data through:

* ``cpe_sram_sp1024x32`` and ``cpe_sram_sp512x32``: ``clk``, ``enable``,
  ``write``, ``address``, ``write_data``, ``read_data``. ``enable`` high with
  ``write`` low reads, with ``write`` high writes.
* ``cpe_sram_tp1024x32``: port A reads (``read_clk``, ``read_enable``,
  ``read_address``, ``read_data``), port B writes (``write_clk``,
  ``write_enable``, ``write_address``, ``write_data``).

Read data appears after the clock edge that took the address and holds until
the next read. Every user registers it in a flop beside the macro in the
next cycle. The clock of an SRAM comes from a gate whose enable is the OR of
the memory enables of the SRAMs behind it in that cycle, so a clock edge
reaches an SRAM whenever it is asked to act.

Ring node and crossing
----------------------

``cpe_ring_node`` (ring_clk) to ``cpe_ring_sync`` (ring half):

========================== ===== ==============================================
signal                     width meaning
========================== ===== ==============================================
``command_launch``         1     pulse: open a transfer to ``clk``
``command_kind``           2     1 start, 2 table write; held with the launch
``command_config``         117   configuration, held with the launch (below)
``command_table_address``  9     table address, held with the launch
``command_table_data``     32    table word, held with the launch
``command_busy``           1     a transfer is open
``crossing_blocked``       1     the ring half is cleared; refuse with 0x03
``command_dropped``        1     pulse: an open transfer was dropped
``status_update``          1     pulse: a new status arrived
``status_valid``           1     the status copy is current
``status_bundle``          88    the status copy (below)
========================== ===== ==============================================

``command_config`` is, from bit 0 upward: ``frames_minus_one`` (10),
``rate_window`` (24: start 11:0, length less one 23:12), ``order2_window``
(24), ``order4_window`` (24), ``thresholds`` (32: H2 15:0, H4 31:16),
``stream`` (3). ``cpe_ring_sync`` captures the launch's command into flops of
its ring half and holds it until the transfer closes.

``status_bundle`` is, from bit 0 upward: ``state`` (2), ``start_during_run``
(1), ``table_during_run`` (1), ``saturated`` (1), ``order`` (2),
``run_toggle`` (1, flips at every accepted start), ``estimate`` (64),
``dropped_samples`` (16), 88 bits in all.

``cpe_ring_sync`` (clk half) to ``cpe_sequencer``:

========================== ===== ==============================================
signal                     width meaning
========================== ===== ==============================================
``command_start``          1     pulse: a start arrived
``command_table_write``    1     pulse: a table write arrived
``command_config``         117   held in the ring half; read it only on
                                 ``command_start``
``command_table_address``  9     held; read it only on ``command_table_write``
``command_table_data``     32    held; read it only on ``command_table_write``
``status_bundle``          88    from the sequencer, level; the crossing sends
                                 it whenever it changes and after every
                                 crossing reset
========================== ===== ==============================================

The crossing's resets follow the specification (section Clocks, resets and
crossings): ``cpe_ring_sync`` takes ``clk``, ``clk_reset_n``, ``ring_clk``,
``ring_reset_n`` and the raw pins ``rst_n`` and ``ring_rst_n``.

Sequencer
---------

``cpe_sequencer`` drives the other units:

================================== ===== ============ ==============================
signal                             width to           meaning
================================== ===== ============ ==============================
``run_start``                      1     capture      pulse: a run starts
``frames_minus_one``               10    capture,     N - 1, held for the run
                                         estimate
``frames_log2``                    4     accumulator  ceil(log2 N), held
``frame_start``                    1     fft          pulse: transform the frame
                                                      that the capture holds
``table_write``                    1     fft          pulse: write all three tables
``table_address``,                 9, 32 fft          held with ``table_write``
``table_data``
``peak_start``                     1     peak search  pulse, with the window of the
                                                      measurement
``peak_window_start``,             12,12 peak search  held from ``peak_start``
``peak_window_length_minus_one``
``peak_threshold``                 16    peak search  H of the measurement (0 for
                                                      measurement 0), held
``stream_start``                   1     spectrum     pulse: stream the accumulator
``est_valid``, ``est_data``        1, 64 ports        the estimate
================================== ===== ============ ==============================

and receives ``frame_ready`` and the frame tag from the capture,
``frame_done`` from the accumulator, ``peak_done``, ``peak_line`` and
``peak_pass`` from the peak search, ``stream_done`` from the spectrum output,
``saturation`` from the accumulator and ``dropped_samples`` from the
capture. It issues ``frame_start`` when the capture holds a frame, the FFT is
idle (no frame started since the last ``frame_done``) and, for the first
frame of a measurement, the previous measurement's peak search and stream
are over.

Capture
-------

``cpe_capture`` inputs: ``clk``, ``clk_reset_n``, ``scan_mode``,
``smp_valid``, ``smp_i``, ``smp_q``, ``run_start``, ``frames_minus_one``,
``capture_read_enable``, ``capture_read_address`` (10) and
``capture_release`` from the FFT.

============================= ===== ===============================================
output                        width meaning
============================= ===== ===============================================
``frame_ready``               1     level: the banks hold a whole frame
``frame_measurement``         2     tag of that frame, held while ready
``frame_first``,              1, 1  first or last frame of its measurement
``frame_last``
``frame_max``                 15    the frame's block maximum M0
``capture_read_data0`` .. 3   32    bank m's read data, registered beside the
                                    macro: valid in cycle t+2 for a read
                                    requested in cycle t
``dropped_samples``           16    count of the run, saturating
============================= ===== ===============================================

``frame_ready`` falls on ``capture_release``, and the next frame's capture
may start in the next cycle. Reads are requested only while ``frame_ready``
is high.

FFT
---

``cpe_fft`` inputs: ``clk``, ``clk_reset_n``, ``scan_mode``, ``frame_start``
and the frame tag (sampled on ``frame_start``), ``capture_read_data0..3``,
``table_write``, ``table_address``, ``table_data`` and ``frame_done`` from
the accumulator.

============================= ===== ===============================================
output                        width meaning
============================= ===== ===============================================
``capture_read_enable``,      1, 10 pass 1 reads all four capture banks at one
``capture_read_address``            address (butterfly j at address j)
``capture_release``           1     pulse after the last read of pass 1
``pass6_start``               1     pulse in the cycle in which pass 6's butterfly
                                    0 registers its bank addresses (cycle 0)
``pass6_leg0`` .. 3           32    butterfly outputs of pass 6, complex, leg m
                                    of butterfly j valid in cycle j + 5
``pass6_leg_valid``           1     high in those 1,024 cycles
``frame_exponent``            5     E of the frame, valid from ``pass6_start``
``frame_first_out``,          1, 1, tag of the frame in pass 6, valid from
``frame_nonzero``,            2     ``pass6_start`` (``frame_nonzero`` is
``frame_measurement_out``           M0 != 0)
============================= ===== ===============================================

The FFT counts as busy from ``frame_start`` until ``frame_done``.

Accumulator
-----------

``cpe_accumulator`` inputs: ``clk``, ``clk_reset_n``, ``scan_mode``, the
pass-6 signals above, ``frames_log2``, and two read requests,
``peak_read_enable`` with ``peak_read_bin`` (12) and ``stream_read_enable``
with ``stream_read_bin`` (12), which are never high together and never during
pass 6.

The accumulator registers the frame tag and exponent at ``pass6_start`` and
sets its lane modes in the next cycle, four cycles before the first leg
arrives. The tag therefore has a whole cycle to cross S1 from the FFT
control.

============================= ===== ===============================================
output                        width meaning
============================= ===== ===============================================
``read_data``                 32    power of the bin requested in cycle t, valid
                                    in cycle t+2
``frame_done``                1     pulse in the cycle after the last write of
                                    pass 6
``saturation``                1     pulse: a clamp of the alignment or the sum
============================= ===== ===============================================

Lane m writes leg m of butterfly j in cycle j + 10 and so the last write is
in cycle 1,033; ``frame_done`` follows in cycle 1,034. Pass 6 thus takes 11
cycles beyond its 1,024 issue cycles.

Peak search
-----------

``cpe_peak_search`` inputs: ``clk``, ``clk_reset_n``, ``scan_mode``,
``peak_start``, ``peak_window_start``, ``peak_window_length_minus_one``,
``peak_threshold``, ``read_data``. Outputs: ``peak_read_enable``,
``peak_read_bin``, ``peak_done`` (pulse), ``peak_line`` (18, held),
``peak_pass`` (1, held).

Spectrum output
---------------

``cpe_spectrum_output`` inputs: ``clk``, ``clk_reset_n``, ``scan_mode``,
``stream_start``, ``read_data``, ``spec_ready``. Outputs:
``stream_read_enable``, ``stream_read_bin``, ``spec_valid``, ``spec_power``,
``spec_bin``, ``stream_done`` (pulse after the word of bin 4,095 was taken).
