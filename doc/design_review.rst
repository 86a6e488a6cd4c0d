.. ===========================================================================
.. design_review.rst  Architecture faults, fixes and covering tests
.. ===========================================================================

=============
Design Review
=============

The architecture was reviewed before design work by working concrete cases
through it step by step (rates, buffer depths, clock crossings, resources and
pins) and by recomputing its budgets. Only faults that could be shown with a
failing case were recorded, and the architecture was changed as the table
states. Faults found later, while the design was built, are added in the
same form as rows S1 to S5. The budgets that held are derived in section 5
of the Spectrum Monitor Image Specification. Section numbers below refer to
that document unless another is named, and its section 12 gives the state
of every covering test.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covering test or run
   * - R1
     - The chains run on independent ADC clocks. After Y retrains alone its
       frames start about 700 pairs away from those of X, so a bank swap
       shared by both chains splits a Y frame between the finished bank and
       the next. Even without a fault, ADC clocks 40 ppm apart slip 2.6
       frames against each other over a dump of 2^16 frames.
     - serious
     - Each chain has its own frame, settle and accumulate counters, starts
       a step at its own frame start and swaps banks after its own last
       frame. Step done waits for both dumps (6.1).
     - ``tests/test_top.py::test_top_adc_clock_offset``,
       ``tests/test_unit_power.py``
   * - R2
     - A monitor that counts adc_clk edges as seen in dsp_clk samples a
       120 MHz clock at 125 MHz and sees the 5 MHz beat, about 50 edges in
       10 us instead of 1,200. Every window then reads as a fault.
     - serious
     - A Gray counter runs in adc_clk, and its advance over 512 dsp_clk
       cycles must lie between 487 and 496. A stopped clock advances by
       zero (4.1).
     - ``tests/test_top.py::test_top_clock_stop_x``,
       ``tests/test_unit_capture.py``
   * - R3
     - A fault stops the input in mid-frame. After retraining, the next four
       filter frames still draw on pre-fault samples in the history, and the
       FFT and reorder buffer hold about 1.5 older frames. Settle frames
       counted from capture ready are spent on these, and a frame with
       glitch samples is accumulated without a flag.
     - serious
     - Each restart starts an epoch. A frame is clean only when its four
       input frames belong to the current epoch, the mark travels with the
       frame, and only clean frames are settled or accumulated. Frames in
       flight at the fault flag the step (4.1).
     - ``tests/test_top.py::test_top_clock_stop_x``,
       ``tests/test_unit_pfb.py``
   * - R4
     - A bridge whose target side is reset clears its acknowledge toggle to 0
       while the request toggle is 1. At release the held transfer runs
       again, so a step command is issued twice or a read that clears a
       sticky flag clears it once more.
     - serious
     - At release the target side loads its acknowledge from the
       synchronized request. An access to a domain in reset is refused and
       reported as ``in_reset`` in the SPI status byte (9.2).
     - ``tests/test_top.py::test_top_reset_dsp``, ``::test_top_reset_sram``,
       ``::test_top_reset_eth``, ``::test_top_reset_fit``,
       ``tests/test_unit_bridge.py``
   * - R5
     - The SPI slave, register master and flash bridge ran on fit_clk from
       PLL A. A reference glitch that drops the PLL lock resets them, loses
       the transfer in progress, clears the sticky flag meant to record the
       event, and leaves the host without access while the reference is
       missing.
     - serious
     - These blocks run on ctl_clk from OSCG, are reset at power-up only and
       keep a sticky lock-loss flag per PLL (3.1, 9.1).
     - the design, and the place-and-route run record in ``runs/``
   * - R6
     - Calibration mode set at frame 8 of a 16-frame step adds signed cross
       products to power sums. A window load takes 4,097 SPI frames, 59 ms
       at 5 MHz, and the 345 shortest steps that fit in that time would use
       a partly loaded window without a flag.
     - serious
     - All settings are copied at acceptance and reach each chain at its own
       frame start. Setting, window and gain writes are refused while a step
       is active, and a window load makes the frame in progress and the
       three after it unclean (6.1, Data Path Arithmetic and Streams,
       section 6).
     - ``tests/test_top.py::test_top_refused_commands``
   * - R7
     - Streaming a full slot of 21 steps of 1,536 points takes 2.52 ms, X
       first. A new sweep started in the same slot at 216 us a step rewrites
       the first 11 Y steps before the stream reaches them, and the packets
       carry new data under the old sweep number. The fit is exposed in the
       same way.
     - serious
     - Streaming and fitting set a busy bit per slot, and a step command to
       a busy slot is refused with code 3 (6.3).
     - ``tests/test_top.py::test_top_refused_commands``
   * - R8
     - In the three-multiplier complex product the pre-adder sum of two
       18-bit operands reaches 19 bits (-2^17 - 2^17), so every product
       needs two MULT18X18D, 24 instead of 12 for the image correction, and
       the bit-exact model no longer describes the hardware. Y = X + g
       conj(X[N - k]) also passes 18 bits when abs(g) nears 1.
     - serious
     - Gains are 17 bits with abs(g) below 0.5, the image operand is rounded
       to 17 bits before the pre-adder, and Y is saturated to 18 bits. The
       FFT rotators use the four-multiplier form (Data Path Arithmetic and
       Streams, sections 4.3 and 5).
     - ``tests/test_unit_imgcorr.py``, ``tests/test_model.py``
   * - M1
     - Each multiplier row (R10, R34, R58) has 28 sites left of the centre
       and 24 right. The Y chain needs 54, but R34 and R58 give it only 48.
     - minor
     - The image correction and power of Y use R10 on the right, and the
       floorplan gives a count per unit and row (11).
     - the design, and the place-and-route run record in ``runs/``
   * - M2
     - At count 1,536 the bins centred on the LO are natural bins 1,280 to
       2,047 and then 0 to 767. A linear first-bin counter runs on to 2,815.
     - minor
     - The point window is a signed index centred on the LO, mapped modulo
       2,048 to lane and address, so points rise in frequency (Data Path
       Arithmetic and Streams, section 8).
     - ``tests/test_unit_power.py``, ``tests/test_model.py``
   * - M3
     - The filter emits the pair (x[2m], x[2m + 1]), but a two-path delay
       commutator FFT needs x[n] with x[n + 1,024]. The reorder costs 2 EBRs
       and 512 cycles per polarization.
     - minor
     - The FFT is split by decimation in time into two 1,024-point pipelines
       and a final radix-2 stage (Data Path Arithmetic and Streams,
       section 4).
     - ``tests/test_model.py``, ``tests/test_unit_fft.py``
   * - M4
     - Calibration mode uses all four power multipliers for the cross
       product, so the same dump cannot deliver the bin powers that the gain
       estimate needs.
     - minor
     - Each LO step of a calibration takes a cross-product dump and then a
       power dump with zero gains (7).
     - ``tests/test_top.py::test_top_calibration``
   * - M5
     - With count 1,536 and step 21, points 32,256 to 33,791 wrap the 15-bit
       point field onto step 0 of the slot.
     - minor
     - A step command with (step + 1) x count above 32,768 is refused with
       code 2 (5.4, 6.3).
     - ``tests/test_top.py::test_top_refused_commands``
   * - M6
     - On the pair that carries bins 0 and 1,024, cross-lane wiring gives
       Y[0] = X[0] + g conj(X[1,024]), the wrong image.
     - minor
     - On that pair each lane uses its own value as the image (Data Path
       Arithmetic and Streams, section 5).
     - ``tests/test_top.py::test_top_calibration``,
       ``tests/test_unit_imgcorr.py``
   * - M7
     - A nanosecond counter cleared only by the 1PPS edge runs past 10^9
       without a seconds carry when a pulse is missing.
     - minor
     - The counter rolls over at 10^9 by itself, a pulse within +-160 ppm
       aligns it, and a missing pulse sets the holdover flag.
     - ``tests/test_unit_timebase.py``
   * - S1
     - One LO step cannot determine the two image coefficients of a bin
       pair, because the cross product averages b[N - k] P[k] + b[k]
       P[N - k], one equation for two unknowns. With 100 ps of I/Q skew the
       coefficients at +80 and -80 MHz are about +j0.025 and -j0.025 (image
       at -32 dB). With the LO in the flat part of a channel the two terms
       cancel and the host computes zero gains.
     - serious
     - Calibration dumps are taken at two LO steps with different power
       ratios between k and N - k, and the host solves each pair for both
       coefficients (7). In the model the skew image is suppressed by 36.4
       to 47.8 dB over six tones.
     - ``tests/test_demos.py::test_calibration_two_steps``
   * - S2
     - A gearing reset issued before the ADC clock is stable can leave one
       lane a sample out of step with the others. The frame pattern repeats
       every sample, so the slip is never detected.
     - serious
     - The capture waits for a stable clock count, stops ECLKSYNCB, resets
       CLKDIVF and every IDDRX2F together and only then trains. An unstable
       clock before training ends restarts the sequence (4.1).
     - ``tests/test_top.py::test_top_clock_glitch_x``,
       ``tests/test_unit_capture.py``
   * - S3
     - The time base cannot acquire the 1PPS input. A first pulse 400 ms into
       the free-running second lies outside the +-100 ppm window, and so
       does every later one, so the pulse is rejected for ever. After 3 s of
       holdover at 50 ppm the time is 150 us off, also outside +-100 us, and
       alignment is never regained.
     - serious
     - While unaligned or in holdover the time base measures pulse intervals
       and aligns to the second of two pulses one second apart within
       +-160 ppm (``TIME_STATE`` acquiring).
     - ``tests/test_unit_timebase.py``, ``tests/test_top.py::test_top_pps``
   * - S4
     - Step settings were checked at the command but latched later by each
       chain. Step 31 at count 1,024 is accepted (32 x 1,024 = 32,768), the
       count is then set to 1,536 before X latches, and the first point,
       31 x 1,536 = 47,616, overflows the 15-bit point field.
     - serious
     - The sequencer copies every step setting at acceptance, checks the copy
       and hands it to both chains. Setting writes are refused while a step
       is active (6.1, 6.3).
     - ``tests/test_top.py::test_top_refused_commands``
   * - S5
     - The fit used points of steps flagged bad. A glitch frame makes one
       shoulder step 13 dB high and moves the fitted OSNR by 0.116 dB, and a
       few such steps use up the 0.5 dB allowance.
     - serious
     - The fit and its model exclude a point from every pass when either
       polarization is flagged bad, report the number excluded and mark the
       result invalid when a region keeps too few points (8). Flagged, the
       same glitch moves the OSNR by 0.0001 dB.
     - ``tests/test_fit.py`` (the fit unit RTL is not built yet)
   * - S6
     - The sequencer kept the parity of each slot and the stitcher its sweep
       number. A dsp reset alone cleared the parity while the numbers went
       on, so after a sweep in slot 4, a dsp reset and a second sweep in
       slot 4, the packets carried sweep number 1 and every point parity 0.
     - minor
     - The stitcher sets the parity bit as it writes each point, from its
       own count of the sweeps completed in the slot, which only an sram
       reset clears. The point word of the power unit leaves bit 54
       reserved (6.2, 9.3).
     - ``tests/test_top.py::test_top_parity_dsp_reset``
   * - S7
     - The status packet took its SEQ_STATUS word from the chains' busy,
       bad and overflow outputs instead of the register. After a refused
       step command the register read done, refused and code 4 while the
       packet showed the refusal bits as zero.
     - minor
     - The sequencer hands its SEQ_STATUS word to the status snapshot, so
       the packet carries the register value (Interface Specification,
       3.2).
     - ``tests/test_top.py::test_top_status_packets``
   * - S8
     - The plan put the golden image at the base of the configuration
       flash. The ECP5 starts configuring from address 0 at every power-up,
       so the golden image would load every time and the production image
       only after a PROGRAMN pulse or a register-driven reload.
     - serious
     - The production image sits at the base and the golden image in the
       top quarter (0xC00000), with the jump page in the last page of the
       flash pointing to it. An update erases the first sector first and
       programs it last, so a cut update leaves no bitstream at address 0
       and the device falls back to the golden image (Interface
       Specification, 5). This change was not reviewed by anyone outside
       the design.
     - ``tests/test_flash_layout.py``,
       ``tests/test_unit_flash_bridge.py``
   * - S9
     - A fit reset cleared the result words bundled towards eth. A reset
       asserted after the result toggle changed but before the packetizer
       took the words (about four eth_clk cycles) sent a fit result packet
       whose words were cleared. With the reset placed 2.3 to 23.7 ns after
       the toggle, 7 of 34 placements sent a packet of zero words.
     - minor
     - The bundled words have no reset, so they stay stable until the next
       result. ``FIT_RESULT`` reads zero until a result is held, as before.
       A result whose toggle changed before the reset is sent whole, and
       one whose toggle had not changed is not sent (9.3).
     - ``tests/test_top_fit_race.py``
   * - S10
     - A sticky flag lost its event when the host's clear took effect in
       the same cycle, because the clear was the later assignment. A
       sweep-dropped or capture-fault pulse in the ctl_clk cycle of an
       ``IRQ_STATUS`` write of 1 left the flag clear and ``irq_n`` high. A
       step completing in the dsp_clk cycle of a ``SEQ_CLEAR`` write lost
       step done and its interrupt, so a host waiting for it waited for
       ever. An X step ending with an overflow in the cycle of an
       ``X_OVERFLOW`` read returned 0 and cleared the flag. ``LOCK_CLEAR``
       against a lock loss had the same order.
     - minor
     - The clears are applied before the events in ``ocm_ctl_regs`` and
       ``ocm_sequencer``, so an event in the cycle of its clear is kept
       (Interface Specification, 6.4).
     - ``tests/test_top_contention.py::test_top_flag_event_against_clear``
   * - S11
     - A ``FIT_REQ`` one sram_clk cycle after a sweep of the same slot
       completed, with ``FIT_CTRL`` [0] clear, was accepted and read the
       slot's table entry in the cycle the new entry was written, so the
       fit ran with the previous sweep's number, point count and step
       count. Found by reading the fit link.
     - minor
     - The fit link holds an accepted request for a cycle and reads the
       table on the next edge, after the write.
     - ``tests/test_top_fit_table.py``
   * - S12
     - RGMII receive data went from the pad to its IDDRX1F with no delay,
       while ``rgmii_rxc`` (delayed 2 ns by the PHY) reaches the IDDRX1F
       through the primary clock net. With any clock insertion delay
       above 0.85 ns the hold time at the IDDRX1F is negative.
     - serious
     - A DELAYG of 50 taps on RXD and RX_CTL balances an insertion delay
       of 1.0 to 1.6 ns (assumed), which leaves at least 0.35 ns of setup
       and hold at tap steps of 20 to 30 ps.
     - receive budget, section 2.2 of ``doc/io_budgets.rst``;
       ``make pack`` shows ``DEL_VALUE`` 50 on the five pads
   * - S13
     - The 1PPS tracking window of 12,500 eth_clk cycles holds a clock
       error of exactly 100 ppm less one cycle, so a pulse at the
       specification's 100 ppm with any jitter sent the time base to
       holdover.
     - minor
     - The window is 20,000 cycles (160 ppm), leaving 59 us at 100 ppm
       with 1 us of jitter.
     - ``tests/test_unit_timebase.py`` (pulses at both window edges)
   * - S14
     - Lane training did not end a run of stable taps when the frame word
       changed from 1010 to 0101, so two eyes split by a transition
       narrower than one tap merged and the centre could fall on the
       transition (trained tap 43 against 25 in the unit case). Its
       16-tap minimum accepted eyes of 0.32 to 0.48 ns against the 1.10 ns
       the LVDS budget assumes.
     - serious
     - A word change ends a run, a run must reach 36 taps, and an eye the
       scan saw whole is preferred over a cut one (4.1). The data lanes
       kept -0.034 ns at 20 ps taps with zero trims. In release 1.1 a run
       cut by an end of the scan, with no whole run seen, is sampled 22
       taps from the edge the scan saw, and the smallest margin with zero
       trims is +0.015 ns at 30 ps taps (``doc/io_budgets.rst`` section 1).
     - ``tests/test_unit_capture.py``
   * - S15
     - A dump holds the SRAM ahead of the stream for up to 31 us, while the
       512-word stream FIFO covers 20 us at line rate, so a sweep streamed
       while the next one was written left at 24.91 M points/s against
       25.6 (one 17 us packet interval per dump, full-length stream run).
     - minor
     - The stream FIFO holds 1,024 words (40 us), one EBR more (5.6, 5.9).
     - rate run 03 (``make rates``)
   * - S16
     - The SRAM budget gave the fit link 51.9 M words/s, the remainder of
       the bus, but the link issues one read every two cycles at most, so
       it never takes more than 50 M words/s (full-length SRAM run).
     - minor
     - None in the RTL. A fit needs about 1.6 M words/s and is bound by its
       arithmetic, so the budget now states the 50 M words/s limit (5.6).
     - rate run 02 (``make rates``)
   * - S17
     - ``phy_mdio`` is released in the RTL by a constant ``'z`` inside the
       Ethernet unit, but synthesis turns that driver into an undefined
       constant and nextpnr configures the pad as an output
       (``PIOB.BASE_TYPE OUTPUT_LVCMOS25`` at H28 in run 10, seed 4), so
       the image drives MDIO instead of leaving it to the pull-up.
     - minor
     - Not fixed in release 1.0, where no MDIO master exists and
       ``phy_mdc`` is held low, so nothing contends. In release 1.1 the pad
       is an explicit bidirectional buffer (BB) with its output disabled,
       and the pin check fails on a ``phy_mdio`` pad built as an output.
     - ``tests/test_pins.py`` (``mdio_constant.sv``, ``mdio_enabled.sv``)

