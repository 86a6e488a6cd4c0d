.. ===========================================================================
.. io_budgets.rst  I/O timing budgets of the other external interfaces
.. ===========================================================================

=================================
External Interface Timing Budgets
=================================

1  ADC LVDS Capture
===================

1.1  Interface
--------------

Each ADC sends eight data lanes and a frame lane at 480 Mb/s with a
240 MHz DDR data clock. The clock enters on a PCLKT pair and drives the
edge clock of its bank through ECLKSYNCB. CLKDIVF divides it by two into
adc_clk (120 MHz). Every lane passes the 100 ohm termination, a DELAYF in
``USER_DEFINED`` mode and an IDDRX2F on the edge clock
(``rtl/capture/ocm_capture_io.sv``), so each bit is sampled by an I/O cell
register and no fabric path is timed at the line rate. Both chains have the
same structure, and the budget applies to each.

Training (``rtl/capture/ocm_capture_train.sv``) loads tap 0 on every lane
and steps the frame lane through taps 0 to 127. A tap counts as stable when
the frame word reads ``1010`` or ``0101`` in all of 128 adc_clk cycles. A
run of stable taps ends at an unstable tap, and also where the word changes
between two stable taps, because neighbouring eyes carry opposite words. A
run is whole when it neither starts at tap 0 nor lasts to tap 127, and cut
otherwise. The longest whole run is taken as the eye when it holds at least
36 taps, and otherwise the longest run of either kind. The sample point is
the centre of that run, start plus (length - 1) / 2 rounded down. When the
scan holds no whole run at all, a cut run of fewer than 45 taps is sampled
22 taps from the edge the scan saw instead (the edge rule of section 1.3).
The sample point is applied to the frame lane and, with the lane's
``X_TRIM`` or ``Y_TRIM`` value, to each data lane. If the run holds fewer
than 36 taps, training fails. A failed training is a capture fault, so the
step is flagged and the capture restarts. Training runs after a dsp reset
and after every capture fault, and at no other time.

1.2  Figures
------------

The figures of the following table enter the budget. Only the unit
interval follows from the design, and every other figure is assumed.

==========  ===========  ====================================================
Symbol      Value        Description
==========  ===========  ====================================================
UI          2.083 ns     unit interval at 480 Mb/s
tDV         1.20 ns      data-valid window of every lane at the ADC pins,
                         jitter and duty-cycle error included (assumed)
tAP         0.10 ns      IDDRX2F sampling aperture (assumed)
tLL         0.10 ns      offset of a data lane's eye centre from the frame
                         lane's at the ADC pins (assumed)
tPCB        0.05 ns      trace mismatch between a data lane and the frame
                         lane (assumed)
tIL         0.05 ns      input buffer and DELAYF mismatch between two lanes
                         at the same tap (assumed)
tSTEP       20 to 30 ps  DELAYF step, 25 ps nominal (assumed)
kDRIFT      8 %          change of the data path delay against the edge
                         clock delay after training, for a junction 60 K
                         away from the training temperature and a supply
                         3 % away (assumed)
==========  ===========  ====================================================

The eye seen by the sampler is w = tDV - tAP = 1.10 ns at least. The 128
taps cover R = 127 x tSTEP, that is 2.54 ns at the smallest step and
3.81 ns at the largest.

1.3  Eye Found by Training
--------------------------

When a whole eye lies in the scan it is taken, and the sample point sits
at its centre, at least w / 2 = 0.55 ns from both edges. This holds at
every phase when R >= UI + w = 3.18 ns, which is the case only at the
largest step. At a smaller step there is a range of phases, UI + w - R
wide, at which every eye is cut by tap 0 or tap 127. It is 0.64 ns at
20 ps, 31 % of the unit interval, and 8 ps at 25 ps. Training then falls
back on the longest run. That run is shortest when the two cut runs are
equal, L = (R + w - UI) / 2, which is 0.78 ns at the smallest step. In
release 1.0 such a run was sampled at its centre, L / 2 = 0.39 ns from the
one edge that the scan saw, and this phase set the worst case.

