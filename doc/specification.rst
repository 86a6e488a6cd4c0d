.. ===========================================================================
.. specification.rst  Spectrum monitor image specification
.. ===========================================================================

=====================================
Spectrum Monitor Image Specification
=====================================

1  Design
=========

The image runs on an LFE5U-85F, speed grade 8, in the CABGA756 package. It
turns the two polarizations of a coherent receiver into power spectra of a
channel slot, stitched over the steps of a tunable local oscillator, and
sends them to the host as UDP packets.

Each polarization has its own chain on dsp_clk (125 MHz). The chain captures
one dual 8-bit ADC at 240 MS/s complex over LVDS, filters it with a four-tap
polyphase filter and a host-loaded window, transforms it with a two-lane
2,048-point FFT, removes the I/Q image with per-bin complex gains and
accumulates the power of 2^n frames (n = 4 to 16). The host steps the LO and
writes one step command per LO position. Both chains then discard a settle
count of clean frames, accumulate, and dump up to 1,536 bins centred on the
LO as IEEE-754 singles.

The stitcher writes every point into a 1M x 36 synchronous SRAM at 100 MHz.
The SRAM holds 16 slots, and each slot holds one sweep of up to 32,768
points per polarization. A sweep is complete when the last step of both
polarizations is written. A completed sweep is streamed as spectrum packets
over RGMII gigabit Ethernet, time-stamped by a time base aligned to the 1PPS
input. The Ethernet unit also answers ARP requests and ICMP echo requests
for its own IPv4 address. The fit unit reads completed sweeps in its own 75 MHz domain and
reports OSNR, symbol rate, roll-off, carrier offset and the signal power of
each polarization.

The host reaches every register over SPI. The SPI port and the register
master run on the internal oscillator, so the host keeps access when a PLL
loses lock. An ADC clock that stops or glitches during a retune is detected
by its chain, which flags the step, retrains its lanes and carries on
without host action. The configuration flash holds the production image at
its base and a golden recovery image in its top quarter. The host reads and
updates the flash through the flash bridge, which refuses every erase and
program of the golden region. When the production image fails to configure,
the device loads the golden image, a small build of the SPI port, the ctl
registers and the flash bridge from the same sources (Interface
Specification, section 5).

Registers, packets and memory words are defined in the Interface
Specification, the arithmetic in Data Path Arithmetic and Streams, and every
ball in the Pin and Bank Plan.

2  Units and Placement
======================

The units, their clocks, their share of the resource estimate and their
place on the device are given in the following table. Figures are totals
over all copies.

=====================================  =====  =============  ======  ===  ====  ================
Unit                                   Count  Clocks         LUTs    EBR  MULT  Place
=====================================  =====  =============  ======  ===  ====  ================
LVDS capture, training, crossing FIFO  2      adc, dsp       2,800   4    0     left and right
Polyphase filter                       2      dsp            6,000   20   32    left and right
FFT, two lanes                         2      dsp            19,000  32   56    left and right
Image correction                       2      dsp            2,400   8    12    left, upper right
Power, banked Welch accumulator        2      dsp            5,000   24   8     left, upper right
Stitcher, SRAM controller              1      sram           3,000   8    0     top centre
Fit unit                               1      fit            6,000   12   4     upper left
Ethernet MAC, UDP, time stamps         1      eth, rgmii     3,500   10   0     upper right
SPI registers, sweep sequencer         1      ctl, dsp       1,500   1    0     upper left
Total                                                        49,200  119  112
Device                                                       83,640  208  156
=====================================  =====  =============  ======  ===  ====  ================

The estimate fills 58.8 % of the LUTs, 57.2 % of the EBRs and 71.8 % of the
multipliers. Polarization X is placed in the left half beside its ADC on
bank 6 and Y in the right half beside bank 3. The stitcher and SRAM
controller sit at the top centre between the SRAM banks 0 and 1, Ethernet at
the upper right beside bank 2, and the fit and the SPI port at the upper
left beside bank 7. The image correction and power stages of Y sit at the
upper right because the right half of the two lower multiplier rows is too
short for the whole Y chain (section 11). Section 5.9 derives the EBR and
multiplier count of each unit from its memories and products.

3  Clocks
=========

3.1  Clock Domains
------------------

The board supplies a 25 MHz reference on ULC_GPLL0T_IN and one data clock
per ADC. The clocks are given in the following table.

====================  ================  ===================  =================================
Clock                 Frequency         Source               Logic
====================  ================  ===================  =================================
adcx_eclk, adcy_eclk  240 MHz           ADC clock pin,       IDDRX2F gearing only
                                        ECLKSYNCB
adcx_clk, adcy_clk    120 MHz           CLKDIVF, 2           training, alignment, frame check,
                                                             monitor counter, FIFO write
dsp_clk               125 MHz           PLL A CLKOP          capture supervisor, chains,
                                                             sequencer, dsp registers
eth_clk               125 MHz           PLL A CLKOS          packets, MAC, time base
eth_clk90             125 MHz, +90 deg  PLL A CLKOS2         ``rgmii_txc`` ODDRX1F only
fit_clk               75 MHz            PLL A CLKOS3         fit unit
sram_clk              100 MHz           PLL B CLKOP          stitcher, SRAM controller
ctl_clk               52.7 to 71.3 MHz  OSCG, 310 MHz / 5,   SPI, register master, ctl
                      (62 nominal)      +-15 % assumed       registers, flash bridge
rgmii_rxc             125 MHz           PHY, PCLKT2_0        receive DDR inputs, frame
                                                             delimiting, receive FIFO write
====================  ================  ===================  =================================

A module whose logic runs on a divided clock receives that clock as a port.
The capture I/O module keeps the edge clock and hands adc_clk to the capture
fabric.

3.2  PLL Frequency Plans
------------------------

Both PLLs take the 25 MHz reference and feed back from CLKOP, so the VCO runs
at 25 MHz / CLKI_DIV x CLKFB_DIV x CLKOP_DIV. The settings are given in the
following table.

==============  ======================================  =======================
Setting         PLL A                                   PLL B
==============  ======================================  =======================
CLKI_DIV        1                                       1
CLKFB_DIV       5                                       4
VCO             25 x 5 x 6 = 750 MHz                    25 x 4 x 6 = 600 MHz
CLKOP           DIV 6, 125 MHz, dsp_clk                 DIV 6, 100 MHz, sram_clk
CLKOS           DIV 6, 125 MHz, eth_clk                 unused
CLKOS2          DIV 6, CPHASE 6, FPHASE 4, 125 MHz at   unused
                +90 deg, eth_clk90
CLKOS3          DIV 10, 75 MHz, fit_clk                 unused
==============  ======================================  =======================

CLKOS2 lags CLKOP by one VCO period (CPHASE 6 against 5) and half a VCO
period (FPHASE 4), which is 1.333 ns + 0.667 ns = 2 ns, a quarter of the
8 ns period. ctl_clk comes from OSCG with DIV 5, which gives 62 MHz from the
nominal 310 MHz and is independent of both PLLs.

``scripts/check_handoff.py`` derives every clock of the synthesized netlist
from the dividers and phases of its PLL, OSCG, CLKDIVF or ECLKSYNCB and from
the FREQUENCY of its pin in ``constraints/ocm.lpf``, and compares the
result with both tables. A PLL output is unused when it is disabled or
drives nothing.

3.3  Clock Crossings
--------------------

nextpnr does not time paths between PLL outputs, so every crossing is
designed as asynchronous. Every crossing of the RTL is listed in the
following table. The adc_clk rows apply to each chain, and a FIFO is reset
on both sides whenever either side is (section 9.2). The bound is the
largest routed delay allowed from the launching register to the first
capturing register. A Gray pointer is bounded by one source period, which
keeps the skew between its bits below one increment. A level, toggle or
bundled word is bounded by one destination period, because bundled data is
held stable from before its toggle changes until the toggle has passed two
synchronizer stages.

============  ============  ==============================  ================================  =======
From          To            Signals                         Mechanism                         Bound
============  ============  ==============================  ================================  =======
adc_clk       dsp_clk       sample words, 33 bits           Gray FIFO, 2,048 words            8.3 ns
dsp_clk       adc_clk       FIFO read pointer               Gray FIFO                         8.0 ns
adc_clk       dsp_clk       clock monitor count, 12 bits    Gray counter, 2-FF                8.3 ns
adc_clk       dsp_clk       trained, train failed, frame    2-FF, independent sticky levels   8.0 ns
                            error, write overflow
adc_clk       dsp_clk       frame tap, word offset          bundled, stable 64 adc_clk        8.0 ns
                                                            cycles before trained rises
dsp_clk       adc_clk       lane trims, 56 bits             bundled, held from the start of   8.3 ns
                                                            each restart
dsp_clk       adc I/O       ECLKSYNCB STOP, CLKDIVF and     levels that change 16 dsp_clk     64 ns
                            IDDRX2F RST                     cycles apart
dsp_clk       adc_clk       capture, FIFO write and         reset synchronizer                none
                            monitor resets
dsp_clk       sram_clk      dump words X and Y, 57 bits     Gray FIFO, 512 words each         8.0 ns
sram_clk      dsp_clk       dump FIFO read pointers         Gray FIFO                         10.0 ns
sram_clk      dsp_clk       dump written X and Y            toggle pulse                      8.0 ns
sram_clk      dsp_clk       slot busy, 16 bits              2-FF, independent levels          8.0 ns
dsp_clk       sram_clk      dsp reset as dump flush         2-FF                              10.0 ns
sram_clk      eth_clk       stream words, 38 bits           Gray FIFO, 1,024 words            10.0 ns
eth_clk       sram_clk      stream FIFO read pointer        Gray FIFO                         8.0 ns
sram_clk      eth_clk       sweep done and its slot         toggle, slot bundled              8.0 ns
eth_clk       sram_clk      stream done                     toggle pulse                      10.0 ns
eth_clk       sram_clk      eth reset as stream flush       2-FF                              10.0 ns
dsp_clk       eth_clk       status words, 96 bits           bundled snapshot, full handshake  8.0 ns
sram_clk      eth_clk       ``SWEEPS_DROPPED``, 32 bits     bundled snapshot, full handshake  8.0 ns
ctl_clk       eth_clk       lock and reset state, 32 bits   bundled snapshot, full handshake  8.0 ns
ctl_clk       bridged       register request, write flag,   toggle handshake, bundled         8.0 ns
                            address, write data
