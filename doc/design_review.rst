Design review
=============

The plan was reviewed before design work by readers who had only the
requirements and the plan, and who worked concrete cases through it. A
second reading later added the cases C1 to C6. Each row gives the failing
case, its severity, the fix now in the specification, and the test or run
that covers it. Bench runs are named by their plusargs (``tb/README.rst``
lists them), and model checks by their ``make model-check`` names.

.. list-table::
   :header-rows: 1
   :widths: 4 34 6 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - After one completed ring write, request and acknowledge are both 1.
       ``rst_n`` alone clears the ``clk`` half, which then sees a new toggle
       and applies the held write again.
     - high
     - Either reset idles both halves of every crossing, each half through
       its own clock; a transfer in flight is dropped and reported.
     - bench ``reset_sweep``: each reset alone at the minimum length in
       every cycle of a write and of a status transfer, after odd and even
       transfer counts
   * - R2
     - With N = 1,024 and a strong line, the line bin clips after about 16
       frames and the interpolation returns k + 0.5. A quiet first frame as
       reference clips every later frame.
     - high
     - Reference exponent one step above the first non-zero frame, every
       power shifted right by ceil(log2 N) with rounding, clamps and a
       saturation flag.
     - model check ``r2``; bench ``qpsk`` bit for bit at N = 2
   * - R3
     - At N = 1 the frame captured during passes 2 to 6 of the |x|^2 frame
       becomes the x^2 measurement's frame, but was captured as |x|^2.
     - high
     - Each frame is captured with the nonlinearity of its own measurement
       and tagged.
     - bench ``bpsk`` (N = 1) and ``qpsk`` (N = 2) bit for bit, order right
   * - R4
     - An offset of -10 bins puts the x^2 line at bin 4,076 and reports
       +2,038; a line at bin 0 has its neighbour outside a low-to-high
       window.
     - high
     - Signed line positions before the division; windows as start and
       length modulo 4,096; neighbours read modulo 4,096.
     - model check ``r4`` (offsets -600 to +600 bins, lines on window
       edges, a window through bin 0)
   * - R5
     - The octant tables belong to the gated FFT group, so a table load
       while idle writes nothing; the accumulator is gated while the peak
       search still reads it.
     - high
     - Every SRAM is clocked by the OR of its users' memory enables.
     - RTL assertions that no memory enable is high while its gate is shut;
       bench ``registers`` then ``tones`` (table load from reset, run)
   * - R6
     - A registered ``spec_ready`` loads bin 101 while bin 100 waits.
     - medium
     - ``spec_ready`` drives the hold enable of the output register and
       skid buffer directly.
     - bench ``stream`` (single-cycle lows, long stalls); timing of
       ``spec_ready`` in both revisions
   * - R7
     - round(32768 cos 0) = 0x8000 reads as -1.0 and negates every twiddle
       that folds to angle 0.
     - medium
     - Angles that fold to 0 take an exact unit path; table entries
       saturate at 0x7FFF.
     - model check ``r7`` (all 4,096 angles); bench ``tones`` (bins 0 and
       1,024) bit for bit
   * - R8
     - With 60 um gaps, the east riser overlaps A2 and T0, and W0 does not
       fit west of the west riser.
     - medium
     - Risers at x 447 to 547 and 1,709 to 1,809 in both rows; row 2 starts
       with a logic slot.
     - the CI floorplan check on the placed database
   * - R9
     - Counted stage by stage, pass 6 took 13 to 14 cycles.
     - medium
     - Accumulator lanes count on their own and read early; pass 6 takes 11
       cycles beyond its issue cycles.
     - RTL assertion in the FFT control; bench ``workload`` frame cycles
   * - R10
     - A goal of at most 6,222 frame cycles fails P = 2, which the
       requirements accept.
     - medium
     - The goal is 6 x (4,096 / P + 13) less the frame cycles, at least 0,
       with P from 2 to 4.
     - ``signoff run --only lock,design,bench`` and the goals of the full
       run
   * - C1
     - ``ring_rst_n`` falls 0.1 ns before the ``clk`` edge that loads a held
       write; an asynchronous clear of the held data lets the running
       ``clk`` register take a mix of old and cleared bits.
     - high
     - The receiving half stops synchronously first (the other reset seen
       through two flops); the sending half holds request and data for 24
       ``clk`` or 4 ``ring_clk`` cycles before it clears them
       synchronously.
     - bench ``reset_sweep`` and ``start_sweep``, which put ``ring_rst_n``
       in every ``ring_clk`` cycle of a table write and of a start, and the
       crossing structure in the sign-off's crossings check
   * - C2
     - After ``rst_n`` alone the ring still reads the old configuration, but
       ``clk`` has lost it, and the next run uses cleared values.
     - high
     - A start carries the whole configuration in one transfer, and ``clk``
       holds that copy for the run.
     - bench ``resets``, which ends with three starts with no configuration
       write before them (after ``rst_n`` alone, after a run during which
       the configuration was rewritten and after a run that ``rst_n`` cut
       short), each bit for bit; ``make bench-broken``
   * - C3
     - A reset during the table load drops word 100 while the address
       advances; the repeat lands at 101 and every later word is one place
       off.
     - high
     - Either reset sets the table address to 0 and marks the tables not
       loaded; a start is refused until all 512 words are loaded again.
     - bench ``resets`` (each reset alone during the table load, a start
       refused before the reload, a bit-exact run after it) and
       ``reset_sweep`` (``TABLE_ADDRESS`` reads 1 after a reset in any cycle
       of a table write and one more word)
   * - C4
     - A status or result in flight when ``ring_rst_n`` alone arrives is
       never sent again, and a host polling for done waits forever.
     - high
     - After every crossing reset the ``clk`` side sends its status and
       result again; the ring copy is invalid until then; a run cut by
       ``rst_n`` is flagged aborted.
     - bench ``resets`` (after ``ring_rst_n`` in a run ``STATUS`` reads 0
       until the status comes again and the estimate reads back after the
       run, and a run that ``rst_n`` ends reads aborted) and
       ``reset_sweep`` (a second reset in every ``ring_clk`` cycle of the
       status transfer after a first)
   * - C5
     - The ring node accepts a start while ``rst_n`` alone is low; the
       request cannot toggle and the start is lost.
     - high
     - The ring node refuses every command that needs ``clk`` while its
       half of the crossing is cleared, with response 0x03.
     - bench ``start_sweep`` (``rst_n`` in every ``ring_clk`` cycle of a
       start, which must be answered 0x03 or 0x04 unless it runs or is
       reported) and ``registers`` (a table write answered 0x03 while
       ``rst_n`` is low)
   * - C6
     - Clock slew measured at the typical corner only passes a slow-corner
       violation, which the frozen tree then carries into the ECO.
     - medium
     - Clock-path slew is measured at all three corners in both modes, and
       the tree is built against the limit at the slow corner.
     - ``make check-clock-report`` on the final layout measures every
       clock-tree pin at all three corners in both modes, and passed on
       both final layouts of the clean ``make signoff`` of commit b7f5c61.
       The timing ECO gives a register clock pin at the end of a long wire
       a buffer of its own (over 150 ps at the slow corner), and the
       sign-off's typical-corner check read 90.9 ps at worst against 150
       in that run.