The edge rule uses instead the width that such an eye must have. An eye of
width w_e leaves no whole run only when R < UI + w_e, so it holds more
than 127 - UI / tSTEP taps, and because w_e >= w it also holds at least
w / tSTEP taps. The larger of the two bounds is smallest where they are
equal, at tSTEP = (UI + w) / 127 = 25.06 ps. An eye seen only as cut runs
therefore holds at least 127 w / (UI + w) = 43.9 taps at any step from 20
to 30 ps, and training places the sample point 22 taps, half of that, from
the seen edge. The first stable tap lies at or inside the true edge, so
the quantization and a tap lost at the seen end move the point further in,
never out. The near edge is thus at least 22 tSTEP away, 0.44 ns at 20 ps.
The far edge takes the quantization and the lost tap instead, and the
finer sweep of section 1.5 finds it at least 0.515 ns away (at 24.5 ps).
A cut run of 45 taps or more keeps its centre, which then lies at least
22 taps from the seen edge.

The bound holds only when the scan saw no whole run. A whole run shows an
eye narrow enough to fit the scan, even when it is too short to be taken,
so a cut run beside it is centred as in release 1.0.

With eyes of equal width the longest run is the whole eye in any case.
With eyes of unequal width, for example from duty-cycle error, a cut run
can be longer than the whole eye. Its centre would then lie L / 2 from the
edge that was seen and further from the one that was not, which is also
at least w / 2. Preferring the whole eye therefore puts the sample point at
the eye centre but does not change the worst case.

Ending a run where the word changes keeps apart the eyes on either side of
a transition narrower than one tap, which leaves no unstable tap between
them. Merged, they would form one run whose centre can fall on the
transition. With the figures of section 1.2 a transition is UI - w =
0.98 ns wide, so this case arises only for eyes much wider than assumed
and does not enter the margins.

The training cannot measure the tap step, so the minimum run is set by the
largest step. An eye of width w holds at least floor(w / tSTEP) taps, which
is 36 at 30 ps, and 36 taps is the minimum. A larger minimum would fail a
good eye at 30 ps. A run of 36 taps spans 35 steps, so the narrowest eye
accepted is 0.70 ns at 20 ps, 0.88 ns at 25 ps and 1.05 ns at 30 ps, and
the minimum enforces the assumed eye at the largest step only. The cut
run of the worst phase holds at least 38 taps at 20 ps and 43 at 25 ps, so
the minimum does not fail it. Note that an eye under 38 taps whose run
loses a tap at each end can fall below the minimum. A 1.10 ns eye is that
narrow at steps above 28.9 ps, where training can then fail at some phases
and the capture restarts.

The centre is quantized to one tap, and the stable run can be one tap
shorter at each end, so the frame lane is placed within one tSTEP of the
computed centre. A data lane's eye is offset from the frame lane's by up
to tLL + tPCB + tIL = 0.20 ns. Only the trim registers remove this offset,
and they must be set from a measurement of the board. Trims in whole taps
leave up to half a tSTEP of it, and the error of the measurement itself is
not budgeted.

1.4  Drift Until the Next Retrain
---------------------------------

The tap delay and the edge clock tree drift with temperature and supply
after training, and the sample point moves against the eye by kDRIFT of
the difference between the data path and the clock path delays. That
difference is bounded here by the whole tap range R.

The frame lane is checked in every adc_clk cycle after training. A frame
word other than ``1010`` is a capture fault, which flags the step and
restarts the capture, so the frame lane is detected the moment it leaves
its eye. No check covers the data lanes. A data lane whose eye lies
0.20 ns closer to the drift than the frame lane's leaves its eye first and
delivers wrong bits without a fault.

1.5  Margins
------------

The margin of each lane at the worst phase and the three step values is
given in the following table in ns. The margin is the distance from the
sample point to the nearer edge of the lane's eye. The whole eye and cut
run rows are given before quantization. The frame lane row takes the
smaller of them after quantization, which costs a centred point one tSTEP
and a point placed by the edge rule one tSTEP on its far side only.