bridged       ctl_clk       acknowledge, ready, read data,  toggle handshake, bundled         12 ns
                            refused
ctl_clk       bridged       soft resets                     reset synchronizer                none
PLL A, B      ctl_clk       lock                            2-FF                              none
PLL A, B      bridged       lock                            reset synchronizer                none
dsp_clk       ctl_clk       step done                       2-FF                              12 ns
dsp_clk       ctl_clk       capture fault X and Y           toggle pulse                      12 ns
sram_clk      ctl_clk       sweep dropped                   toggle pulse                      12 ns
rgmii_rxc     eth_clk       received bytes and frame        Gray FIFO, 16 words               8.0 ns
                            marks, 10 bits
eth_clk       rgmii_rxc     receive FIFO read pointer       Gray FIFO                         8.0 ns
eth_clk       rgmii_rxc     eth reset                       reset synchronizer                none
fit_clk       eth_clk       fit result toggle and words,    toggle, words bundled             8.0 ns
                            416 bits
pins          ctl_clk       ``spi_sclk``, ``spi_cs_n``,     2-FF oversampling                 I/O
                            ``spi_mosi``                                                      budget
pins          eth_clk       ``pps_in``                      2-FF                              I/O
                                                                                              budget
pins          ctl_clk       ``flash_miso``                  2-FF, taken two cycles after      I/O
                                                            the falling SCLK edge             budget
fit_clk       sram_clk      fit read addresses, 20 bits     Gray FIFO, 16 words               13.3 ns
sram_clk      fit_clk       read address FIFO read pointer  Gray FIFO                         10.0 ns
sram_clk      fit_clk       fit read words, 36 bits         Gray FIFO, 32 words               10.0 ns
fit_clk       sram_clk      read word FIFO read pointer     Gray FIFO                         13.3 ns
sram_clk      fit_clk       fit job, 47 bits                bundled snapshot, full handshake  13.3 ns
fit_clk       sram_clk      fit ready                       2-FF                              10.0 ns
fit_clk       sram_clk      fit done                        toggle pulse                      10.0 ns
fit, sram     fit, sram     fit link resets                 reset synchronizer                none
============  ============  ==============================  ================================  =======

The bridged domains are dsp, sram, eth and fit, and the bound of a request
is 10.0 ns into sram and 13.3 ns into fit. The ctl_clk bound of 12 ns
leaves room for the oscillator tolerance below the nominal 16.1 ns period.
eth_clk and eth_clk90 exchange no data, because the ODDRX1F of
``rgmii_txc`` has constant inputs. The gearing controls change 16 dsp_clk
cycles apart and are bounded by half that spacing.

``scripts/check_cdc.py`` lists every crossing of the synthesized netlist and
checks that each one passes a mechanism of this table. After a full-size run
it compares the routed delay of each crossing with its bound. The delay is
nextpnr's arrival time at the capturing pin, so it includes the
clock-to-output of the launching register. An IDDRX2F is packed into the I/O
logic of its pad, and its RST arrival is read at the LSR pin of that I/O
logic.

A reset synchronizer needs no delay bound. Its reset is asserted
asynchronously, so the assertion takes effect whenever it arrives. The
release reaches the destination logic only from the last of its three
stages, which run on the destination clock. A single net releases every
stage, and every stage but the first then samples the reset value of the
stage before it, so only the first stage can go metastable and the routed
delay can only move the release by whole destination cycles. No transfer depends on the cycle of a release, because a bridge
refuses transfers into a domain in reset and a FIFO is reset on both sides
(section 9.2). The PLL lock has no clock and changes only when a PLL locks or
loses lock. Each use samples it alone, through a reset synchronizer or a
2-FF synchronizer, so its routed delay only adds a cycle of latency to a
reset that is held for many cycles. A pin is timed by its I/O budget, and a
FIFO in block RAM is read inside the EBR, behind the Gray pointers, with no
routed net between its ports.

The crossings that have no routed bound are given in the following table.
The check reads this table and fails on an unbounded crossing that it does
not list.

=========  =========================  ==================  ========================================
From       To                         Mechanism           Reason
=========  =========================  ==================  ========================================
PLL lock   dsp_clk, eth_clk,          reset synchronizer  lock level, released through the stages
           fit_clk, sram_clk
PLL lock   ctl_clk                    2-FF synchronizer   lock level sampled alone
ctl_clk    dsp_clk, eth_clk,          reset synchronizer  soft reset, released through the stages
           fit_clk, sram_clk
dsp_clk    adc_clk, sram_clk          reset synchronizer  reset, released through the stages
sram_clk   dsp_clk, eth_clk           reset synchronizer  reset, released through the stages
eth_clk    sram_clk, rgmii_rxc        reset synchronizer  reset, released through the stages
sram_clk   fit_clk                    reset synchronizer  link reset, released through the stages
fit_clk    sram_clk                   reset synchronizer  link reset, released through the stages
pins       ctl_clk, eth_clk           2-FF synchronizer   I/O budget of the pin
adc_clk    dsp_clk                    FIFO RAM            inside the EBR, behind the Gray pointers
dsp_clk    sram_clk                   FIFO RAM            inside the EBR, behind the Gray pointers
sram_clk   eth_clk                    FIFO RAM            inside the EBR, behind the Gray pointers
=========  =========================  ==================  ========================================

3.4  Reset Sequence
-------------------

ctl leaves reset first. Its reset is a power-up count in ``u_clocks`` on
ctl_clk, released 16 cycles after the oscillator starts, so the register
master answers before either PLL has locked. Every other reset passes an
ocm_reset_sync on the clock it resets. Each synchronizer has three stages,
is asserted asynchronously by any of its sources and is released on the
third clock edge after the last source goes low.

The synchronizers are given in the following table in the order of their
release after power-up. A row is released only after every synchronizer
output among its sources, so a lock loss or a soft reset runs the same
sequence from the rows it reaches. ``g_chain[n]`` stands for both chains
(n is 0 for X and 1 for Y), and adc_clk is the clock of that chain.

=====  =======================================================  =========  ====================  =========================
Order  Synchronizer                                             Clock      Output                Sources
=====  =======================================================  =========  ====================  =========================
1      ``u_clocks.u_dsp_reset``                                 dsp_clk    ``dsp_rst``           PLL A unlocked,
                                                                                                 ``SOFT_RESET`` [0]
1      ``u_clocks.u_sram_reset``                                sram_clk   ``sram_rst``          PLL B unlocked,
                                                                                                 ``SOFT_RESET`` [1]
1      ``u_clocks.u_eth_reset``                                 eth_clk    ``eth_rst``           PLL A unlocked,
                                                                                                 ``SOFT_RESET`` [2]
1      ``u_clocks.u_fit_reset``                                 fit_clk    ``fit_rst``           PLL A unlocked,
                                                                                                 ``SOFT_RESET`` [3]
2      ``u_eth.u_rx_reset``                                     rgmii_rxc  ``rx_rst``            ``eth_rst``
2      ``u_stitcher.u_dump_write_rst``                          dsp_clk    ``dump_write_rst``    ``dsp_rst``, ``sram_rst``
2      ``u_stitcher.u_dump_read_rst``                           sram_clk   ``dump_read_rst``     ``dsp_rst``, ``sram_rst``
2      ``u_stitcher.u_stream_write_rst``                        sram_clk   ``stream_write_rst``  ``eth_rst``, ``sram_rst``
2      ``u_stitcher.u_stream_read_rst``                         eth_clk    ``stream_read_rst``   ``eth_rst``, ``sram_rst``
2      ``u_stitcher.u_fit.u_fit_link_rst``                      fit_clk    ``fit_link_rst``      ``fit_rst``, ``sram_rst``
2      ``u_stitcher.u_fit.u_sram_link_rst``                     sram_clk   ``sram_link_rst``     ``fit_rst``, ``sram_rst``
2      ``g_chain[n].u_capture.u_fabric.u_monitor.u_adc_reset``  adc_clk    ``adc_rst``           ``dsp_rst``
3      ``g_chain[n].u_capture.u_fabric.u_adc_reset``            adc_clk    ``adc_rst``           ``adc_reset`` of the
                                                                                                 capture supervisor
4      ``g_chain[n].u_capture.u_fabric.u_write_reset``          adc_clk    ``write_rst``         ``fifo_write_reset`` of
                                                                                                 the capture supervisor
=====  =======================================================  =========  ====================  =========================

PLL A releases dsp, eth and fit on the same lock, and sram follows the lock
of PLL B. The FIFO and link resets of step 2 follow three cycles after both
of their domains, and the rgmii_rxc logic three rgmii_rxc edges after eth.
The clock monitor of each chain starts with step 2. The capture supervisor
then holds the rest of its chain until four monitor windows have seen a
steady adc_clk and the gearing has been restarted (section 4.1), and
releases the training logic (step 3), then the read side of the capture
FIFO in dsp_clk without a synchronizer, and last the FIFO write side
(step 4). Section 9 gives the sources of each domain and the effect of
each reset.

``scripts/check_handoff.py`` traces the reset input of every synchronizer
in the netlist back through logic to registers and lock outputs, and
compares them, the clock, the stage count and the release order with the
table. Synthesis keeps no name for the ``SOFT_RESET`` bits, so each is
found as the ctl register loaded from its write data bit at the address the
Interface Specification gives.

4  Capture and Data Formats
===========================

4.1  Capture and Training
-------------------------

Each lane passes an LVDS input with the 100 ohm on-chip termination, a
DELAYF and an IDDRX2F, which delivers four bits per lane per adc_clk cycle.
The frame lane carries ``10`` in every sample and is the only training
reference, so training needs no ADC test mode and no host action. The
capture supervisor in dsp_clk starts the capture after a dsp reset and
restarts it after every capture fault. The sequence is given in the
following table.

===============  ============================================================
State            Action
===============  ============================================================
Wait             Every capture reset is held until four consecutive clock
                 monitor windows of 512 dsp_clk cycles (4.1 us) each see an
                 adc_clk advance of 486 to 497 (nominal 491.5).