Power plan
----------

The specification's section Power was read, before its RTL changes were
committed, by a reader who had only the requirements and that section.
The cases P1 to P14 are its findings.

.. list-table::
   :header-rows: 1
   :widths: 4 34 6 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - A gate's enable names an event one SRAM latency or one stage away
       from the edge that loads its registers: the last capture read of
       pass 1, the first bank write of a pass or the last products of a
       pass are lost or repeated.
     - high
     - A gate's enable is the OR of its registers' own load conditions in
       the cycle in which each loads; each register keeps its condition
       inside.
     - ``make port-trace-compare`` on the RTL of release 1.1 against
       release 1.0: every output of all 12 bench runs, at every change and
       clock edge, equal
   * - P2
     - A valid bit, a one-cycle pulse, a handshake request or a counter
       behind a gate loses the edge that clears, toggles or counts it.
     - high
     - Valid bits, pulses, counters, handshake toggles and synchronisers
       stay on the free clock.
     - ``make port-trace-compare``; bench ``workload``, ``registers`` and
       ``reset_sweep``
   * - P3
     - "Measurement 2" read from 1 would stop the x^4 stages in the x^2
       measurement; samples frozen in stages 4 to 6 at a measurement change
       could come out later; the twiddle product could be needed in pass 6.
     - high
     - The x^4 gate is named by its nonlinearity. Its stages' valid bits
       run on the free clock, so frozen data is never valid. Pass 6
       bypasses the multipliers.
     - ``make port-trace-compare`` over the ``workload`` (three
       measurements) and ``bpsk``, ``qpsk`` and ``tones`` runs
   * - P4
     - The kept load conditions add a multiplexer in front of every flop
       that loaded in every cycle, on the twiddle multiply that sets the
       worst setup path.
     - medium
     - Judged at placement and on the routed database before release.
     - ``runs/power_recovery.rst``: setup slack at slow/func of each stage
   * - P5
     - The status gate's domain, its 88-bit compare against 84 flops, and
       enable terms from the ring domain.
     - medium
     - The status gate clocks the ``clk`` half's copy of the status; every
       enable term is a ``clk`` register, ring commands entering after
       their synchronised toggle. The sign-off times every enable as a
       gating check, setup and hold, in both modes at every corner.
     - the sign-off's ``slack`` and ``crossings`` checks
   * - P6
     - A new gate without a test enable stops its chain in shift.
     - medium
     - ``cpe_clock_gate`` drives every gate's test enable from
       ``scan_mode``, clones included.
     - ``make check-scan-flush`` on the final netlist
   * - P7
     - A resetless flop that feeds an enable leaves the gated clock unknown
       after reset.
     - medium
     - Every flop that feeds an enable has a reset.
     - ``make check-x-after-reset`` on the RTL and
       ``check-x-after-reset-netlist`` on the final netlist
   * - P8
     - Buffers chosen at the typical corner from driver slews miss the far
       end of long nets and the SRAM and gate clock pins.
     - medium
     - Each level's slow-corner slew is given too, and the tree is judged at
       every pin.
     - ``make check-clock-report``: every clock-tree pin at all three
       corners in both modes
   * - P9
     - The new tree changes the insertion delay that the port budgets
       assume.
     - medium
     - Insertion is held at 3.0 ns at the slow corner and reported per
       revision.
     - ``make check-clock-report`` and the sign-off's port-budget checks
       of both revisions
   * - P10
     - A gate whose registers spread across SRAM strips gets a gated root
       net far beyond 300 um.
     - medium
     - Gates are cloned per region of the tree and placed in their
       registers' middle; the builder buffers every 300 um.
     - the sign-off's electrical check and ``make check-clock-report``
   * - P11
     - The power figure's corner, activity and baseline are not stated, so
       the saving could be measured on another basis.
     - medium
     - Power is the sign-off's ``power_mw``: typical corner, extracted
       parasitics, activity of the workload run on the final netlist, for
       both releases. The ECO revision's baseline is its release 1.0
       sign-off, 47.0 mW.
     - the sign-off's ``power`` check and its goals
   * - P12
     - Hold multiplexers, fewer ties and smaller buffers move the
       utilization and the ECO's cell budget.
     - low
     - Utilization and the ECO's share are measured again on the new base.
     - ``make check-utilization``; the sign-off's ``frozen`` check of the
       ECO revision
   * - P13
     - The tie rule holds at global placement only; later moves stretch
       tie nets.
     - low
     - Loads that legalization moves beyond 35 um get a tie of their own
       before the tree and again after each ECO's legalization, every tie
       is fixed in place before the tree, and the rule is checked to 45 um
       on the final layout.
     - ``make check-ties`` after global placement and on the final layout;
       ``make test-ties``
   * - P14
     - Registers that now hold could change what a port shows outside its
       valid.
     - low
     - The port records cover every output in every cycle, valid or not.
     - ``make port-trace-compare``