=====================================  ========  ========  ========
Item                                   20 ps     25 ps     30 ps
=====================================  ========  ========  ========
scan range R                           2.540     3.175     3.810
phases without a whole eye             31 %      0.4 %     none
narrowest eye accepted, 36 taps        0.70      0.88      1.05
whole eye, centre to nearer edge       0.550     0.550     0.550
cut run, centre rule of release 1.0    0.389     0.548     none
cut run, edge rule                     0.440     0.550     none
frame lane after training              0.440     0.525     0.520
data lane after training, zero trims   0.240     0.325     0.320
drift, kDRIFT x R                      0.203     0.254     0.305
frame lane after drift                 0.237     0.271     0.215
data lane after drift, zero trims      0.037     0.071     0.015
data lane after drift, measured trims  0.227     0.258     0.200
=====================================  ========  ========  ========

With trims of zero the data lanes keep 37 ps at the smallest step and
15 ps at the largest, where the drift over the longer tap range is
largest, and the frame lane keeps at least 0.215 ns. The edge rule moves
the worst phase at 20 ps from 0.389 to 0.440 ns, which turns the
-0.034 ns of release 1.0 into 0.037 ns, so the 30 ps step now sets the
smallest margin. That margin is thin. A data-valid window 30 ps narrower
than assumed, or a kDRIFT of 8.4 % instead of 8 %, uses it up, so the
trims should still be set from a board measurement. Measured trims leave
the data lanes at least 0.200 ns, the frame lane's margin less half a
tap.

The sweep in ``tests/test_unit_capture.py`` checks these figures on the
training rule itself. It trains on eyes of 1.10 to 1.60 ns at 96 phases of
the bit and on steps of 20 to 30 ps in 0.5 ps, with runs up to one tap
short at each end, and requires a positive data lane margin after drift
with zero trims at every step. The frame lane keeps at least 0.441 ns at
20 ps and 0.522 ns from 24 ps up, and the data lane at least 20.5 ps (at
30 ps). The same sweep fails the centre rule of release 1.0, which leaves
-21.0 ps at 20 ps. A finer sweep of 1,000 phases and eyes up to 1.80 ns,
run once outside the tests, found 0.440 ns at 20 ps, 0.515 ns at 24.5 ps
and a data lane margin of at least 17.7 ps. Eyes under 38 taps fail
training at 29 ps and above when their runs lose a tap at each end, as
section 1.3 notes.

1.6  What the Fabric Must Guarantee
-----------------------------------

The requirements of the fabric and the way each is met are given in the
following table.

=================================  ==========================================
Requirement                        Enforcement
=================================  ==========================================
every lane sampled in its own I/O  IDDRX2F and DELAYF instantiated per lane,
cell, clock and data skew within   nextpnr places them in the pad's I/O
the I/O bank                       logic, and the pinout keeps the lanes in
                                   the banks of their clocks
edge clock, divider and gearboxes  ECLKSYNCB STOP around the CLKDIVF and
in step                            IDDRX2F resets (specification, section
                                   4.1)
sample point at the eye centre,    training at every restart, whole eye
or 22 taps from the seen edge of   preferred, edge rule when the scan
an eye the scan cuts               holds no whole run, run ended at a word
                                   change, frame word checked in every
                                   cycle afterwards
eye no narrower than w             36-tap minimum, which matches w at
                                   30 ps only. A narrower run fails
                                   training and restarts the capture.
data lane offset from the frame    trim registers, set from board
lane removed                       measurement, zero by default (0.015 ns
                                   at 30 ps with zero trims)
drift within the remaining margin  not enforced
=================================  ==========================================

2  RGMII
========

2.1  Transmit
-------------

TXD[3:0] and TX_CTL leave through ODDRX1F on eth_clk, and TXC through an
ODDRX1F on eth_clk90 with D0 = 1 and D1 = 0
(``rtl/eth/ocm_eth_rgmii_tx.sv``). eth_clk90 is CLKOS2 of PLL A, which lags
CLKOS by CPHASE 6 against 5 plus FPHASE 4, so 2.0 ns of the 8.0 ns period.
TXC therefore reaches the pins in the middle of each half period of data,
and the PHY must have its own transmit delay switched off (strap, assumed).