Stop             ECLKSYNCB STOP is raised for 16 cycles.
Reset gearing    CLKDIVF RST and the RST of every IDDRX2F are raised
                 together for 16 cycles, STOP still raised.
Release gearing  The gearing resets fall, STOP still raised, 16 cycles.
Start            STOP falls, so CLKDIVF and every IDDRX2F start on the same
                 edge clock edge, 16 cycles.
Training         The adc_clk logic leaves reset and trains.
Flush            The FIFO read side leaves reset, 17 cycles, so that a
                 fault seen in the 16th cycle still stops the capture.
Running          The FIFO write side leaves reset. The first word written
                 carries the start bit, the epoch count increments and
                 capture ready is raised.
===============  ============================================================

Training scans the 128 DELAYF taps of the frame lane and observes each tap
for 128 cycles. A tap is stable when the frame word holds ``1010`` or
``0101`` throughout. A run of stable taps ends at an unstable tap and where
the word changes between two stable taps. A run is whole when it neither
starts at tap 0 nor lasts to tap 127. The longest whole run is taken when
it holds at least 36 taps, and otherwise the longest run. The sample point
is the centre of the taken run, its start plus (length - 1) / 2 rounded
down. When the scan holds no whole run and the taken run holds fewer than
45 taps, the sample point is placed 22 taps from the edge the scan saw
instead, at the start plus 22 for a run that lasts to tap 127 and at tap
length - 23 for a run that starts at tap 0. An eye that leaves no whole run
in the scan holds at least 43.9 taps at any step from 20 to 30 ps (section
1.3 of External Interface Timing Budgets), and 22 taps is half of that. The
sample point is applied to the frame lane, and the same tap plus the lane's
own trim register (clamped to 0 to 127) to each data lane. A run of fewer
than 36 taps fails the training. That is the fewest taps that the 1.10 ns
eye of the same section holds at the largest tap step of 30 ps. The word
offset (0 to 3 bits) at which the frame lane reads ``1010`` is then
searched and verified for 64 cycles. The word is aligned in the fabric, and
ALIGNWD of CLKDIVF is not used.

A capture fault is a monitor window out of range, a failed training or a
training time-out of 2^18 dsp_clk cycles (2.1 ms) during training, and a
window out of range, a frame word other than ``1010`` in any cycle or a
FIFO overflow after it. The first two windows of training are not judged,
because the sequence itself stopped the edge clock in them. A fault pulses
``capture_fault``, counts in ``X_CAPTURE`` or ``Y_CAPTURE``, sets the
capture fault interrupt flag and returns the sequence to the wait with every
capture reset asserted. The other chain is not affected.

Each restart starts an epoch. The filter completes a frame cut by the epoch
start with zero pairs and marks frames clean by the rule of section 6 of
Data Path Arithmetic and Streams, so the first three frames of an epoch are
never clean. The power unit settles and accumulates clean frames only, and
it counts the four frames that follow a fault as suspect because they may
have left the filter before the fault was seen. The time from a fault to
the first clean frame is derived in section 5.8.

4.2  Formats at the Stage Boundaries
------------------------------------

The word at every boundary of a chain and of the stitcher is given in the
following table. The arithmetic that produces each word is defined in the
given section of Data Path Arithmetic and Streams and is not repeated here.

===========================  ===========  ============================================  =======
Boundary                     Clock        Content                                       Section
===========================  ===========  ============================================  =======
ADC lanes to capture         240 MHz DDR  8 data lanes of 2 bits a sample, frame lane   2
Capture to crossing FIFO     adc_clk      2 complex 8-bit samples, start bit, 33 bits   2
Filter to FFT                dsp_clk      even and odd 18-bit complex values, tags      3, 9
FFT to image correction      dsp_clk      bins k and 2,048 - k, 18-bit complex          4.5
Image correction to power    dsp_clk      corrected bin pair, 18-bit complex            5
Power to accumulator         dsp_clk      36-bit power or 37-bit cross product a lane   7
Accumulator                  dsp_clk      2 banks of 2,048 x 54 bits, signed            7
Dump to dump FIFO            dsp_clk      point word, 57 bits (below)                   8
Dump FIFO to SRAM            sram_clk     ``{flags, float}`` at ``{pol, slot, point}``  8
Stream FIFO to Ethernet      sram_clk     stream word, 38 bits (below)                  -
Ethernet to host             eth_clk      UDP packets (Interface Specification, 3)      -
===========================  ===========  ============================================  =======

The point word on the dump port of the power unit is given in the following
table.

=======  =============  ==================================================
Bits     Field          Content
=======  =============  ==================================================
[31:0]   float          IEEE-754 single, sum / 2^n
[46:32]  point          ``step x count + i``
[50:47]  slot           sweep slot of the step
[51]     bad            flag of the step
[52]     ovf            flag of the step
[53]     cal            flag of the step
[54]     reserved       0, the stitcher sets the parity (section 6.2)
[55]     dump last      last point of the dump
[56]     sweep last     last point of the last step of the sweep
=======  =============  ==================================================

The stream word carries a kind in bits [37:36] (0 point, 1 and 2 packet
header fields, 3 end of sweep) and the SRAM word or the header fields in
bits [35:0].

5  Sizes and Margins
====================

5.1  Frame Time and DSP Duty
----------------------------

A frame of 2,048 samples lasts 2,048 / 240 MS/s = 8.533 us, which is
8.533 us x 125 MHz = 1,066.7 dsp_clk cycles. A chain handles one pair a
cycle, so a frame takes 1,024 cycles and the duty is 1,024 / 1,066.7 =
96.0 %. The chain has no back-pressure, and the idle cycles come from the
crossing FIFO running empty. With the ADC clock 1 % fast a frame lasts
8.449 us = 1,056.1 cycles, a duty of 97.0 %. The chain keeps up with an ADC
clock up to 1,066.7 / 1,024 = 4.2 % fast, and the clock monitor already
accepts 486 to 497 counts per window. A clock up to 1 % off always passes,
because the count of a 1 % fast clock (496.4) can read 497, and one about
1.3 % off always fails.

The crossing FIFO has 2,048 words. Its longest read pause is the padding of
a cut frame, at most 1,023 dsp_clk cycles, in which a 1 % fast ADC writes
1,023 x 120 / 125 x 1.01 = 992 words.

5.2  Widths
-----------

The widths follow from the operand ranges as given in the following table.

===============  ==================================================  =======
Value            Derivation                                          Width
===============  ==================================================  =======
Filter product   8 x 18 bits signed, largest (-2^7)(-2^17) = 2^24    26 bits
Filter sum       4 products, at most 2^26                            28 bits
Filter output    ``rnd(sum, 9)``, at most 2^17, saturated            18 bits
FFT data         one scaling bit per stage, sticky overflow flag     18 bits
Power            2 x (2^17)^2 = 2^35, unsigned                       36 bits
Cross product    ``Ar Br - Ai Bi``, magnitude up to 2^35, signed     37 bits
Accumulator      power 36 + 16 = 52 bits unsigned over 2^16 frames,  54 bits
                 cross product 37 + 16 = 53 bits signed
Float            largest 2^51 / 2^16 = 2^35, smallest 2^-16, normal  32 bits
===============  ==================================================  =======

Only the extreme window saturates the filter output. An 8-bit full-scale
sample appears in it as 127 x 2^8 = 32,512 at a window gain of 1.0, which
leaves 2 bits of headroom. The accumulator keeps one bit spare.

5.3  Accumulation Depth
-----------------------

A dump covers 2^n frames, n = 4 to 16. At full depth it takes 2^16 x
8.533 us = 0.559 s, and the shortest dump takes 16 x 8.533 us = 136.5 us.
The shortest step, with the least settle count of 4 clean frames, takes 20
frames or 170.7 us of input.

5.4  SRAM Map
-------------

The SRAM holds 2 polarizations x 16 slots x 32,768 points = 1,048,576 =
2^20 words of 36 bits. The address ``{pol, slot[3:0], point[14:0]}`` has
1 + 4 + 15 = 20 bits. A step writes points ``step x count`` to
``step x count + count - 1``, so a step command with (step + 1) x count
above 32,768 is refused. At the largest count of 1,536 a sweep therefore
holds at most 21 steps, 32,256 points per polarization.

5.5  Ethernet Rate
------------------

A full spectrum packet holds 256 points of one polarization. Its payload is
16 + 16 header bytes, 1,024 bytes of points and 128 bytes of flags. With
the UDP header (8), the IPv4 header (20), the Ethernet header and FCS (18),
and the preamble, start delimiter and gap (20), it takes 1,250 byte times
on the wire. At 1 Gb/s that is 10.0 us, so spectra leave at 256 / 10.0 us =
25.6 M points/s, and the points fill 1,024 / 1,250 = 81.9 % of the line.
The status packet, one a second, is negligible.

ARP and echo replies share the line with the packets. A reply takes as long
as its request, at most 1,518 + 20 = 1,538 byte times (12.3 us). Replies and
packets alternate while both wait (Interface Specification, 3.4), so a flood
of the largest echo requests slows the spectra to 256 / (10.0 + 12.3) us =
11.5 M points/s, and completed sweeps may then be dropped from streaming.
Requests that arrive faster than the replies leave are dropped and counted
in ``RX_BUFFER_FULL``.

5.6  SRAM Bandwidth
-------------------

The arbiter serves the stitcher first, then the stream and then the fit.
The worst-case load is given in the following table.

================  ===============  =============================================
Client            M words/s        Case
================  ===============  =============================================
Stitcher writes   22.5             2 x 1,536 points per 16 frames (136.5 us)
Stream reads      25.6             Ethernet at line rate (section 5.5)
Fit reads         50.0             remainder of 100 M words/s, one read
                                   every two cycles at most
================  ===============  =============================================

The stitcher figure is the budget of the write port and assumes a dump of
both chains every 16 frames. That rate cannot occur, because every step
discards ``SETTLE`` clean frames (4 to 255) before it accumulates 2^n
frames (n at least 4), so a step lasts at least 4 + 16 = 20 frames of
8.533 us. The writes therefore average at most

    2 x 1,536 words / (20 x 8.533 us) = 3,072 / 170.7 us = 18.0 M words/s,