Faults found after layout
-------------------------

The cases F1 and F2 are faults of the RTL of release 1.1, each mended at
its cause in release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 4 34 6 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - A table word with bit 15 set in C or S is taken as an unsigned
       magnitude. 0xFFFF multiplies as +32,767, and 0xC6FA selects both
       the single and the double multiple at the top Booth digit, so the
       spectra of a table with negative words are wrong.
     - high
     - The twiddle units recode each half of the table word as a signed
       16-bit value and apply the octant's signs to it. The unit twiddle's
       word 0x8000 reads as -32,768 with both signs inverted.
     - bench ``tones`` (case ``signed_table``, on a table with negative
       halves, three streams bit for bit); ``make bench-broken``
   * - F2
     - ``ring_rst_n`` clears part of the node's configuration just before
       the ``ring_clk`` edge that loads ``held_config``, and
       ``command_launch`` just after it. The request toggles with a mixed
       configuration, and ``clk`` can start a run with it while STATUS
       shows running. ``rst_n`` and ``status_sent`` give the mirror case.
     - high
     - Each crossing loads its held data at one edge and toggles its
       request at the next, and only if ``command_loaded`` (or
       ``status_loaded``), which the same reset clears, is still set. The
       recovery checks bound each reset tree's delay to under one period,
       so a reset that reached the data before the load clears that flop
       before the toggle.
     - ``make ring-sync-race``, a bench of ``cpe_ring_sync`` that clears
       part of each bundle 0.5 ns before its load edge and resets the
       crossing 0.2 to 8 ns after it, in both directions; ``make
       ring-sync-race-test``, where it fails on the crossing with load and
       toggle at the same edge. A simulation of the whole block clears a
       domain at once, so it cannot show the race.