The figures of the following table enter the transmit budget. The limits
are those of the Reduced Gigabit Media Independent Interface (RGMII),
version 2.0, section 3.3, for a transmitter with integrated delay
(TsetupT, TholdT) and for a receiver (TsetupR, TholdR).

==========  =======  ========================================================
Symbol      Value    Description
==========  =======  ========================================================
tPHASE      2.00 ns  lag of eth_clk90 behind eth_clk, PLL settings
tPH         0.15 ns  phase error of CLKOS2 against CLKOS, jitter included
                     (assumed)
tGSK        0.20 ns  skew of two primary clocks at the I/O cells of bank 2
                     (assumed)
tOSKEW      0.40 ns  ODDRX1F clock to pad difference between two pads
                     (assumed, as the SRAM budget)
tDCD        0.10 ns  duty-cycle error of the falling-edge launch (assumed)
tPSKEW      0.05 ns  TXC against TXD trace mismatch (assumed)
TsetupT     1.2 ns   minimum at the transmitter pins, RGMII 2.0
TsetupR     1.0 ns   minimum at the receiver pins, RGMII 2.0
==========  =======  ========================================================

Setup and hold are symmetric, because data changes at both eth_clk edges
and TXC lags each by tPHASE within a 4.0 ns half period.

    setup = tPHASE - tPH - tGSK - tOSKEW - tDCD = 1.15 ns

    hold  = 4.0 - tPHASE - tPH - tGSK - tOSKEW - tDCD = 1.15 ns

At the PHY pins tPSKEW is subtracted as well. The margins are given in the
following table.

==========================================  ============  ==========
Check                                       Available     Margin
==========================================  ============  ==========
setup and hold at the FPGA pins, TsetupT    1.15 ns       -0.05 ns
setup and hold at the PHY pins, TsetupR     1.10 ns       +0.10 ns
==========================================  ============  ==========

With the assumed I/O figures the FPGA does not show the transmitter
timing of the specification, and the PHY receives the data with 0.10 ns to
spare. Moving the clock phase cannot help, because setup and hold are
equal. The assumed tOSKEW and tGSK are replaced by the data sheet's
centred-transmit figures before release. If those do not close the
transmitter limit, TXC is forwarded from eth_clk and the PHY's own transmit
delay is switched on, which leaves only tOSKEW and tPSKEW against the
0.5 ns skew allowed for that case.

The fabric guarantees the launch by the ODDRX1F cells, which nextpnr
places in the pads' I/O logic, and by the PLL phase settings in
``rtl/top/ocm_clocks.sv``. nextpnr does not time outputs, so no constraint
covers the pins.

2.2  Receive
------------

RXD[3:0] and RX_CTL are captured by IDDRX1F on ``rgmii_rxc``
(``rtl/eth/ocm_eth_rgmii_rx.sv``). The PHY delays RXC by 2 ns (strap,
assumed), so at its pins the data is centred on each clock edge. The clock
enters on PCLKT2_0 and reaches the IDDRX1F cells through DCCA RDCC0 and a
primary clock net, and so arrives later than data taken straight from the
pad. Each of the five data inputs therefore passes a DELAYG with
``DEL_MODE`` ``USER_DEFINED`` and ``DEL_VALUE`` N = 50, which nextpnr packs
into the input delay of the pad's own I/O logic. The ECP5 and ECP5-5G
High-Speed I/O Interface technical note (section External Interface
Description) states that a centred interface must balance the clock and
data delays to the first register, and the delay cells do that here.

The figures of the following table enter the receive budget.

==========  ===========  ====================================================
Symbol      Value        Description
==========  ===========  ====================================================
TsetupT     1.2 ns       PHY data setup to RXC at its pins, RGMII 2.0
TholdT      1.2 ns       PHY data hold after RXC at its pins, RGMII 2.0
tPSKEW      0.05 ns      RXC against RXD trace mismatch (assumed)
tISU        0.305 ns     IDDRX1F setup at its own inputs, speed grade 8, from
                         the Project Trellis timing data that nextpnr-ecp5
                         reads (nextpnr does not apply it)