which leaves 4.5 M words/s of the budget unused. The bus turnaround of
section 5 of ``doc/sram_budget.rst`` and the writer check of
``scripts/rate_report.py`` still use the budget of 22.5 M words/s.

A write that follows a read costs one idle cycle of bus turnaround. A dump
arrives as a burst of up to 1,536 words per chain and holds the SRAM ahead
of the stream for up to 31 us. The stream FIFO holds 1,024 words, 40 us at
line rate, so the packets keep leaving at 25.6 M points/s through a dump.
The fit link issues at most one read every two cycles, so it takes at most
50 M words/s of the remainder. A fit needs about 1.6 M words/s, so the fit
is bound by its arithmetic and only its run time depends on this share.

5.7  Sweep Readout Against Sweep Time
-------------------------------------

Streaming a step of ``count`` points takes 2 x count / 25.6 M points/s, which
is 120 us at count 1,536, plus the share of a packet header when a packet is
not full. The shortest step takes 170.7 us of input (section 5.3), the dump
of 3,072 words into the SRAM (30.7 us at 100 M words/s) and the next step
command (14.4 us for one SPI frame of 72 bits at 5 MHz), at least 216 us in
all. A full slot of 21 steps of 1,536 points streams in 2 x 32,256 / 25.6 M
= 2.52 ms and takes at least 21 x 216 us = 4.5 ms to sweep. Streaming
therefore keeps up when consecutive sweeps use different slots, and a
completed sweep is dropped from streaming only when the stream is held up,
for example by a disabled transmitter or an eth reset.

5.8  Capture Restart Against the Step
-------------------------------------

The restart time after the ADC clock returns is given in the following
table.

=================================  ========================================  ============
Phase                              Derivation                                Time
=================================  ========================================  ============
Stable clock                       4 windows of 512 dsp_clk cycles, up to    16 to 21 us
                                   one partial window more
Gearing sequence                   4 x 16 dsp_clk cycles                     0.5 us
Tap scan                           128 taps x about 149 adc_clk cycles       159 us
                                   (move, settle 16, observe 128, record)
Placement and word alignment       up to 127 tap moves of 3 cycles, settle,  4 us
                                   verify 64 cycles
Flush                              16 dsp_clk cycles                         0.1 us
Padding of the cut frame           up to 1,023 dsp_clk cycles                up to 8.2 us
Unclean frames of the new epoch    3 x 8.533 us                              25.6 us
Total to the first clean frame                                               about 210 us
=================================  ========================================  ============

The restart alone (about 180 us) is longer than the shortest step of
170.7 us, so it is not hidden inside one step. It does not need to be. A
step that sees a fault keeps its accumulated frames, is flagged bad and
waits for clean frames to complete its count, so it is stretched by about
0.21 ms and finishes only after the restart. The next step therefore starts
with trained lanes and is good. A fault that falls between two steps is
flagged in the next step when any of the four suspect frames is taken, and
otherwise discarded with the settle frames.

5.9  Memories and Multipliers per Unit
--------------------------------------

The EBR and multiplier counts follow from the memories and products of each
unit as given in the following table. An EBR (DP16KD) holds 2,048 x 9,
1,024 x 18 or 512 x 36 bits. Figures are totals over all copies.

================  ===============================================  ===  ====  ====  ====
Unit              Memories (EBR per copy) and products per copy    EBR  Est.  MULT  Est.
================  ===============================================  ===  ====  ====  ====
Capture           FIFO 2,048 x 33 (4)                              8    4     0     0
Filter            history 6 x 1,024 x 16 (6), window 4,096 x 18    20   20    32    32
                  (4), 4 taps x 2 lanes x re and im
FFT               delay lines, twiddles, reorder (16), 7 rotators  32   32    56    56
                  x 4
Image correction  gains 2 x 1,024 x 34 (4), 2 lanes x 3            8    8     12    12
Power             4 x 1,024 x 54 (12), 2 lanes x 2                 24   24    8     8
Stitcher          dump FIFOs 2 x 512 x 57 (4), stream FIFO         7    8     0     0
                  1,024 x 38 (3), fit link FIFOs in distributed
                  RAM
Fit unit          program 1,024 x 49 (3), arccos and log2 tables   4    12    4     4
                  512 x 32 (1), 24 x 24 mantissa product
Ethernet          frame buffer 1,024 x 32 (2), receive buffers     4    10    0     0
                  1,024 x 32 (2), receive FIFO 16 x 10 (LUT RAM)
Registers         flash page buffer 64 x 32 (1)                    1    1     0     0
================  ===============================================  ===  ====  ====  ====

Synthesis of each built unit alone (Yosys ``synth_ecp5``) gives these
counts. The FFT count of 16 EBRs per copy is taken from its synthesis and is
not derived here. The capture needs 8 EBRs against an
estimate of 4, because the 2,048-word crossing FIFO (section 5.1) is 33 bits
wide. The flash bridge's page buffer takes the EBR of the register
estimate, so the EBR total is 108 of 208, within the estimated 119. The
multiplier total is 2 x (16 + 28 + 6 + 4) + 4 = 112 of 156.

Every multiplier of the filter, FFT, image correction and power units is a
MULT18X18D with its input, pipeline and output registers on
(``ocm_multiplier``, three cycles from operands to product). Every block
RAM has its output register on (``ocm_ram_block`` and ``ocm_ram_dual``, two
cycles from read address to data). The accumulator banks of the power unit
add a fabric register behind it, three cycles in all, because the four
blocks of a bit slice otherwise share the bank select LUTs and nextpnr's
static placer then left half of the twelve blocks overlapping out of
context. Fabric registers stand before and after each multiplier, so no
fabric path ends or starts at a multiplier pin. The registers are inside
the blocks, so the EBR and multiplier counts above are unchanged. The
latencies are given in section 10 of the data path document.
``ocm_ram_tdp``, used by neither image, answers a read one cycle after its
enable. A read of a word that the other port writes in the same cycle, and
two writes of one word in one cycle, give undefined data.

5.10  Receive Path
------------------

The PHY is strapped to delay ``rgmii_rxc`` by 2 ns with its own RX clock
delay, an assumed setting until the board's PHY straps are confirmed, so
each clock edge falls in the middle of its data half period at the pins.
The clock reaches the IDDRX1F cells through the primary clock net, and
each data input passes a DELAYG of 50 taps that balances that insertion
delay (``doc/io_budgets.rst``, section 2.2). The rgmii_rxc logic takes one
byte, ``RX_DV`` and ``RX_ER`` a cycle, finds the start delimiter and
writes each byte into the receive FIFO. The first byte of a frame is
marked, and a word of its own marks the frame end, with an error flag for
``RX_ER`` or a lost byte. Everything after that runs in eth_clk. The
receiver checks the FCS as the bytes arrive, sums the IPv4 header and the
ICMP message, keeps the header fields it needs and writes the frame into a
receive buffer from byte 2 of word 0, so the IPv4 header is word aligned as
in the transmit buffer. A reply is read back from the buffer by the
transmitter, and the Ethernet, ARP and address words that change are taken
from registers instead.

The receive FIFO is sized as follows. The reader takes a word every eth_clk
cycle, except for the 6 cycles in which it decides a frame, so the frame's
own bytes cannot overwrite the fields being checked. Both clocks are
125 MHz +- 100 ppm, so a frame of 1,522 bytes leaves at most 0.3 words
behind, and the smallest gap of 12 idle and 8 preamble bytes drains the 6
words held back at a frame end. With two pointer synchronizer cycles each way
the FIFO holds at most about 10 of its 16 words. The testbench runs
``rgmii_rxc`` 500 ppm fast and slow and checks that the FIFO never fills.

A frame whose bytes stop arriving for 64 eth_clk cycles (0.51 us) is
dropped as cut. At 1 Gb/s the bytes of a frame arrive every cycle, and the
clock difference leaves gaps of one cycle at most, so only a stopped
``rgmii_rxc`` ends a frame this way. When the clock returns, the rgmii_rxc
side resumes where it stopped and closes the frame with its end word. The
receiver ignores every word up to the next first byte, so a stop never
wedges the crossing.

Each receive buffer holds 512 words (2,048 bytes). Bytes beyond the
1,524th are not written, so an oversized frame cannot reach the other
buffer, and the byte count stops at 2,047.

6  Sweep Operation
==================

6.1  Steps
----------

The host loads the window and the gains, sets ``POINT_COUNT``,
``FRAMES_LOG2``, ``SETTLE``, ``FFT_SCALE`` and ``MODE``, tunes the LO and
writes ``STEP_CMD`` with the step index, the slot and the last-step flag.
After configuration every window coefficient and gain is zero. The
sequencer checks the command, copies every setting and hands the same
copy to both chains, so a setting written after acceptance never reaches a
step in progress. Setting, window and gain writes are refused while a step
is active.

Each chain takes the copy at once and works through it on its own frames,
because the two ADC clocks are independent and their frame edges never line
up. From its next frame start a chain discards ``SETTLE`` clean frames,
accumulates 2^n clean frames (the first one writes instead of adding),
swaps its banks after its own last frame and dumps the point window of the
step from the finished bank. The FFT scale and the calibration mode apply
from the next frame to enter the FFT and the image correction, so the first
frames to reach the power unit after acceptance still carry the old ones.
The settle count of at least 4 discards them. The sequencer raises step
done (``SEQ_STATUS`` [1], interrupt source 0) once the stitcher reports the
last word of both dumps written in the SRAM. The chains may finish in
either order.

6.2  Flags
----------

Every point carries four flags, given in section 8 of Data Path Arithmetic
and Streams. ``bad`` is set when a capture fault hits the chain from the
step's acceptance to its last accumulated frame, or when a suspect frame
(section 4.1) is accumulated. ``ovf`` is set when an accumulated frame
carries an overflow event. ``cal`` marks a calibration step. ``parity``
gives the sweep number of the slot modulo 2, so points left from the
previous sweep of the slot can be told apart. The sweep number of a slot
counts the sweeps completed in it since the last sram reset, and the
spectrum packets of a sweep carry it. The stitcher keeps these counts and
sets ``parity`` as it writes each point, so the flag and the packets agree
through a reset of any other domain. The bad and overflow flags of the last
step of each chain are also given in ``SEQ_STATUS``, and ``X_OVERFLOW`` and
``Y_OVERFLOW`` hold a sticky overflow flag.