Release 1.1
===========

The change of release 1.1, the power imbalance as fit result word 12, was
reviewed before work on it by working cases through it in operation, at its
limits and against the budgets. The faults found are given in the following
table, with those found later while it was built.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covering test or run
   * - P1
     - On an idle link a fit result's toggle is seen in eth cycle t and the
       fit packet may start in cycle t+1, while ``fit_held`` takes the new
       words only on the edge that ends t+1. A record loaded at the start
       decision sends fit N's time stamp with fit N-1's words, and the first
       packet after an eth reset sends ``fit_held`` before any capture.
     - serious
     - The packetizer's record is loaded from ``fit_held`` after it has
       taken the words, and ``fit_held`` stays the destination of the
       bundle for the crossing check (interface 3.3).
     - ``test_top_imbalance.py::test_top_imbalance_idle_link``,
       ``::test_top_imbalance_during_spectrum_packet``,
       ``::test_top_imbalance_eth_reset``,
       ``test_unit_meetings.py::test_fit_result_against_waiting_result``
   * - P2
     - A valid fit with +0.31 dB is followed by a calibration sweep (reason
       0x01). Word 12 still reads +0.31 dB beside valid = 0, because the NaN
       substitution covers words 4 to 10 only.
     - minor
     - Word 12 of an invalid result is 0x7FC00000 in the model and the RTL
       (specification 8.3).
     - ``test_unit_fit_imbalance.py::test_word_12_valid_and_invalid``,
       ``test_fit_imbalance.py::test_invalid_result_has_no_imbalance``
   * - P3
     - One packet version constant serves all three packet types. Raising it
       for the fit packet makes a host of release 1.0 drop every spectrum
       and status packet, though their layout is unchanged.
     - minor
     - The version is set per packet type, and only the fit packet's is
       raised (interface 3).
     - ``test_top_imbalance.py::test_top_imbalance_identity_and_versions``
   * - P4
     - The ID register is a constant of the register block that the golden
       top also instantiates, so a rebuilt golden image would report the
       production version, while units in the field keep the old golden
       image because the flash bridge refuses writes to its region.
     - minor
     - The version byte is a parameter set by each top level, and the
       golden image keeps its own (interface 2.2).
     - ``test_top_imbalance.py::test_top_imbalance_identity_and_versions``,
       ``test_unit_golden.py``
   * - S18
     - Interface section 6.2 stated that ``FIT_REQ`` in the completion cycle
       of another slot is refused. Simulated at every offset from -4 to +4
       cycles, it is accepted up to and including the completion cycle,
       because the fit unit takes the completion one sram_clk cycle late,
       and the completed sweep is counted in ``FITS_SKIPPED``.
     - minor
     - None in the RTL. The behaviour is consistent, and section 6.2 now
       states it.
     - ``test_unit_meetings.py::test_fit_request_against_completion``
   * - S19
     - Router1 did not finish seeds 1 and 2 of run 10 (480 and 161,759 arcs
       still to route after 113 and 100 minutes), nor seeds 2 and 3 of run
       08. Router2's heatmaps of the same placements keep their overuse
       from iteration 30 on in two small areas: the packetizer, time base
       and Ethernet registers at X83 to X90, Y17 to Y23, whose 16-to-1 and
       8-to-1 record word selects, time-slot buffer reads and register
       read select converge on a few tiles, and the fit core's operand
       selects at X26 to X37, Y17 to Y36.
     - serious
     - The record word selects are gone (row P1: ``fit_held`` turns as the
       record and the status record shifts), and the Ethernet register read
       takes two cycles. Router1 is kept, since router2 finished every seed
       but missed four clocks. ``make full`` stops a seed at ``PNR_LIMIT``
       minutes and counts it as a miss. Run 11 routed all four seeds
       and met every clock on each, but seeds 1 and 3 spent 76 and 50
       minutes on their last arcs; router2's heatmaps of those placements
       put the remaining overuse on the fit unit's LO table, 1,024
       flip-flops with a 32-to-1 read select, which is the next fix.
     - ``runs/router-01/record.md``, ``runs/pnr-11-full/record.md``,
       ``tests/test_pnr_seeds.py``
   * - S20
     - The MDIO direction check added to the pin check asked every top for
       ``phy_mdio``. The golden top has no MDIO pad, so ``make golden``
       stopped in its pin check ("phy_mdio is not a port of
       ocm_golden_top") on the first release run of 1.1, and no CI test
       built the golden pinout.
     - minor
     - The check applies where the constraint file places the pad, and CI
       checks the golden pinout against its synthesized top.
     - ``test_pins.py::test_golden_pinout``,
       ``::test_top_without_mdio_pad``; ``runs/pnr-11-full/record.md``
   * - S21
     - ``dsp_rst`` is one flip-flop that drives 3,309 loads through fabric
       routing. With the record selects gone it limits dsp_clk on seeds 2,
       3 and 4 of run 11, 7.04 to 7.30 ns of routing to the far corner of
       the Y chain's FFT, and leaves 0.3 MHz on seed 3 (125.3 MHz).
     - minor
     - None in release 1.1, where every seed meets dsp_clk. A registered
       copy of the reset per chain and unit, or the reset on a global net,
       is the next fix.
     - ``runs/pnr-11-full/record.md``