tIH         0.197 ns     IDDRX1F hold, same source
tINS        1.00 to      clock delay from the pad to the IDDRX1F less the
            1.60 ns      data delay from the pad through the delay cell at
                         tap 0, skew between the five I/O cells included
                         (assumed, derived below)
tSTEP       20 to 30 ps  delay step, 25 ps nominal (assumed, as in section
                         1.2)
N           50           ``DEL_VALUE`` of the five DELAYG cells
==========  ===========  ====================================================

nextpnr's own model of seed 4 of run 07 gives the routed delays of the
following table. Both pads use LVCMOS25, whose input buffer (0.826 to
0.876 ns in the timing data) is common to the two paths and cancels.

========================================  ====  ============
Path                                      Pips  Routed delay
========================================  ====  ============
``rgmii_rxc`` pad to DCCA RDCC0           5     0.250 ns
DCCA to the IDDRX1F clock pins            6     0.000 ns
RXD or RX_CTL pad to the IDDRX1F input    1     0.050 ns
========================================  ====  ============

nextpnr gives every one of these pips the same 50 ps and holds no figure
for the primary clock tree. Its global router binds the spine and branch
wires of the clock net without a driving pip, so the timing analysis finds
no routed path from the DCCA to the I/O cells and counts that net as zero.
The routed model therefore puts tINS at 0.20 ns, or at 0.50 ns with the
six pips of the clock net counted, which is a lower bound and not a
silicon figure. The other figure nextpnr holds is the tap count its packer
writes for the vendor's fixed delay modes: 39 taps for ``SCLK_CENTERED``,
50 for ``SCLK_ALIGNED`` and 59 for ``SCLK_ZEROHOLD``. Read as a zero hold
time at the pin of an input register on a primary clock, the last one
means 59 x tSTEP = tINS + tIH, which puts tINS at 0.98 to 1.57 ns over the
step range. The budget takes tINS as 1.00 to 1.60 ns. It stays an assumed
figure until the data sheet's clock insertion delay or a board
measurement confirms it.

The data window at the FPGA pins is TsetupT - tPSKEW = 1.15 ns before and
TholdT - tPSKEW = 1.15 ns after each RXC edge. The IDDRX1F samples
tINS - N x tSTEP after the pad edge, relative to the delayed data, so

    setup = 1.15 + tINS - N x tSTEP - tISU

    hold  = 1.15 - tINS + N x tSTEP - tIH

Setup is smallest at the shortest tINS and the largest step, hold at the
longest tINS and the smallest step. The two are equal for
N = (tINSmin + tINSmax - tISU + tIH) / (tSTEPmin + tSTEPmax) = 49.8, so N
is 50. The margins at the ends of the tINS range are given in the
following table in ns.

=========================  ========  ========  ========
Item                       20 ps     25 ps     30 ps
=========================  ========  ========  ========
data delay N x tSTEP       1.000     1.250     1.500
setup, tINS 1.00 ns        0.845     0.595     0.345
setup, tINS 1.60 ns        1.445     1.195     0.945
hold, tINS 1.00 ns         0.953     1.203     1.453
hold, tINS 1.60 ns         0.353     0.603     0.853
=========================  ========  ========  ========

The smallest margins are 0.345 ns of setup and 0.353 ns of hold. Without
the delay cells the hold margin was 1.15 - tINS - tIH, -0.047 to -0.647 ns
over the same range. With N = 50 both margins stay positive for any tINS
from 0.66 to 1.95 ns at every step. An insertion as short as nextpnr's
routed model would keep setup margin only for steps below 21 ps (0.20 ns)
or 27 ps (0.50 ns). If the confirmed tINS moves the centre, N is changed
by the same delay in taps.

nextpnr does not time inputs, and no constraint covers these pins. nextpnr
writes ``DELAY.DEL_VALUE`` 50 into the I/O logic of the five pads, which
the packed netlist shows. The simulation model of DELAYG delays the data
by N x 25 ps and the testbenches have no clock insertion, so the data
edges reach the IDDRX1F models 0.75 ns instead of 2.0 ns before each clock
edge. The receive tests therefore check the function of the delayed path
and not its margin.

3  Host SPI Port
================