6.3  Refusals
-------------

A refused write sets the ``refused`` bit of the SPI status byte and has no
effect. ``STEP_CMD`` is refused when a step is active (code 1), when (step +
1) x ``POINT_COUNT`` exceeds 32,768 (code 2), when the slot is busy (code 3)
or when a setting is out of range (code 4), checked in this order. The code
stays in ``SEQ_STATUS`` until the next command. A slot is busy while it is
being streamed or fitted. The stitcher raises the busy bit on the same edge
as the written pulse that completes the sweep, so the sequencer never sees
the step done before the slot busy.

6.4  Completion and Streaming
-----------------------------

A sweep is complete when the dumps of the last step of both polarizations
are written, in either order. With ``STREAM_CTRL`` [0] set, a completed
sweep is streamed at once when the stream is free. The stream sends X and
then Y in packets of up to 256 points, time-stamped with the time at which
the sweep completed. A sweep that completes while another is being streamed
is not streamed, and neither is one that completes with ``STREAM_CTRL`` [0]
clear. Either is counted in ``SWEEPS_DROPPED`` and stays readable with
``STREAM_REQ`` until its slot is written again. ``STREAM_REQ`` is refused
while a stream is active, while the slot is being written, and when the
slot holds no completed sweep.

7  Calibration
==============

With an I/Q imbalance the FFT output is ``X[k] = S[k] + b[k] conj(S[N -
k])``, and the correction removes the image for the gain ``G[k] = -b[k]``.
In calibration mode the gains are forced to zero and the power unit
accumulates the cross product ``X[k] X[N - k]``, whose mean is

    ``C[k] = b[N - k] P[k] + b[k] P[N - k]``

where ``P`` is the bin power. One LO step gives one equation for the two
coefficients of a bin pair, so the host runs the procedure below.

1. Load zero gains into both chains.
2. At a first LO position, run a step with ``MODE`` = 1 (cross product) and
   then a step with ``MODE`` = 0 (power), both with ``POINT_COUNT`` = 1,536.
3. Repeat step 2 at a second LO position with a different power ratio
   between bins k and N - k, for example one on each edge of a channel.
4. Read the four dumps. In a cross-product dump, the point at bin k holds
   the real part of ``C[k]`` and the point at bin N - k its imaginary part.
   Bins 0 and 1,024 give the real part of ``X^2`` only.
5. For every pair, solve the two equations of both positions for ``b[k]``
   and ``b[N - k]`` by least squares, summed over up to four neighbouring
   pairs on either side to lower the noise. Pairs whose equations are
   nearly parallel (determinant below 0.05 of the product of the diagonal
   terms) take one shared coefficient.
6. Set ``G = -b``, limit its magnitude below 0.5, round it half away from
   zero to 17 bits and load it with ``GAIN_ADDR``, ``GAIN_RE`` and
   ``GAIN_IM``.

Both bins of a pair must lie inside the point window, which at count 1,536
holds the pairs up to k = 767 (89.9 MHz). The gain solution is
``model/calibration.py``. The two-step method is needed for a skew between
I and Q, which gives ``b[N - k] = -b[k]``. With the LO in the flat part of a
channel the two terms of ``C[k]`` then cancel and a single step yields
almost zero gains.

The model run recorded in ``runs/`` (Chain Model Demonstrations) took the
calibration dumps with 2^14 frames, the two LO positions on the two edges of
a channel, and summed four neighbouring pairs on either side. The image
suppression measured with six tones through the chain, and the share of
bins from 20 to 89 MHz predicted to reach 30 dB, are given in the following
table.

==========================  ===========  ================  ================
Imbalance                   Method       Tone suppression  Bins >= 30 dB
==========================  ===========  ================  ================
constant, 0.03 (-30.5 dB)   single step  22.7 to 45.0 dB   37.2 %
constant, 0.03 (-30.5 dB)   two steps    43.3 to 51.9 dB   100.0 %
100 ps skew                 single step  -0.6 to 0.6 dB    0.0 %
100 ps skew                 two steps    36.4 to 47.8 dB   99.8 %
==========================  ===========  ================  ================

8  Fit
======

8.1  Method
-----------

The fit is defined by its float32 model (``model/fit_model.py``). It sums
both polarizations of a completed sweep, takes the noise from both
shoulders and interpolates it under the channel, linearises each
raised-cosine edge with ``arccos(2y - 1)`` and fits it by least squares,
and refines the plateau, shoulders and edges over three iterations. Point
frequencies come from the LO of step 0 and the LO step of the slot
(``FIT_LO_START``, ``FIT_LO_SPACING``), so the steps need not be
contiguous.

The supported channels and the sweep that the host runs for them are given
in the following table.

=========================  ================================================
Parameter                  Range
=========================  ================================================
Symbol rate                16 to 100 GBd
Roll-off                   0.02 to 0.5
Carrier offset             -5 to +5 GHz from the slot centre
OSNR in 12.5 GHz           10 to 30 dB
Polarization imbalance     -0.5 to +0.5 dB
Sweep                      span 2.25 Rs + 20 GHz in 1,024 steps of 32
                           points, step spacing rounded up to 1 MHz
Frames per step            2^10
=========================  ================================================

The results are given in the following table.

=================  ==========================================================
Result             Definition
=================  ==========================================================
``osnr``           signal over noise in 12.5 GHz, dB
``symbol_rate``    distance between the two 50 % crossings, MHz
``offset``         centre of the crossings from the slot centre, MHz
``roll_off``       edge width over the symbol rate
``power_x``        plateau level of X times the symbol rate in bins
``power_y``        plateau level of Y times the symbol rate in bins
``noise_density``  noise line of the sum at the centre, per MHz
``imbalance``      10 log10 of the closing plateau level of X over that of Y,
                   each above its own noise line, dB
``excluded``       points dropped because either polarization is bad
``overflow``       points that carry the overflow flag
=================  ==========================================================

A point whose bad flag is set in either polarization is excluded from every
pass. A sweep that holds a calibration flag gives an invalid result. The
result is also invalid, with its reason code (Interface Specification,
section 2.6), when a shoulder or the plateau has fewer than 64 points, an
edge window fewer than 16, an edge slope has the wrong sign or its points
share one frequency, or the plateau or the noise is not positive.

The imbalance is computed last, after the closing OSNR, by one division of
the two closing levels, one log2 lookup in the table that the OSNR uses and
one multiplication by 10 log10(2). Both levels are positive whenever the
result is valid (stages 6 and 7 of the reason codes), so the ratio is a
positive normal number. The accuracy targets over 500 synthetic channels
drawn across the range above are given in the following table. The misses
of each are printed, and the corner channels of the evaluation include both
ends of the OSNR and imbalance ranges.

==============  ====================================  ======================
Result          Within                                Share of the channels
==============  ====================================  ======================
``osnr``        0.5 dB of the true OSNR               at least 95 %
``roll_off``    0.02 of the true roll-off             at least 95 %
``imbalance``   0.1 dB of the true imbalance          at least 95 %
==============  ====================================  ======================

Over 500 synthetic channels drawn across the range above, all 500 fits were
valid and within 0.5 dB of the true OSNR and 0.02 of the true roll-off. The
largest errors were 0.0054 dB of OSNR and 0.0023 of roll-off. An unflagged
13 dB glitch on one shoulder step moves the OSNR by 0.116 dB, and the same
step flagged moves it by 0.0001 dB.

8.2  Fit Unit
-------------

The fit unit runs in fit_clk on a microcoded float32 machine. A sequencer
issues at most one instruction a cycle, in order, from a program ROM of
1,024 words of 49 bits. Each instruction names two operands and a
destination among 64 registers, 27 constants and the values of the current
point, and may be guarded by one of eight predicates. It also carries its
issue delay, the cycles after the previous issue, which the assembler sets
so that every operand has been written before it is read. The sequencer
therefore has no scoreboard, and a point still on its way from the SRAM
only delays what follows it. A taken loop branch costs one cycle. The
units are given in the following table.

=================  ===========================================================
Unit               Operation
=================  ===========================================================
Adder              add and subtract in five stages, 6 cycles from issue to a
                   dependent issue as for every pipelined operation
Multiplier         24 x 24 mantissa product on four MULT18X18D, five stages
Divider            one quotient bit a cycle, holding issue for 32 cycles
Compare and        a predicate from <, <=, >, >=, == or != ANDed with a guard,
select             and minimum, maximum, absolute value and truncation
Tables             arccos (257 words) and log2 (65 words) of
                   ``model/fit_tables.py`` in one EBR, with index and exponent
                   extraction for the interpolation
Point reader       reads X and Y of each point in point order, up to 32 words
                   in flight, and buffers 16 point pairs
=================  ===========================================================

The program makes 16 passes over the sweep, each a loop over every point
that reads the point's X and Y words. The passes are given in the following
table. Every check of the model between the passes is made in the model's
order.

=====================  =======================================================
Pass                   Per kept point
=====================  =======================================================
span                   minimum and maximum frequency, kept points, excluded
                       and overflow counts, calibration flag
start noise            count, sum and frequency sum of each outer band
peak                   maximum of the sum above the noise line
half peak              lowest and highest frequency above half the peak
core                   count, frequency sum and sum of the core
crossings              lowest and highest frequency above 25, 50 and 75 %
regions (x 3)          count, frequency sum and sum of the plateau and of each
                       shoulder
edge sums (x 3)        count, frequency sum and arccos sum of each edge window
edge moments (x 3)     sums of dx^2 and dx dtheta of each edge window
final                  as regions, also for X and Y alone
=====================  =======================================================

The program ends after the last pass with the closing OSNR and then the
imbalance, outside any loop.

The program is written and assembled by ``model/fit_machine.py``, which
also runs it on a sweep. ``scripts/fit_microcode.py`` generates the program,
constant and table ROMs of the RTL from it.

8.3  Arithmetic Against the Model
---------------------------------

Every operation is IEEE-754 single precision, rounded to nearest even, in
the order of the model, and every sum runs in point order with one add per
point. A fit therefore gives every result word of the model bit for bit,
with the exceptions below.