3.1  Interface
--------------

The SPI slave (``rtl/ctl/ocm_spi_slave.sv``) samples ``spi_sclk``,
``spi_cs_n`` and ``spi_mosi`` with fabric registers on ctl_clk. SCLK passes
three stages and an edge is seen two cycles after the first stage takes
it. MOSI is taken from its second stage at the same cycle as the rising
edge, so it is the MOSI level sampled together with the first high SCLK
sample. MISO is a fabric register that changes on the cycle in which a
falling edge is seen. ctl_clk comes from OSCG (310 MHz / 5) and is not
tied to the host clock.

The figures of the following table enter the budget.

==========  ===========  ====================================================
Symbol      Value        Description
==========  ===========  ====================================================
fCTL        52.7 to      ctl_clk, 62.0 MHz nominal with +-15 % (assumed,
            71.3 MHz     not confirmed from the data sheet)
T           18.98 ns     slowest ctl_clk period
tIN         1.0 to       pad to first register, any of the three inputs
            5.0 ns       (assumed, routed 1.14, 2.78 and 4.20 ns for CS,
                         SCLK and MOSI on seed 4 of run 07)
tINSK       4.0 ns       largest difference of tIN between two inputs
tCO         3.0 to       MISO register to pad (assumed, routed net 3.16 ns)
            9.0 ns
tB          0.5 ns       board delay each way (assumed)
tHSU        5.0 ns       host MISO setup (assumed)
==========  ===========  ====================================================

3.2  Derivation
---------------

Every limit is taken at the slowest ctl_clk, because each counts cycles.

* MOSI is sampled at most T + tINSK after the rising SCLK edge and the host
  changes it at the falling edge, so SCLK high must last T + tINSK =
  23.0 ns.
* MISO changes at most tB + tIN + 3T + tCO after the falling SCLK edge and
  must reach the host tHSU before the next rising edge, so SCLK low must
  last tB + tIN + 3T + tCO + tB + tHSU = 76.9 ns.
* A read is issued when the 16th rising edge is seen, and its data is
  loaded when the falling edge after the 24th rising edge is seen. The
  answer is registered at most 67 cycles after the first register sampled
  the 16th rising edge, the 64-cycle time-out included, so 8 periods plus
  one high phase must last 67 T + tINSK = 1,276 ns. Otherwise a late answer is sent as zeros while its status
  byte reports ``done``. A write, issued at the 56th rising edge and
  reported from the 64th, meets the same bound.
* ``spi_cs_n`` is sampled beside SCLK. It must fall tINSK = 4.0 ns before
  the first rising edge, rise no earlier than tINSK after the last one and
  stay high for T + tINSK = 23.0 ns between frames, so that the bit count
  clears.

The limits and the margins at the nominal 5 MHz with a 50 % duty cycle are
given in the following table.

=================================  ==========  ==========  ==========
Limit                              Required    At 5 MHz    Margin
=================================  ==========  ==========  ==========
SCLK high                          23.0 ns     100 ns      77.0 ns
SCLK low                           76.9 ns     100 ns      23.1 ns
8 periods and one high phase       1,276 ns    1,700 ns    424 ns
``spi_cs_n`` setup and hold        4.0 ns      host        host
``spi_cs_n`` high                  23.0 ns     host        host
=================================  ==========  ==========  ==========

With a 50 % duty cycle the SCLK low phase sets the limit at 6.5 MHz, and
the turnaround alone would allow 6.6 MHz.

3.3  What the Fabric Must Guarantee
-----------------------------------

The inputs must reach their first registers within 5.0 ns and MISO its pad
within 9.0 ns. nextpnr has no I/O constraint, so neither is enforced. The
routed delays of run 07 are within the bound. Packing the first stages and
the MISO register into the I/O registers would fix both delays
independently of placement.

4  Configuration Flash
======================

4.1  Interface
--------------

The flash bridge (``rtl/ctl/ocm_flash_bridge.sv``) drives the flash in SPI
mode 0 from ctl_clk. SCLK is a fabric register, a quarter of ctl_clk, and
leaves through USRMCLK on the configuration clock ball. SCLK is high for
two cycles and low for two. MOSI and SCLK fall on the same edge, and SCLK
rises two cycles later. MISO passes a two-stage synchronizer, and its pad
is sampled by the same edge that lowers SCLK, four cycles after the flash
was clocked by the previous falling edge. The sampled bit is used two
cycles later.

The figures of the following table enter the budget.

==========  ===========  ====================================================
Symbol      Value        Description
==========  ===========  ====================================================
T           14.03 ns     fastest ctl_clk period (71.3 MHz)
tCK         2.0 to       SCLK register through USRMCLK to the pad, not timed
            10.0 ns      by nextpnr (assumed)
tCLQV       8.0 ns       flash clock low to output valid (assumed)
tCLQX       0 ns         flash output hold after clock low (assumed)
tDVCH,      2.0, 3.0 ns  flash MOSI setup and hold (assumed)
tCHDX
tSLCH,      5.0, 5.0 ns  flash chip select setup and hold (assumed)
tCHSH
tB          0.2 to       board delay of one trace (assumed)
            0.5 ns
tIN         0.5 to       MISO pad to first register (assumed, routed
            5.0 ns       3.42 ns)
tOUT        2.0 to       MOSI and CS register to pad (assumed, routed nets
            9.0 ns       4.28 and 4.26 ns)
tSU, tH     0.3 ns       fabric register setup and hold (assumed)
fREAD       50 MHz       read command (0x03) limit (assumed, section 2.7 of
                         the interface specification)
==========  ===========  ====================================================

4.2  Margins
------------

Setup limits are taken at the fastest ctl_clk and hold limits at the
shortest delays. The MISO hold rests on the SCLK path, because the bit
cannot change before the falling edge that the sampling edge launches has
travelled through USRMCLK to the flash and back.

    MISO setup = 4T - (tCK + tB + tCLQV + tB + tIN + tSU) = 31.8 ns

    MISO hold  = tCK + tB + tCLQX + tB + tIN - tH = 2.6 ns

The margins are given in the following table.

=========================================  ==========  ==========
Path                                       Available   Margin
=========================================  ==========  ==========
MISO setup, sampled four cycles after      56.1 ns     31.8 ns
the previous falling edge
MISO hold                                  2.9 ns      2.6 ns
MOSI setup, 2T + tCK(min) - tOUT(max)      21.1 ns     19.1 ns
MOSI hold, 2T + tOUT(min) - tCK(max)       20.1 ns     17.1 ns
CS setup, SCLK rises 4 cycles after CS     49.1 ns     44.1 ns
CS hold, CS rises 4 cycles after SCLK      48.1 ns     43.1 ns
SCLK against fREAD, 17.8 MHz at most       50 MHz      32.2 MHz
configuration read, 38.8 MHz + 15 %        50 MHz      5.4 MHz
=========================================  ==========  ==========

The last row is the read of the images by the device at the configuration
clock of section 5.1 of the interface specification, whose fastest value
is 44.6 MHz. The device's own master SPI input timing at that clock is
taken from its data sheet and is not budgeted here.

4.3  What the Fabric Must Guarantee
-----------------------------------

The MISO input path and the USRMCLK path must not both be near zero, and
the setup paths must stay within the bounds of section 4.1. The USRMCLK
path is not timed by nextpnr and the MISO path has no constraint, so the
bounds are assumed and not enforced. The four-cycle sampling distance is
fixed by the bridge's byte shifter, which ``tests/test_unit_flash_bridge.py``
runs against a flash model.

5  1PPS Input
=============

``pps_in`` passes a two-stage synchronizer on eth_clk, and a pulse is its
first rising edge after a low sample (``rtl/eth/ocm_eth_timebase.sv``).
The time base loads its tick so that it reads 0 at the first eth_clk edge
that sampled the pulse high. While aligned it accepts a pulse whose
sampling edge lies within W = 20,000 cycles (160 us, ``WINDOW_CYCLES``,
160 ppm of the second) of the expected one. A pulse outside the window, or
none, sends the time base to holdover when the window closes. While
unaligned or in holdover it aligns to the second of two pulses whose
interval lies within W cycles of one second.