* The multiplier and divider take a subnormal operand as zero and return
  signed zero for a result below 2^-126. The adder handles subnormals in
  full. The points of the chain are zero or at least 2^-16, so a subnormal
  product needs a nearly flat noise line or edge, and a word computed from
  one may then differ from the model in its last bits.
* Every NaN from the datapath is 0x7FC00000, where numpy on x86 may give
  0xFFC00000, and a minimum or maximum with a NaN operand is NaN.
* A minimum or maximum of equal operands returns the first, so a sweep
  whose extreme frequency is both +0 and -0 may differ in the sign of zero.
* The model has no result when the ratio of the closing OSNR is not a
  positive normal number, because its log2 raises an error. The unit then
  reports reason 0x50.
* The cycle count (word 11) is not part of the model.
* An invalid result carries 0x7FC00000 in words 4 to 10 and 12, in the
  model's words as in the unit's, whatever the previous fit left.
* The imbalance has no exception of its own. Points are zero or at least
  2^-16, so a positive closing level is at least about 2^-55 and the ratio
  of the two lies within 2^+-92, a positive normal number. Outside that
  range the model's log2 raises an error, while the program would report
  the lookup of the flushed or infinite ratio (-382.3 or +385.3 dB).

``tests/test_fit_machine.py`` runs the program in ``model/fit_machine.py``
against the model on the evaluation channels and on invalid sweeps.

8.4  Fit Time
-------------

A valid fit of a 1,024-step sweep of 32 points takes 47,222,674 fit_clk
cycles (630 ms) by the issue delays of the program, and 47,222,978 in the
unit testbench, whose SRAM answers after 16 cycles (``test_fit_rate``).
The imbalance adds 72 cycles to release 1.0, most of them the division. The 16 passes take 24 to 170 cycles a point, 1,441 in all, because
each point's operations mostly wait on one another through the 6-cycle
latency. The SRAM is not the limit, since a point needs two reads. The time
depends only on the size of the sweep and on where an invalid result ends
the fit, and it is far shorter than the sweep itself (1,024 steps of 2^10
frames take about 9 s).

8.5  Growth Over Release 1.0
----------------------------

The imbalance must not grow the fit unit by more than a tenth, so it adds
no hard block. The limits are given in the following table, from the fit
unit of the synthesized netlist of release 1.0 (run 10) and the fit time of
section 8.4 by the issue delays of the program. The release 1.1 column is
that of ``make fit-growth`` on commit 5b57a49. ``make implement`` checks
the synthesized counts with ``scripts/check_fit_growth.py``.

===================  ============  ============  =============
Item                 Release 1.0   Release 1.1   Limit
===================  ============  ============  =============
LUT4                 5,430         5,550         5,973
Flip-flops           3,951         4,054         4,346
EBR                  4             4             4
MULT18X18D           4             4             4
Fit time, cycles     47,222,602    47,222,674    51,944,862
===================  ============  ============  =============

9  Resets
=========

9.1  Reset Sources
------------------

Each domain has its own reset synchronizer, asserted asynchronously and
released after three cycles of its own clock. The sources are given in the
following table.

===============  ============  =================================================
Domain           Clock         Reset source
===============  ============  =================================================
ctl              ctl_clk       configuration only, released 16 cycles after
                               the oscillator starts
dsp              dsp_clk       PLL A unlocked or ``SOFT_RESET`` [0]
sram             sram_clk      PLL B unlocked or ``SOFT_RESET`` [1]
eth              eth_clk       PLL A unlocked or ``SOFT_RESET`` [2], and the
                               rgmii_rxc logic from eth through its own
                               synchronizer (below)
fit              fit_clk       PLL A unlocked or ``SOFT_RESET`` [3]
capture X, Y     adc_clk       capture supervisor, on a dsp reset and on every
                               capture fault (section 4.1)
dump FIFOs       dsp, sram     dsp or sram reset, both sides together
stream FIFO      sram, eth     sram or eth reset, both sides together
===============  ============  =================================================

``rgmii_rxc`` comes from the PHY and has no lock indication. The rgmii_rxc
logic and the write side of the receive FIFO are reset from the eth reset
through an ocm_reset_sync in rgmii_rxc, which asserts at once and releases
after three rgmii_rxc edges. While the clock is stopped an eth reset still
asserts there, and the rgmii_rxc side stays in reset until the clock runs
again. The read side is reset with eth, so both sides of the FIFO start
together. Without an eth reset a stopped clock freezes the rgmii_rxc side,
and the receiver drops the open frame after its time-out (section 5.10).

A loss of PLL A lock resets dsp, eth and fit together. ctl keeps a sticky
lock-loss flag for each PLL in ``LOCK``, and ``RESET_STATE`` shows which
domains are in reset.

9.2  Transfers at a Reset Boundary
----------------------------------

A port whose logic is in reset accepts no transfer. A FIFO is reset on both
sides whenever either side is, because its pointers must start together,
and a dump FIFO whose write side is in reset holds its ready low, so the
chain keeps its word. The register master refuses an access to a domain in
reset and returns the status byte with ``in_reset`` set and zero data.
Nothing is accessed.

The bridge of a domain runs a toggle handshake whose toggles keep their
values through a reset of either side, so a reset never looks like a
request or an acknowledge. A request that reaches the target side while it
is in reset is answered at once as lost and is never performed after the
release. A request whose strobe had gone out when the reset came is
answered the same way, with ``done`` also set, because the strobe may have
reached the block before the reset cleared it. The target side raises its
ready four cycles after release, so even a short reset is seen by the
master, and the master sends a new access only while the target is ready.
A request that arrives in the first target cycle after release is served
once. The outcomes are given in the following table.

=======  ==================================================================
Status   Outcome
=======  ==================================================================
0xA1     done
0xA2     the domain was in reset when the access reached it; nothing was
         accessed
0xA3     the strobe went out and the domain then reset; the access may
         have taken effect, and the reset may have cleared it
0xA4     no answer within 64 ctl_clk cycles (its clock is stopped); 0xA6
         while the domain is still held in reset
=======  ==================================================================

A pulse or toggle crossing keeps its source toggle through a reset of the
source, so a reset at either end never invents a pulse.

9.3  One Domain Reset Alone
---------------------------

The effect of each domain's reset, with every other domain running, is
described below.

dsp
    Both chains, both captures and the sequencer are reset. The step in
    progress is abandoned and writes no further points, and words in the
    dump FIFOs are dropped. The stitcher flushes the partial dumps and
    forgets which polarizations of an unfinished sweep were written, so
    that sweep never completes. The sweep numbers are kept, so the next
    sweep of that slot takes the same number, and points of the abandoned
    sweep that it does not write again carry the same parity. The settings
    and trims return to their reset values. The window and gain memories
    keep their contents. Both captures restart (section 4.1) and start a
    new epoch. The host sees ``in_reset`` for domain 1, then ``SEQ_STATUS``
    cleared, rewrites the settings and starts the sweep again. Streaming
    goes on.

sram
    The SRAM contents are kept. The slot state, sweep numbers, busy bits,
    ``SWEEPS_DROPPED``, ``STREAM_CTRL``, ``READ_PHASE``, ``FIT_CTRL`` and
    ``FITS_SKIPPED`` return to their reset values, so the host rewrites
    ``READ_PHASE`` before it relies on a read. Words in the dump FIFOs are
    lost, and the chains hold their dump words while the FIFO write sides
    are in reset. The points of lost words keep the contents and the parity
    of the previous sweep. The chains finish an active step through the
    reset, and the sequencer then ends it as lost (``SEQ_STATUS`` bit 3,
    with step done), so the step never waits for dump words lost in the
    reset. ``STEP_CMD`` is refused with code 1 until then. The stream is
    cut and its packet in progress is not sent. Previously completed sweeps
    can no longer be requested. A fit in progress is abandoned and gives no
    result, because its reads are lost with the link FIFOs. The fit
    registers and the held result are kept.

eth
    The stream is cut, its packet in progress is not sent and the slot's
    streaming bit is cleared. The sweep stays readable with ``STREAM_REQ``.
    A sweep that completes during the reset is counted as dropped. The
    registers return to their reset values, so the host rewrites the
    addresses and ports. The packet sequence restarts at 0, the time base
    restarts unaligned and acquires again from the 1PPS input within two
    pulses, and the seconds must be loaded again. The PHY reset is held for
    10 ms, so the link trains again, and frames wait until it is released.
    A frame being received is lost without a count, replies not yet sent
    are lost, and every receive counter starts again at 0. Reception
    resumes with the first frame whose preamble starts after the reset.
    A waiting fit result is lost. Steps and sweeps go on.

fit
    The fit in progress is abandoned and gives no result. The sram domain
    sees the fit domain leave its ready state, clears the slot's fitting
    bit and refuses ``FIT_REQ`` until the fit domain is ready again, so the
    slot is free for new sweeps at once. The read FIFOs between the two
    domains are reset on both sides, and reads still in the SRAM pipeline
    are counted and dropped when they return. ``FIT_LO_START``,
    ``FIT_LO_SPACING`` and ``FIT_COUNT`` return to zero, and ``FIT_RESULT``
    reads zero until the next result. A sweep that completes during the
    reset with ``FIT_CTRL`` [0] set is counted in ``FITS_SKIPPED``. The
    result toggle towards eth keeps its value, so the reset sends no fit
    result packet. The result words bundled with the toggle are not
    cleared, because eth takes them only after the toggle has crossed,
    which can be after the reset. A result whose toggle changed before the
    reset is therefore sent whole, and one whose toggle had not yet changed
    is not sent.

ctl
    ctl is reset at power-up only, so the host never loses register access
    and the lock-loss flags survive every other reset. A power-up reset cuts
    a flash transfer in progress, and section 5.2 of the Interface
    Specification gives the update order that keeps the golden image
    booting through such a cut.

capture
    A capture fault restarts only its own chain's capture. The step in
    progress is flagged bad in that polarization and completes on clean
    frames after the restart (section 5.8). The other chain and every other
    domain go on.

10  Pins and Banks
==================

The ball assignment is frozen. The bank plan is summarized in the following
table, and every ball is listed in the Pin and Bank Plan. The used count
includes the N balls of the LVDS inputs. ``scripts/check_handoff.py``
compares every row with ``constraints/ocm.lpf`` and the Trellis database,
and each pin of a bank must belong to an interface the row names.

====  ======  =====  ================================================  ====  =========
Bank  Edge    VCCIO  Interfaces                                        Used  Available
====  ======  =====  ================================================  ====  =========
0     Top     3.3 V  SRAM clock and control, data bytes 0 and 1        28    56
1     Top     3.3 V  SRAM address, data bytes 2 and 3                  38    48
2     Right   2.5 V  RGMII, PHY management and reset, RXC on PCLKT2_0  15    48
3     Right   2.5 V  ADC Y, LVDS with 100 ohm termination, clock on    20    64
                     PCLKT3_0
4     Bottom  -      none                                              0     24
6     Left    2.5 V  ADC X, LVDS with 100 ohm termination, clock on    20    64
                     PCLKT6_0
7     Left    3.3 V  25 MHz reference on ULC_GPLL0T_IN, host SPI,      11    48
                     1PPS, interrupt, LEDs
8     Bottom  3.3 V  configuration flash                               5     13
====  ======  =====  ================================================  ====  =========

11  Floorplan
=============

The device has three multiplier rows and four EBR rows, split at the
centre of the die, where columns 65 to 68 hold neither. The sites per row
are given in the following table, read from the nextpnr-ecp5 chip database
of the LFE5U-85F (156 MULT18X18D and 208 DP16KD in all). Row 0 is the top
edge.

==================  ==========  ==========================  ====  =====
Rows                Site        Blocks                      Left  Right
==================  ==========  ==========================  ====  =====
R10, R34, R58       MULT18X18D  13 of 4 sites, 7 left and   28    24
                                6 right, in every row
R22, R46, R70, R82  DP16KD      52 sites in every row       28    24
==================  ==========  ==========================  ====  =====

Only the multipliers and EBRs are placed before the placer runs, and the
fabric is left free. ``flow/place_hard.py`` is the nextpnr pre-place script
(``FLOORPLAN`` in the Makefile). It binds every MULT18X18D and DP16KD to a
site in the area of its owner and fails on a block of an unknown instance or
on an owner with more blocks than sites. The areas are given in the
following table.

==========  ==================================  ===============  =========================
Owner       Instances                           MULT18X18D       DP16KD
==========  ==================================  ===============  =========================
X chain     ``g_chain[0]``                      R34, R58 left    R22, R46, R70, R82 left
Y front     ``g_chain[1]`` but the two below    R34, R58 right   R46, R70, R82 right
Y back      ``g_chain[1].u_imgcorr``,           R10 right        R22 right
            ``g_chain[1].u_power``
Stitcher    ``u_stitcher``                      none             R22, columns 40 to 90
Ethernet    ``u_eth``                           none             R22 right
Fit         ``u_fit``                           R10 left         R22 left
Flash       ``u_flash``                         none             R22 left
==========  ==================================  ===============  =========================

The X chain needs 54 multipliers and fits the 56 of R34 and R58 on the left.
The Y chain gets only 48 there on the right, so its image correction and
power move up to R10 and its data flows upward to the stitcher. The twelve
accumulator bank blocks of each power unit are bound with the rest of their
chain, the X banks on the left and the Y banks in R22 right. With the
registered banks R22 right is full (Y power 12, Y image correction 4,
Ethernet 4, stitcher 4), and the stitcher places its other two blocks on the
left.

Within the areas, the script places the blocks so that connected blocks
sit close together. Two blocks are tied by every data path between them
through up to 16 registers, weighted 1 / (1 + registers), by every register
that feeds or takes both, and by their instance, so that the four products
of a complex multiplier and the halves of a memory stay together. Paths to
fixed I/O cells tie the capture FIFOs to their ADC bank and the stitcher and
Ethernet memories to the SRAM and RGMII pins. The weighted Manhattan length
is then minimized by a constructive pass, annealing with a fixed seed, and
moves and swaps until none improves, so the same netlist always gives the
same sites. The sites are written beside nextpnr's log as
``hard_blocks.tsv``, and ``place_hard.py --verify`` compares a routed
netlist with that table. The binding of the synthesized netlist is shown in
the following figure, drawn by ``place_hard.py --picture`` in the colours of
the placement pictures of ``scripts/pnr_report.py`` (capture orange, filter
light blue, FFT blue, image correction green, power pink, stitcher
vermilion, Ethernet yellow, fit purple, flash grey, Y chain darker). Empty
sites are light grey.

.. figure:: floorplan.png

   Multipliers and EBRs as bound on the netlist of 5b57a49 and placed in
   run 11, seed 4

The blocks are bound as given in the following table, and R82 is left
empty. ``scripts/check_handoff.py`` binds the synthesized netlist in CI and
fails on any row that differs. It prints the rows of the binding, and with
``make handoff-routed SEED=n`` those of a routed run, in this layout.

===========  ==========  ===========================================  ==========
Row, side    Site        Use                                          Used
===========  ==========  ===========================================  ==========
R10 left     MULT18X18D  Fit 4                                        4 of 28
R10 right    MULT18X18D  Y image correction 6, Y power 4              10 of 24
R34 left     MULT18X18D  X FFT 17, X image correction 6, X power 4    27 of 28
R34 right    MULT18X18D  Y filter 9, Y FFT 11                         20 of 24
R58 left     MULT18X18D  X filter 16, X FFT 11                        27 of 28
R58 right    MULT18X18D  Y filter 7, Y FFT 17                         24 of 24
R22 left     DP16KD      X power 12, stitcher 3, fit 4, flash 1       20 of 28
R22 right    DP16KD      Y image correction 4, Y power 12,            24 of 24
                         stitcher 4, Ethernet 4
R46 left     DP16KD      X filter 4, X FFT 6, X image correction 4    14 of 28
R46 right    DP16KD      Y filter 10, Y FFT 6                         16 of 24
R70 left     DP16KD      X capture 4, X filter 6, X FFT 10            20 of 28
R70 right    DP16KD      Y capture 4, Y FFT 10                        14 of 24
===========  ==========  ===========================================  ==========

The chain regions of earlier runs were dropped because neither nextpnr
placer legalises them on this design. The static placer spreads the cells
without regard to regions and enforces them only in its final legalisation,
which searches outward from each cell at random. Without regions it puts
73 % of the chain cells in the other half of the die (run 04, seed 1), so
the legaliser has to carry tens of thousands of cells across the centre one
search ring at a time, which had not finished after 20 to 40 minutes in runs
01 and 03. The heap placer gives each cell a fixed number of attempts, which
on 92,127 packed cells falls to 10,000 because nextpnr 0.11.1 computes it in
a 32-bit integer. It stopped after 71 s at a cell of the Y power unit that
found no site in its region, and with the limit removed its first
legalisation had not finished after 21 minutes.

12  Verification
================

The bit-exact model covers capture through float conversion, and the
float32 model covers the fit. The RTL must match the bit-exact model exactly
on short runs. The top-level testbench drives serial LVDS streams from
behavioural ADC models with drifting clocks, uses behavioural SRAM, PHY,
SPI host, 1PPS and flash models, checks the UDP packets against the model,
and includes stalls, capture faults, each domain's reset alone in
mid-traffic, and an access in the first cycle after each reset ends.

The table below is the one list of tests and their states. A test file
appears by its name, and every function of ``tests/test_top.py`` by its
own. A state is ``CI`` when ``make ci`` runs the test and requires it to
pass, ``long`` when only ``make test-long`` or ``make gate`` runs it
(pytest marker ``long``), and ``known miss`` when it is a strict expected
failure whose reason is listed in the known issues of README.md.
``tests/test_states.py`` checks the table against the test files, so a test
added, removed or marked differently fails CI until the table follows.

=================================================  ==============================================  ==========
Test                                               Covers                                          State
=================================================  ==============================================  ==========
``test_model.py``                                  model against sums and numpy, tags, widths,     CI
                                                   float rounding, point window
``test_demos.py``                                  stepped tone, noise over frames, calibration    CI
``test_fit.py``                                    fit model order, tables, bad points, accuracy   CI
``test_pins.py``                                   pinout against the netlist and the device,      CI
                                                   MDIO pad direction, golden pinout
``test_unit_bridge.py``                            bridge reset, no replay of a held request,      CI
                                                   a six-cycle response delay, delay 0 stopped at
                                                   elaboration
``test_unit_capture.py``                           clock monitor, restart sequence, supervisor     CI
                                                   against its status inputs, training, eyes
                                                   split at a word change, a narrow eye refused,
                                                   a whole eye chosen over a cut one
``test_unit_pfb.py``                               filter against the model, clean marks           CI
``test_unit_fft.py``                               FFT against the model, a frame whose only       CI
                                                   saturation is the last -j turn
``test_unit_imgcorr.py``                           image correction against the model, widths      CI
``test_unit_power.py``                             per-chain counters, point window, float         CI
``test_unit_timebase.py``                          rollover, alignment, holdover, window edges     CI
``test_unit_regpath_x.py``                         no unknown control output of the register path  CI
``test_top_x.py``                                  every register unknown at power-up but those    CI
                                                   with a configuration value, then no unknown
                                                   output or listed control register from its
                                                   domain's release, at power-up and after each
                                                   domain reset alone (sram, fit, eth, capture X
                                                   and Y, dsp), the lists against the RTL, four
                                                   registers left without reset caught
``test_fit_machine.py``                            fit program against the model word for word,    CI
                                                   datapath rounding, reason codes, ROMs
``test_unit_fit.py``                               fit core against the float32 model word for     CI
                                                   word on drawn channels, corners, bad steps and
                                                   invalid sweeps, port stalls, busy, one result
                                                   per job, reset
``test_top_fit.py``                                automatic fit and FIT_REQ on a loaded channel,  CI
                                                   packet and registers against the model, step
                                                   refused while fitting, fit reset with a
                                                   first-cycle access
``test_fit_imbalance.py``                          imbalance of the model at both ends of the      CI
                                                   range, float32 steps, word 12 of the program,
                                                   X and Y swapped caught
``test_unit_fit_imbalance.py``                     word 12 in the bundle and ``FIT_RESULT``, an    CI
                                                   invalid fit after a valid one, full-length fit
                                                   time against its limit