The figures of the following table enter the budget.

==========  ===========  ====================================================
Symbol      Value        Description
==========  ===========  ====================================================
T           8.0 ns       eth_clk period
tAP         0.5 ns       register sampling aperture (assumed)
tIN         1.0 to       pad to first register (assumed, routed 3.18 ns)
            5.0 ns
fERR        +-50 ppm     frequency error of the 25 MHz reference (assumed)
fMAX        +-100 ppm    the specification's limit for each 125 MHz clock
                         (section 5.10)
tJIT        1.0 us       largest deviation of one pulse interval from one
                         second, the 1PPS source's own jitter (assumed)
W           20,000       tracking window each side of the expected pulse
            cycles
==========  ===========  ====================================================

A pulse is always seen when it is high for T + tAP = 8.5 ns and low for
8.5 ns before it. A shorter pulse may be missed, and only its rising edge
matters, so the pulse width beyond that is free.

The time base starts its second between tIN and tIN + T + tAP after the
edge at the pin, 1.0 to 13.5 ns. Its tick is 8 ns. Within the second it
counts nominal ticks, so a time stamp taken t after the pulse is off by
up to fERR x t more, 50 us at the end of a second, and in holdover the
error grows by 50 us every second. Every time stamp also carries the
jitter of the pulse it was aligned to.

A pulse that reaches the pin dt away from the expected instant is sampled
by an edge dt / T cycles from the expected edge, give or take one cycle,
because this pulse and the one that set the expected edge are each sampled
anywhere within T + tAP of their arrival. The window therefore takes every
pulse with dt up to (W - 1) T - tAP = 159.99 us and rejects every pulse
with dt of (W + 1) T + tAP = 160.01 us or more. tIN is the same for both
pulses and only shifts the mean offset. A source that is exact on average,
received with eth_clk fMAX off, delivers its pulse up to
fMAX x 1 s + tJIT = 101.0 us from the expected instant.

The window against that displacement is given in the following table for
the former and the present width.

======================================  ============  ============
Item                                    W = 12,500    W = 20,000
======================================  ============  ============
window each side                        100 us        160 us
pulse always taken within               99.99 us      159.99 us
displacement at fMAX with tJIT          101.0 us      101.0 us
margin at fMAX                          -1.0 us       59.0 us
margin at the assumed fERR              49.0 us       109.0 us
largest clock error taken, with tJIT    98.99 ppm     158.99 ppm
holdover after a missing pulse was due  100 us        160 us
======================================  ============  ============

The window stays small against the period. Its two sides cover 320 us,
0.032 % of the second, so a stray pulse elsewhere in the second is
ignored, a pulse inside the window moves the time by 160 us at most, and a
missing pulse is reported 160 us after it was due. The input path has no
constraint, and the routed delay is within the assumed bound.
``tests/test_unit_timebase.py`` runs the time base with a second of
1,250,000 cycles and the same 160 ppm window of 200 cycles. Pulses 200
cycles early and late must be taken, and pulses 201 cycles early and late
must send the time base to holdover.

6  Smallest Margins
===================

The smallest margin of each budget is given in the following table. Every
figure rests on the assumed values of its section.

====================  ==================  ===================================
Interface             Smallest margin     Limiting path
====================  ==================  ===================================
ADC LVDS, each chain  0.015 ns            data lane after drift, 30 ps taps,
                                          trims zero (0.200 ns with measured
                                          trims)
RGMII transmit        -0.05 ns            TsetupT at the FPGA pins (+0.10 ns
                                          against TsetupR at the PHY)
RGMII receive         0.345 ns            setup at the IDDRX1F, tINS 1.00 ns
                                          and 30 ps taps (hold 0.353 ns at
                                          1.60 ns and 20 ps)
Host SPI at 5 MHz     23.1 ns             MISO before the host's rising edge
                                          (limit 6.5 MHz)
Configuration flash   2.6 ns              MISO hold (the read command at
                                          38.8 MHz keeps 5.4 MHz)
1PPS                  59.0 us             tracking window at 100 ppm with
                                          1.0 us of pulse jitter
====================  ==================  ===================================