``test_fit_growth.py``                             fit unit counts and fit time against the        CI
                                                   limits of section 8.5, bad netlists rejected
``test_top_imbalance.py``                          13-word fit packets on an idle link, during a   CI
                                                   spectrum packet and after an eth reset, ID and
                                                   packet versions
``test_unit_meetings.py``                          requests and events placed cycle by cycle at    CI
                                                   unit level (interface section 6)
``test_top_meetings.py``                           lane trims written during a step                CI
``test_top_fit_race.py``                           fit reset early and late in each eth_clk cycle  CI
                                                   from 8 before to 8 after the result toggle,
                                                   every packet whole, and a packet only when the
                                                   toggle precedes the reset
``test_top_rx.py``                                 ARP and echo replies field by field, every      CI
                                                   length and FCS drop, counter sum, rgmii_rxc
                                                   stops inside and between frames, frames across
                                                   an eth reset with a first-cycle read, requests
                                                   during a streaming sweep, RX_ER inside and
                                                   outside frames, tagged, fragmented and
                                                   optioned IPv4 frames
``test_top_flash.py``                              flash ID, read and page program through the     CI
                                                   host port, status byte of the polls, golden
                                                   region and chip erase refused, flash requests
                                                   while each other domain is held in reset, the
                                                   update procedure cut after every step
``test_top_fit_table.py``                          FIT_REQ in the sram_clk cycle after a           CI
                                                   completion of its slot fits the new sweep
``test_top_limits.py``                             a top-level simulation in a zero-time loop or   CI
                                                   past its simulated time fails, one held off
                                                   the CPU passes
``test_top_contention.py``                         requests that meet: flag events forced into     CI
                                                   the cycle of their clears, flash writes and
                                                   reads while busy, receive buffers held by
                                                   replies, a step in a capture restart, fit
                                                   reads at the SRAM port beside dumps and a
                                                   stream, stream requests refused, ports written
                                                   in a stream, streaming off, an sram reset in a
                                                   fit
``test_top_cover.py``                              register map walk against reset and written     CI
                                                   values in every domain, unused addresses and
                                                   domains, a TIME_SEC load at the next second,
                                                   flash refusals for a short buffer, a 65th
                                                   word, lengths 0 and 257, a page crossed and a
                                                   32 KB golden erase, a sweep with the fit
                                                   domain in reset counted in ``FITS_SKIPPED``,
                                                   an ARP reply, IPv4 with options, a fragment,
                                                   UDP, an echo request for another address and
                                                   tagged frames of 1,522 and 1,523 bytes dropped
                                                   and counted
``test_unit_cells.py``                             MULT18X18D and DP16KD models and wrappers,      CI
                                                   latencies
``test_unit_eth_rx.py``                            ARP and echo replies field by field, every      CI
                                                   drop reason, rgmii_rxc stops, eth reset,
                                                   replies among spectra, fit result and status
                                                   packets
``test_unit_flash_bridge.py``                      read ID, read, program and erase against a      CI
                                                   flash model, every refusal, WIP time-out,
                                                   power lost in each stage of an update
``test_flash_layout.py``                           combined flash image against the flash map,     CI
                                                   bad images rejected
``test_golden_lpf.py``                             golden pinout generated from the board pinout   CI
``test_unit_golden.py``                            golden image over SPI: identity, absent         CI
                                                   domains, PHY control, flash commands, refusals
``test_hold_check.py``                             the hold check fires on a design built to       CI
                                                   violate hold
``test_pnr_seeds.py``                              seed table of a full run, the release rule,     CI
                                                   stopped seeds with router1 and router2
                                                   progress
``test_ooc_report.py``                             the out-of-context summary and its failure      CI
                                                   rules
``test_stage.py``                                  content-hash stages, kept failed stages         CI
``test_synth_abc.py``                              a crashed ABC run fails synthesis               CI
``test_place_hard.py``                             hard-block binding by owner, power banks by     CI
                                                   chain at the image counts, blocks of one
                                                   memory tied, unknown blocks, overfull areas
                                                   and shared rows rejected
``test_cdc.py``                                    the crossing check on small designs             CI
``test_handoff.py``                                clock, reset, bank and floorplan tables         CI
                                                   against small netlists and runs, changed and
                                                   missing rows rejected, picture legend
``test_mutations.py``                              planted faults are caught, a hung test of a     CI
                                                   slow unit is stopped at its own limit
``test_run_tests.py``                              the test runner's totals and failure rules      CI
``test_rate_report.py``                            the rate runs' report rules, each bad input     CI
                                                   failing
``test_coverage_report.py``                        the line coverage report on hand-made data,     CI
                                                   missing and malformed data rejected
``test_states.py``                                 this table against the test files               CI
``test_gate.py``                                   rotation search of the netlist check, LUT       CI
                                                   inversion in a netlist copy
``test_gate.py::test_gate_smoke``                  synthesized netlist from the pins: register     long
                                                   read-back, a step on both chains, packets
                                                   against the SRAM writes and the model
``test_gate.py::test_gate_rejects_a_changed_lut``  the same with one LUT inverted fails against    long
                                                   the model
``test_top_normal_sweep``                          sweeps, stitching and packets against the       CI
                                                   model
``test_top_adc_clock_offset``                      ADC clocks 300 ppm apart, Y retraining alone    CI
``test_top_clock_stop_x``                          clock stop in a step, step flagged, next step   CI
                                                   good
``test_top_clock_glitch_x``                        clock glitch, restart sequence, lane alignment  CI
``test_top_reset_dsp``                             dsp reset alone in mid-traffic, first-cycle     CI
                                                   access after it
``test_top_reset_sram``                            the same for sram                               CI
``test_top_reset_eth``                             the same for eth                                CI
``test_top_reset_fit``                             the same for fit                                CI
``test_top_refused_commands``                      every refusal code, setting writes in a step,   CI
                                                   settings copied at acceptance
``test_top_calibration``                           calibration dumps, images of bins 0 and 1,024   CI
``test_top_stalls``                                Ethernet and SRAM stalls                        CI
``test_top_pps``                                   1PPS acquisition and holdover                   CI
``test_top_parity_dsp_reset``                      parity flag and packet sweep number of the      CI
                                                   next sweep of a slot after a dsp reset
``test_top_parity_check_rejects_reset_parity``     the parity check on a record of the old rule    CI
``test_top_status_packets``                        status packets field by field against the       CI
                                                   registers, one a second
``test_top_spi_cut``                               frames cut by ``spi_cs_n`` before and after     CI
                                                   byte 6, in ctl and dsp
``test_top_eth_reset_drop``                        a sweep completed in an eth reset is dropped,   CI
                                                   counted and requested afterwards
``test_top_spi_loads``                             part of the X window and gains over SPI, a      CI
                                                   sweep against the model
``test_top_spi_loads_full``                        the whole X window and every X gain over SPI,   long
                                                   a sweep against the model
``test_top_models``                                the SPI, SRAM, PHY and 1PPS board models alone  CI
=================================================  ==============================================  ==========

The files are in ``tests/``. The multiplier rows and the clock of the SPI
port are covered by the design and by the place-and-route records in
``runs/``. The fit accuracy of section 8 and the calibration of section 7
are recorded in ``runs/`` (Channel Fit Evaluation, Chain Model
Demonstrations).

The gate-level check (``make gate``) simulates the synthesized netlist,
written as Verilog from the flow's JSON (``ocm_top.v``), in Verilator, with
a testbench that
drives and watches the pins alone (``tb/gate/tb_gate.sv``). It shares the
board, log and pin-level script commands of the top-level testbench
(``tb/top/tb_harness.svh``). With both ADC
clocks stopped, a register is written and read back, and window
coefficients 3,840 to 4,095, the gains of bins 1 to 48 and the step
settings are written to both chains over SPI. The captures then train, one
step of 1,536 points (n = 4, settle 4) runs on both chains, and the sweep
leaves as 12 spectrum packets. The packets must equal the SRAM writes, the SRAM
writes must arrive in point order, and every packet point must equal the
bit-exact model. The pins do not show which ADC sample opens the first
frame of an epoch, so the model is computed at each of the 2,048 rotations
of the periodic ADC input and the packets of each polarization must equal
one of them. A fault that only shifted the capture alignment would pass.
The epoch anchors, frame tags, step latch frames, dump port words, domain
resets other than the PHY reset, sweep completion times and the flash clock
are not observed, so the time stamps, the frame tagging and the flash
bridge are not checked at gate level. The release netlist holds every frame
for its 10 ms PHY reset, so the case covers 10.1 ms of board time. The
netlist takes about 11 minutes to build and the case about 21 minutes to
run, so the check runs outside CI. A copy of the netlist with the LUT that
drives bit 40 of the normalized X magnitude in the float conversion
inverted must fail the model comparison.

The cells of the netlist take the models given in the following table. The
settings that the project models do not declare appear only on inferred
cells at their neutral values and are dropped from the simulation copy of
the netlist, and the asynchronous reset mode of the inferred block RAMs,
whose resets are tied low, is written as synchronous.

===============  ======  =============================================
Cell             Count   Model
===============  ======  =============================================
TRELLIS_FF       52,257  yosys ECP5 simulation library
LUT4             27,158  yosys ECP5 simulation library
CCU2C            7,368   yosys ECP5 simulation library
TRELLIS_DPR16X4  1,410   yosys ECP5 simulation library
``$_TBUF_``      1       yosys generic cell library (``spi_miso``)
TRELLIS_IO       36      ``tb/gate``, because Verilator rejects the
                         yosys model on a pad (SRAM data)
DP16KD           107     ``tb/models/ecp5`` (47 inferred by yosys)
MULT18X18D       112     ``tb/models/ecp5``
ODDRX1F          72      ``tb/models/ecp5``
IDDRX1F          41      ``tb/models/ecp5``
IDDRX2F          18      ``tb/models/ecp5``
DELAYF           18      ``tb/models/ecp5``
DELAYG           5       ``tb/models/ecp5``
CLKDIVF          2       ``tb/models/ecp5``
ECLKSYNCB        2       ``tb/models/ecp5``
EHXPLLL          2       ``tb/models/ecp5``
OSCG             1       ``tb/models/ecp5``
USRMCLK          1       ``tb/models/ecp5``
===============  ======  =============================================
