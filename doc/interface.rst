.. ===========================================================================
.. interface.rst  Ports, registers, packets and memory formats
.. ===========================================================================

=====================================
Interface Specification
=====================================

1  Host SPI Port
================

The host reaches every register through one SPI slave (mode 0, MSB first,
SCLK up to 5 MHz). The port is oversampled in ctl_clk, which runs from the
internal oscillator, so it stays available when either PLL is unlocked. The
host must not exceed 6.5 MHz, the limit at the slowest ctl_clk, and must
hold each SCLK low phase for at least 77 ns and each high phase for 23 ns
(``doc/io_budgets.rst``, section 3). A transfer is one frame of nine bytes
with ``spi_cs_n`` low throughout.

======  =============================  =====================================
Byte    MOSI                           MISO
======  =============================  =====================================
0       ``{write, domain[2:0],         0x00
        address[11:8]}``
1       ``address[7:0]``               0x00
2       don't care                     0x00 (turnaround)
3 - 6   write data [31:0], MSB first   read data [31:0], MSB first (zero
                                       in a write frame)
7       don't care                     0x00 (turnaround)
8       don't care                     status byte
======  =============================  =====================================

A read is issued when byte 1 completes and a write when byte 6 completes.
The turnaround bytes give the access eight SCLK periods (1.6 us at 5 MHz,
about 100 ctl_clk cycles) to cross into its domain and back. The status
byte reports the outcome of this frame's access.

=====  ==============  =====================================================
Bit    Name            Meaning
=====  ==============  =====================================================
0      ``done``        the access completed, or with ``in_reset`` its strobe
                       went out before the domain reset
1      ``in_reset``    the target domain was in reset or entered reset before
                       answering
2      ``timeout``     no answer within 64 ctl_clk cycles
3      ``refused``     the target refused the write (section 2 lists when)
7:4    ``tag``         always 0xA, so a floating MISO is detected
=====  ==============  =====================================================

A refused write answers 0xA9.

A write frame whose ``spi_cs_n`` rises before byte 6 completes issues
nothing. A read frame cut after byte 1 has issued its read. A write frame
cut later has issued its write, and only its status byte is lost. Read
data of a refused or timed-out access is zero.

2  Register Map
===============

2.1  Domains
------------

The domain field selects the register block. Each block is reached through
its own toggle-handshake bridge, except the ctl block.

======  ========  ===============  ==========================================
Domain  Name      Clock            Contents
======  ========  ===============  ==========================================
0       ctl       ctl_clk          identity, locks, soft resets, interrupt
1       dsp       dsp_clk          sweep sequencer, both chains
2       sram      sram_clk         stitcher, slots, streaming
3       eth       eth_clk          MAC, UDP, time base
4       fit       fit_clk          fit unit
5       flash     ctl_clk          configuration flash bridge
======  ========  ===============  ==========================================

Domains 6 and 7 read as zero and ignore writes (status 0xA1).

Inside every domain the bridge drives a local bus: one-cycle ``reg_write``
or ``reg_read`` strobes with ``reg_address[11:0]`` and
``reg_write_data[31:0]``. The block answers with ``reg_read_data[31:0]``
and ``reg_refused`` on the next cycle, except in the dsp domain, whose
sequencer registers its address decode, and the eth domain, whose read
select is registered in two stages. Both answer two cycles after the
strobe. Unused addresses read as zero and ignore writes.

2.2  ctl Domain (0)
-------------------

=======  ================  ======  ===========  ============================
Address  Name              Access  Reset        Description
=======  ================  ======  ===========  ============================
0x000    ``ID``            R       see below    [31:8] 0x4F434D, [7:0]
                                                image version
0x001    ``IMAGE``         R       0 or 1       1 in the golden image
0x002    ``LOCK``          R       0            [0] PLL A locked, [1] PLL B
                                                locked, [8] PLL A unlocked
                                                since the last clear
                                                (sticky, so set after
                                                power-up), [9] the same for
                                                PLL B
0x003    ``LOCK_CLEAR``    W1C     -            [8], [9] clear sticky flags
0x004    ``SOFT_RESET``    RW      0            [0] dsp, [1] sram, [2] eth,
                                                [3] fit; a set bit holds the
                                                domain in reset
0x005    ``RESET_STATE``   R       -            [3:0] dsp, sram, eth, fit in
                                                reset
0x006    ``IRQ_STATUS``    R/W1C   0            [0] step done (mirror of
                                                ``SEQ_STATUS`` [1]), [1]
                                                sweep dropped, [2] capture
                                                fault; [2:1] clear on 1
0x007    ``IRQ_ENABLE``    RW      0            mask for ``irq_n``
0x008    ``LED``           RW      0            [3:0] user LEDs
0x00F    ``SCRATCH``       RW      0            no effect
=======  ================  ======  ===========  ============================

The version byte of ``ID`` is set by each image when it is built. The
golden image keeps its version, because it cannot be rewritten in the
field, and the production image raises its own with every release that
changes what the host sees. The values are given in the following table.

==========  =======  ============  =========================================
Image       Release  ``ID``        Change seen by the host
==========  =======  ============  =========================================
Golden      1.0      0x4F434D01    none, the recovery image
Production  1.0      0x4F434D01    first release
Production  1.1      0x4F434D02    fit result word 12, fit packet version 2
==========  =======  ============  =========================================

2.3  dsp Domain (1)
-------------------

The sweep sequencer owns the step settings. A step command copies them,
checks the copy and hands the same copy to both chains.

=======  ================  ======  ===========  ============================
Address  Name              Access  Reset        Description
=======  ================  ======  ===========  ============================
0x000    ``STEP_CMD``      W       -            [14:0] step index, [19:16]
                                                slot, [24] last step of the
                                                sweep
0x001    ``SEQ_STATUS``    R       0            [0] step active, [1] step
                                                done, [2] last command
                                                refused, [3] step lost to an
                                                sram reset, [7:4] refusal
                                                code,
                                                [8] X bad, [9] Y bad, [10] X
                                                overflow, [11] Y overflow,
                                                [12] X capture ready, [13] Y
                                                capture ready
0x002    ``SEQ_CLEAR``     W1C     -            [1] clear step done
0x003    ``POINT_COUNT``   RW      1536         points per step, even, 2 to
                                                1,536
0x004    ``FRAMES_LOG2``   RW      4            n, 4 to 16 (2^n frames)
0x005    ``SETTLE``        RW      4            clean frames discarded, 4 to
                                                255
0x006    ``FFT_SCALE``     RW      0x7FF        [10:0] scaling schedule
0x007    ``MODE``          RW      0            [0] calibration mode
0x008    ``SLOT_BUSY``     R       0            [15:0] slot busy as seen by
                                                the sequencer
0x010    ``WIN_ADDR``      W       0            [11:0] coefficient index,
                                                [12] X, [13] Y
0x011    ``WIN_DATA``      W       -            [17:0] coefficient; the
                                                index then increments
0x012    ``GAIN_ADDR``     W       0            [10:0] bin, [12] X, [13] Y
0x013    ``GAIN_RE``       W       -            [16:0] real part, held
0x014    ``GAIN_IM``       W       -            [16:0] imaginary part;
                                                writes the pair and
                                                increments the bin
0x020    ``X_CAPTURE``     R       0            [0] ready, [1] training,
                                                [15:8] epoch count, [31:16]
                                                fault count
0x021    ``X_CLOCK_RATE``  R       0            clock monitor advance of the
                                                last window
0x022    ``X_FRAME_TAP``   R       0            [6:0] DELAYF tap chosen on
                                                the frame lane, [9:8] word
                                                offset
0x023    ``X_OVERFLOW``    R       0            [0] sticky overflow since
                                                last read
0x028    ``X_TRIM0..7``    RW      0            per-lane signed tap trim
         (0x028-0x02F)                          [6:0]
0x030-   ``Y_*``           -       -            as 0x020 to 0x02F for Y
0x03F
=======  ================  ======  ===========  ============================

``STEP_CMD`` is refused with the following codes, checked in this order.

====  =========================================================
Code  Cause
====  =========================================================
1     a step is active
2     (step + 1) x ``POINT_COUNT`` exceeds 32,768
3     the slot is busy (streaming or fitting)
4     a setting is out of range
====  =========================================================

Writes to ``WIN_*``, ``GAIN_*``, ``MODE``, ``POINT_COUNT``, ``FRAMES_LOG2``,
``SETTLE`` and ``FFT_SCALE`` are refused while a step is active.

2.4  sram Domain (2)
--------------------

=======  ==================  ======  =========  ============================
Address  Name                Access  Reset      Description
=======  ==================  ======  =========  ============================
0x000    ``STREAM_CTRL``     RW      1          [0] stream every completed
                                                sweep
0x001    ``STREAM_REQ``      W       -          [3:0] slot to stream now;
                                                refused while a stream is
                                                active or the slot is being
                                                written
0x002    ``SLOT_STATE``      R       0          [15:0] streaming, [31:16]
                                                fitting
0x003    ``SWEEPS_DROPPED``  R       0          completed sweeps not
                                                streamed
0x004    ``SLOT_STEPS``      R       0          [14:0] steps of the last
                                                completed sweep, [19:16]
                                                its slot
0x005    ``READ_PHASE``      RW      0          [1:0] SRAM read capture edge
0x006    ``FIT_CTRL``        RW      0          [0] fit every completed sweep
0x007    ``FIT_REQ``         W       -          [3:0] slot to fit now;
                                                refused while a fit is
                                                active, while the fit domain
                                                is in reset, when the slot
                                                holds no completed sweep or
                                                while it is being written
0x008    ``FITS_SKIPPED``    R       0          completed sweeps not fitted
                                                with ``FIT_CTRL`` [0] set,
                                                because a fit was active or
                                                the fit domain was in reset
=======  ==================  ======  =========  ============================

A fit is started by the sram domain, either for a sweep as it completes or
for the last completed sweep of the slot named by ``FIT_REQ``. The start
sets the slot's fitting bit in ``SLOT_STATE`` on the same edge, so step
commands to the slot are refused until the fit ends. The bit clears when
the fit domain reports its result, and also when the fit domain is in
reset, which abandons the fit. One fit runs at a time.

2.5  eth Domain (3)
-------------------

The eth registers are given in the following table. The receive counters
count from the eth reset and wrap at 2^32.

=======  ===================  ======  ===========  =========================
Address  Name                 Access  Reset        Description
=======  ===================  ======  ===========  =========================
0x000    ``MAC_HI``           RW      0x0000_0250  [15:0] own MAC bytes 0-1
0x001    ``MAC_LO``           RW      0x4F43_4D00  own MAC bytes 2-5
0x002    ``IP_SRC``           RW      0xC0A8_0164  own IPv4 address
0x003    ``IP_DST``           RW      0xC0A8_0101  host IPv4 address
0x004    ``MAC_DST_HI``       RW      0x0000_FFFF  host MAC bytes 0-1
0x005    ``MAC_DST_LO``       RW      0xFFFF_FFFF  host MAC bytes 2-5
0x006    ``UDP_PORTS``        RW      0x1F90_1F90  [31:16] source, [15:0]
                                                   destination port
0x007    ``TX_CTRL``          RW      1            [0] UDP packets enable,
                                                   [1] status packet every
                                                   second
0x008    ``TIME_SEC``         RW      0            seconds; a write loads
                                                   the seconds at the next
                                                   second
0x009    ``TIME_NS``          R       -            nanoseconds at the read
0x00A    ``TIME_STATE``       R       0            [0] aligned, [1]
                                                   holdover, [2] acquiring
0x00B    ``TX_PACKETS``       R       0            UDP packets sent
0x00C    ``RX_DROPPED``       R       0            frames dropped, the sum
                                                   of 0x018 to 0x01F
0x010    ``RX_FRAMES``        R       0            frames whose start
                                                   delimiter was received
0x011    ``RX_ARP``           R       0            ARP requests answered
0x012    ``RX_ICMP``          R       0            echo requests answered
0x018    ``RX_BAD_FCS``       R       0            dropped, FCS wrong
0x019    ``RX_RUNT``          R       0            dropped, under 64 bytes
0x01A    ``RX_OVERSIZE``      R       0            dropped, over 1,518
                                                   bytes (1,522 tagged)
0x01B    ``RX_NOT_FOR_US``    R       0            dropped, addressed to
                                                   another station
0x01C    ``RX_UNSUPPORTED``   R       0            dropped, of a type that
                                                   is not answered
0x01D    ``RX_BUFFER_FULL``   R       0            dropped, would have been
                                                   answered but both
                                                   receive buffers held
                                                   replies
0x01E    ``RX_ERROR``         R       0            dropped, ``RX_ER`` seen,
                                                   a byte lost in the
                                                   receive FIFO, or cut by
                                                   a stopped ``rgmii_rxc``
0x01F    ``RX_BAD_HEADER``    R       0            dropped, IPv4 header or
                                                   ICMP checksum or IPv4
                                                   length wrong
=======  ===================  ======  ===========  =========================

Every frame counted in ``RX_FRAMES`` is counted once more, in ``RX_ARP``,
``RX_ICMP`` or one reason of 0x018 to 0x01F, within 0.2 us of its end on
the pins, or within 1 us of its last byte when ``rgmii_rxc`` stops inside
it. Between frames ``RX_FRAMES`` therefore equals ``RX_ARP`` + ``RX_ICMP`` +
``RX_DROPPED``. Section 3.4 gives the rules.

No register shows the fill level of the receive FIFO that carries the
bytes from rgmii_rxc to eth_clk, because the FIFO cannot fill with both
clocks within +-100 ppm (section 5.10 of the specification). A byte lost
all the same marks its frame, which is then counted in ``RX_ERROR``.

2.6  fit Domain (4)
-------------------

The fit unit reads the sweep from the SRAM and computes the results of
section 8 of the specification. The point frequencies of a fit come from
the slot's entries in ``FIT_LO_START`` and ``FIT_LO_SPACING``, which are
copied when the fit starts, so they may be rewritten at any time.

=============  ====================  ======  ======  ========================
Address        Name                  Access  Reset   Description
=============  ====================  ======  ======  ========================
0x000          ``FIT_STATUS``        R       0       [0] fit active, [1] a
                                                     result is held, [7:4]
                                                     slot of the active or
                                                     last fit
0x001          ``FIT_COUNT``         R       0       results since reset
0x010 - 0x01F  ``FIT_LO_START``      RW      0       float32 MHz, LO of step
                                                     0 from the slot centre,
                                                     one word per slot
0x020 - 0x02F  ``FIT_LO_SPACING``    RW      0       float32 MHz, LO step,
                                                     one word per slot
0x040 - 0x04C  ``FIT_RESULT``        R       0       words 0 to 12 of the
                                                     last result (section
                                                     3.3)
=============  ====================  ======  ======  ========================

A result is invalid when the sweep or one of the checks of the fit fails.
Its reason is given by a code in result word 1, whose high nibble names the
stage and low nibble the check. The stages are given in the following
table.

======  ==================================================================
Nibble  Stage
======  ==================================================================
0       the sweep, before any pass
1       first guess
2 - 4   iterations 1 to 3
5       closing levels of the sum
6       closing levels of X
7       closing levels of Y
======  ==================================================================

The codes are given in the following table. Stages 2 to 7 use the low
nibbles 1 to 4 for their noise line and plateau, and stages 2 to 4 use 7
to 14 for their edges.

======  ==================================================================
Code    Cause
======  ==================================================================
0x00    none, the result is valid
0x01    the sweep holds calibration data (points excluded and overflow
        counts are then reported as 0)
0x02    no usable points
0xs1    left shoulder has fewer than 64 points (s = 1 to 7)
0xs2    right shoulder has fewer than 64 points (s = 1 to 7)
0xs3    plateau has fewer than 64 points (s = 1 to 7)
0xs4    plateau not above noise (s = 1 to 7)
0x15    no point above the noise
0x16    no point above a threshold
0xs7    lower edge has fewer than 16 points (s = 2 to 4)
0xs8    lower edge points at one frequency (s = 2 to 4)
0xs9    lower edge flat (s = 2 to 4)
0xsA    upper edge has fewer than 16 points (s = 2 to 4)
0xsB    upper edge points at one frequency (s = 2 to 4)
0xsC    upper edge flat (s = 2 to 4)
0xsD    edge slopes of wrong sign (s = 2 to 4)
0xsE    crossings out of order (s = 2 to 4)
0x5F    noise level at the centre not positive
0x50    signal-to-noise ratio not a positive normal number (the float32
        model has no result for this case)
======  ==================================================================

Codes 0x61 to 0x63 and 0x71 to 0x73 are checked in the model's order but
cannot occur, because X and Y use the point sets of stage 5. The code of
each reason string of the model is given by ``reason_code()`` in
``model/fit_machine.py``.

2.7  flash Domain (5)
---------------------

The flash bridge gives the host the configuration flash through standard
SPI NOR commands. It drives the flash in SPI mode 0 with SCLK at ctl_clk / 4
(15.5 MHz nominal). SCLK leaves through the USRMCLK primitive, because the
configuration clock ball has no other path from the fabric. ``flash_wp_n``
is held low, so a status register whose protect bit is set stays locked,
and ``flash_hold_n`` is held high. The registers are given in the following
table.

=======  =================  ======  ========  ==============================
Address  Name               Access  Reset     Description
=======  =================  ======  ========  ==============================
0x000    ``FLASH_STATUS``   R/W     0         [0] busy, [1] done, [2] last
                                              write refused, [3] time-out,
                                              [7:4] refusal code, [15:8]
                                              status register 1 at the
                                              last poll, [23:16] opcode of
                                              the last accepted command. A
                                              write clears [2] and [7:4]
0x001    ``FLASH_COMMAND``  W       -         [7:0] opcode, the write
                                              starts the transfer
0x002    ``FLASH_ADDRESS``  RW      0         [23:0] flash address
0x003    ``FLASH_LENGTH``   RW      1         [8:0] data bytes, 1 to 256
0x004    ``FLASH_DATA``     RW      -         page buffer word, lowest
                                              address in [31:24], each
                                              access moves to the next word
0x005    ``FLASH_GOLDEN``   R       0xC00000  [23:0] first address of the
                                              golden region
=======  =================  ======  ========  ==============================

The bridge accepts the commands of the following table and no other. An
erase or program is preceded by a write enable (0x06) in a frame of its
own and followed by reads of status register 1 (0x05) until its WIP bit
(bit 0) is clear, and ``busy`` stays set until then.

=============  ===================  =======  =====================  =========
Opcode         Command              Address  Data                   WIP poll
=============  ===================  =======  =====================  =========
0x9F           read JEDEC ID        no       ``FLASH_LENGTH`` in    no
0x05, 0x35,    read status          no       ``FLASH_LENGTH`` in    no
0x15           register 1, 2, 3
0x03           read                 yes      ``FLASH_LENGTH`` in    no
0x06, 0x04     write enable,        no       none                   no
               write disable
0x02           page program         yes      ``FLASH_LENGTH`` out   yes
0x20           sector erase, 4 KB   yes      none                   yes
0x52           block erase, 32 KB   yes      none                   yes
0xD8           block erase, 64 KB   yes      none                   yes
=============  ===================  =======  =====================  =========

``FLASH_DATA`` writes fill the page buffer from word 0, and reads return
it from word 0. Both word positions return to 0 when a command is
accepted. A read command stores the received bytes from word 0, and the
bytes after the last one in its last word read as zero. A page program sends
buffer bytes 0 to ``FLASH_LENGTH`` - 1. While ``busy`` is set a read of
``FLASH_DATA`` returns zero and does not move.

Only the WIP poll of an erase or program writes ``FLASH_STATUS`` [15:8],
so the field holds status register 1 as the last poll read it, and 0 until
the first poll after power-up. A host read of a status register (0x05,
0x35, 0x15) returns its bytes through ``FLASH_DATA`` like any other read
and leaves [15:8] unchanged. An accepted command clears ``done`` and
``time-out`` and writes its opcode to [23:16]. A refused command leaves
``done``, ``time-out`` and [23:16] as the last accepted command left them.

The golden region starts on a 4 MB boundary, so an erase opcode that
clears a larger block on another part (up to 4 MB) still cannot reach it.

A write that the bridge refuses is answered with ``reg_refused``, so the
status byte of its SPI frame shows ``refused``, and ``FLASH_STATUS`` keeps
its code until the next accepted write. A refused command sends nothing to
the flash and leaves the buffer as it was. The codes are checked in the
order of the following table.

====  ======================================================================
Code  Cause
====  ======================================================================
1     ``busy`` is set: every write to ``FLASH_COMMAND``, ``FLASH_ADDRESS``,
      ``FLASH_LENGTH`` and ``FLASH_DATA`` is refused until the transfer and
      its WIP poll end
3     chip erase (0xC7, 0x60)
4     status or protection register write (0x01, 0x31, 0x11, 0x98, 0x39)
2     any other opcode that is not in the command table
5     the erase or program touches the golden region (0xC00000 to
      0xFFFFFF), where an erase covers its whole aligned sector or block
6     ``FLASH_LENGTH`` written as 0 or above 256, or a page program that
      crosses a 256-byte page
7     a page program with fewer buffer bytes written than ``FLASH_LENGTH``,
      or a 65th buffer word
====  ======================================================================

A byte takes 36 ctl_clk cycles (0.58 us) and the chip select stays high for
at least 16 cycles between frames. MISO is sampled by the same ctl_clk edge
that lowers SCLK after each bit and passes a two-stage synchronizer, which
leaves the flash four cycles (64.5 ns nominal) from the previous falling
edge. If WIP is still set 2^28 ctl_clk cycles (4.3 s nominal) after the
command was accepted, the bridge stops polling and ends the transfer with
``done`` and ``time-out`` set. The flash may then still be busy, so the
host reads status register 1 until WIP is clear before its next command.

The figures assumed for the part, a 128 Mbit SPI NOR flash with 4 KB
sectors and 256-byte pages, are given in the following table. They are
typical of the 128 Mbit parts used to configure ECP5 devices and are not
taken from the board's bill of materials.

=================================  ===========  ==================
Figure                             Assumed      Bridge
=================================  ===========  ==================
SCLK for read (0x03)               50 MHz max   15.5 MHz nominal
Chip select high between frames    50 ns min    258 ns
Page program                       3 ms max     polled
Sector erase, 4 KB                 400 ms max   polled
Block erase, 64 KB                 2 s max      polled, 4.3 s limit
JEDEC ID                           0xEF4018     not checked
=================================  ===========  ==================

The flash bridge runs in ctl_clk, which is reset at power-up only. A
power-up reset in the middle of a transfer raises ``flash_cs_n`` at once, so
a command cut inside a byte is dropped by the flash, while a page program
cut after a whole data byte programs the bytes it received. Section 5.2
gives the update order that keeps the golden image booting through such a
cut.

3  UDP Packets
==============

All packets are IPv4 UDP with header and UDP checksums, from ``IP_SRC`` and
the source port to ``IP_DST`` and the destination port, and from the own
MAC address to the host MAC address. Multi-byte fields are
big-endian. Every payload starts with a 16-byte header.

======  ====  ===============================================================
Offset  Size  Field
======  ====  ===============================================================
0       4     magic 0x4F434D31
4       1     type: 1 spectrum, 2 fit result, 3 status
5       1     version of the packet type: spectrum 1, fit result 2,
              status 1
6       2     sequence number, one counter for all packets
8       4     time stamp, seconds
12      4     [29:0] time stamp, nanoseconds, [30] time not aligned,
              [31] holdover
======  ====  ===============================================================

3.1  Spectrum Packet
--------------------

A completed sweep is sent as packets of up to 256 points of one
polarization, X first, in point order. The time stamp is the time at which
the last dump of the sweep was written.

======  =======  ============================================================
Offset  Size     Field
======  =======  ============================================================
16      1        polarization, 0 X or 1 Y
17      1        slot
18      2        sweep number of the slot
20      4        first point index in this packet
24      2        points in this packet, ``p`` (1 to 256)
26      2        points per step
28      4        [3:0] OR of the flags of these points
32      4 p      points, IEEE-754 single
32+4p   p/2      flags, 4 bits a point, the earlier point in the high
                 nibble (rounded up to a whole byte)
======  =======  ============================================================

3.2  Status Packet
------------------

A status packet is sent once a second after the time base rolls over.

======  ====  ===============================================================
Offset  Size  Field
======  ====  ===============================================================
16      4     ``SEQ_STATUS``
20      4     ``X_CAPTURE``
24      4     ``Y_CAPTURE``
28      4     ``SWEEPS_DROPPED``
32      4     ``LOCK`` and ``RESET_STATE`` as ``{LOCK[15:0], 12'b0,
              RESET_STATE[3:0]}``
36      4     ``TIME_STATE``
======  ====  ===============================================================

3.3  Fit Result Packet
----------------------

One fit result packet is sent for every result of the fit unit. The time
stamp is the eth-domain time at which the result arrived (its toggle seen
after two synchronizer stages). The payload is 68 bytes, the header and the
13 result words, word 0 first, given in the following table.

======  ====  ===============================================================
Offset  Size  Field
======  ====  ===============================================================
16      4     [27:24] slot, [16] valid, [15:0] sweep number
20      4     [7:0] reason code, 0 when valid
24      4     points excluded (bad flag in either polarization)
28      4     points kept that carry the overflow flag
32      4     OSNR, dB in 12.5 GHz, IEEE-754 single
36      4     symbol rate, MHz, single
40      4     roll-off, single
44      4     carrier offset from the slot centre, MHz, single
48      4     power X, single
52      4     power Y, single
56      4     noise density, single
60      4     fit_clk cycles the fit took
64      4     power imbalance, 10 log10(X / Y) in dB, single
======  ====  ===============================================================

An invalid result carries 0x7FC00000 (quiet NaN) at offsets 32 to 56 and
at offset 64, so no word of an invalid result keeps an earlier fit's value.
Version 1 of this packet, sent by release 1.0, ends at offset 64 without
the power imbalance. The spectrum and status packets are unchanged and keep
version 1, so a host of release 1.0 still takes them.
Between two spectrum packets a waiting status packet is sent first, then a
waiting fit result. A result that arrives while the previous one is still
waiting replaces it, and a result that arrives while ``TX_CTRL`` [0] is
clear is not sent.

A fit reset never sends a partly cleared result. A result whose toggle
changed before the reset is sent whole, and one whose toggle had not yet
changed is lost with the fit (section 9.3 of the specification).

3.4  ARP and Echo Replies
-------------------------

The unit answers ARP requests and ICMP echo requests for ``IP_SRC`` and
drops every other received frame. Reception is at 1 Gb/s only. A frame
starts after any number of 0x55 preamble bytes and the 0xD5 start
delimiter, and its length counts from the destination address to the FCS.
A frame is answered when it passes the following checks, made in this
order, and is otherwise dropped and counted under the first that fails.

==============================================  =============================
Check                                           Counter when it fails
==============================================  =============================
no ``RX_ER`` during the frame, not cut by a     ``RX_ERROR``
stopped ``rgmii_rxc``
at least 64 bytes                               ``RX_RUNT``
at most 1,518 bytes, or 1,522 with EtherType    ``RX_OVERSIZE``
0x8100 (802.1Q tag)
FCS correct                                     ``RX_BAD_FCS``
destination is the own MAC, or broadcast for    ``RX_NOT_FOR_US``
ARP
EtherType 0x0806 or 0x0800 (tagged frames are   ``RX_UNSUPPORTED``
not answered)
ARP: hardware 1, protocol 0x0800, lengths 6     ``RX_UNSUPPORTED``
and 4, operation 1 (request)
ARP: target IPv4 address is ``IP_SRC``          ``RX_NOT_FOR_US``
IPv4: version 4 and header length 5 (no         ``RX_UNSUPPORTED``
options)
IPv4: header checksum correct, total length     ``RX_BAD_HEADER``
28 or more and within the frame
IPv4: destination is ``IP_SRC``                 ``RX_NOT_FOR_US``
IPv4: not a fragment (MF 0, offset 0),          ``RX_UNSUPPORTED``
protocol 1, ICMP type 8 (any code)
ICMP checksum correct over the total length     ``RX_BAD_HEADER``
a receive buffer free when the first byte       ``RX_BUFFER_FULL``
of the frame arrived
==============================================  =============================

A tagged broadcast is counted in ``RX_NOT_FOR_US``, because only an outer
EtherType of 0x0806 makes a broadcast an ARP request. ``RX_ER`` on a
preamble byte is ignored, since a frame starts at its delimiter, and
``RX_ER`` with ``RX_DV`` low (false carrier, carrier extension) is no frame
and counts nothing.

An echo request may carry up to 1,472 bytes of data, which is all that an
untagged frame of 1,518 bytes holds. A request is answered once, and its
reply is a frame of its own with the fields given in the following tables.
Replies are padded with zero bytes to 60 bytes before the FCS. The own MAC
address is that of ``MAC_HI`` and ``MAC_LO`` when the request is decided.

======  =============================  ======================================
Offset  ARP reply field                Value
======  =============================  ======================================
0       destination MAC                source MAC of the request
6       source MAC                     own MAC
12      EtherType                      0x0806
14      hardware, protocol             0x0001, 0x0800
18      lengths, operation             6, 4, 0x0002 (reply)
22      sender MAC, sender IPv4        own MAC, target IPv4 of the request
32      target MAC, target IPv4        sender MAC and IPv4 of the request
======  =============================  ======================================

======  =============================  ======================================
Offset  Echo reply field               Value
======  =============================  ======================================
0       destination MAC                source MAC of the request
6       source MAC                     own MAC
12      EtherType                      0x0800
14      IPv4 header                    that of the request with source and
                                       destination exchanged; version,
                                       TOS, total length, identification,
                                       flags, TTL, protocol and header
                                       checksum are copied
34      ICMP type, code                0, code of the request
36      ICMP checksum                  computed over the reply
38      identifier, sequence, data     copied, up to the IPv4 total length
======  =============================  ======================================

The exchange of the two addresses leaves the IPv4 header checksum valid.
Bytes of the request beyond its IPv4 total length are not sent back.

The unit holds two receive buffers. The buffer of a frame is chosen when
its first byte arrives, so a request that starts while both buffers hold
replies is counted in ``RX_BUFFER_FULL``, even when both replies have been
sent by the time it ends. An answered request keeps its buffer
until the last FCS byte of its reply has left the transmitter, so a reply
being sent still holds its buffer. Waiting replies are sent in the order
in which their requests were decided. Replies share the transmitter
with the UDP packets, and a frame is never cut for another. At the end of
each frame a waiting reply goes first, except that after a reply a waiting
packet goes first, so replies and packets alternate while both wait.
Replies are also sent while ``TX_CTRL`` [0] is clear and wait only for the
PHY reset to end. They do not advance the packet sequence number or
``TX_PACKETS``.

A frame cut by a stop of ``rgmii_rxc`` is dropped 64 eth_clk cycles
(0.51 us) after its last byte reaches the eth domain and counted in
``RX_ERROR``. A shorter stop does not end the frame, which is then judged
by its length and FCS. When the clock returns, reception restarts at the
next start delimiter, without an eth reset. A frame that is being received
when an eth reset starts is lost without a count, because the counters
restart at the reset, and replies not yet sent are lost too. After the
reset, reception starts with the first frame whose preamble begins after
the reset ends.

4  SRAM Word and Address
========================

The SRAM holds 2 polarizations x 16 slots x 32,768 points. The address is
``{pol, slot[3:0], point[14:0]}`` and the word is ``{flags[3:0],
float[31:0]}`` with the flags of section 8 of the data path
specification.

5  Flash Layout
===============

5.1  Map
--------

The configuration flash holds the production image at the base, where the
ECP5 starts its master SPI configuration, and the golden image in the top
quarter, together with the jump page in the last 256 bytes. The flash
bridge refuses every erase and program that touches the golden region, so
the golden image is written only by programming over JTAG. The regions are
given in the following table.

==========  ========  ========  ============================================
Region      First     Last      Contents
==========  ========  ========  ============================================
production  0x000000  0x3FFFFF  production image, updated through the flash
                                bridge
spare       0x400000  0xBFFFFF  erased
golden      0xC00000  0xFFFFFF  golden image and jump page, refused by the
                                flash bridge
==========  ========  ========  ============================================

The image file ``build/flash/ocm_flash.bin`` maps byte for byte onto the
flash. It is built by ``make flash-image`` (``flow/golden.mk``). Each image
is packed by ecppack from its routed configuration and placed by
``flow/flash_image.py`` 256 bytes after the start of its region, the erased
lead-in that Lattice tools also leave. The jump page is the last page of an
ecpmulti run with its golden option, because ecpmulti writes the jump
command only there. ecpmulti is not used for the images themselves, since
it serializes every bitstream again without compression. The addresses are
given in the following table.

=======================  =========  ========================================
Item                     Address    Meaning
=======================  =========  ========================================
flash size               0x1000000  bytes, 128 Mbit
production bitstream     0x000100   first byte of the production bitstream
production boot address  0xC00000   BOOTADDR of the production image
golden bitstream         0xC00100   first byte of the golden bitstream
golden boot address      0x000000   BOOTADDR of the golden image
jump page                0xFFFF00   jump command that the device reads when
                                    the image at 0x000000 fails
jump target              0xC00000   address the jump command loads from
=======================  =========  ========================================

BOOTADDR names the image that a multi-boot refresh loads next. Both images
are packed with the settings of the following table, which the layout check
reads from the bitstream headers.

===================  =========  ============================================
Setting              Value      Effect
===================  =========  ============================================
compression          on         frame data sent with LSC_PROG_INCR_CMP
configuration clock  38.8 MHz   master SPI clock set by control register 0
                                (code 0x38), with the multi-boot flag
USERCODE             per image  0x50524F44 (PROD) production, 0x474F4C44
                                (GOLD) golden
===================  =========  ============================================

The configuration clock is chosen for the read command (0x03) that the
device and the jump page use. At the fastest clock of section 5.4 the flash
is read at 44.6 MHz, below the 50 MHz read limit assumed in section 2.7.
The next setting, 62.0 MHz, would need the fast-read command.

The ECP5 falls back as follows. After power-up or ``PROGRAMN`` it
configures from address 0x000000. When that image is corrupted, the device
loads the known good image instead (LatticeECP3, LatticeECP2/M, ECP5 and
ECP5-5G Dual Boot and Multiple Boot Feature, section Introduction). The
golden image is found through the jump command in the last page of the
flash, which is where ecpmulti writes it
for its golden option (Project Trellis, ecpmulti source) and where the
Lattice answer "ECP3: Is there a way to actively select the configuration
bitstream the LatticeECP3 loads from the attached SPI memory?" places the
jump to the primary image.

5.2  Update Procedure
---------------------

The host replaces the production image through the flash bridge in the
order of the following table. Each step starts when the previous one has
finished without a refusal or time-out, and a failed step repeats from
step 2. A power loss or reset at any point leaves no preamble at
0x000000 until step 6 completes, so the device boots the golden image.

====  =====================================================================
Step  Action
====  =====================================================================
1     Read ``IMAGE`` (ctl 0x001) and the JEDEC ID. Either image can update
      the production region.
2     Erase the 4 KB sector at 0x000000 first. From here on address
      0x000000 holds no bitstream.
3     Erase the rest of the production region up to the end of the new
      image, in 64 KB blocks where aligned.
4     Program the new image from its last page down to 0x001000, one page
      per command.
5     Read back 0x001000 to the end of the image and compare. On a
      mismatch go back to step 2.
6     Program the pages of 0x000000 to 0x000FFF from the highest down, so
      the page holding the preamble (0x000100, behind the 256-byte erased
      lead-in) is the last to change the flash, then read them back. On a
      mismatch erase the sector at 0x000000 and go back to step 2.
7     Cycle power or pulse ``PROGRAMN`` to boot the new image.
====  =====================================================================

A cut during step 6 can leave a preamble followed by a partly programmed
sector, which the device must reject as a corrupted image. The flash layout
check (``tests/test_flash_layout.py``) requires the preamble of each image
to lie in the first 4 KB sector of its region, which this order relies on.

5.3  Golden Image
-----------------

The golden image is built from the same sources by ``make golden`` with
its own top level, ``ocm_golden_top``. It runs on ctl_clk from the
oscillator and has no PLL. It contains the SPI port, the register master,
the ctl registers, the flash bridge and one eth register. Its pins are a
subset of the board pinout, written to ``constraints/golden.lpf`` by
``flow/golden_lpf.py`` from ``constraints/ocm.lpf`` with the same sites and
standards. nextpnr would accept the board pinout itself, warning only about
the absent clock nets, but the pin check rejects constraints of ports that
do not exist. The host sees the differences of the following table.

=====================  ====================================================
Access                 Golden image
=====================  ====================================================
ctl ``IMAGE``          reads 1
ctl ``LOCK``           reads 0x0300: no PLL, both lost-lock flags set
ctl ``RESET_STATE``    reads 0xB: dsp, sram and fit held in reset
ctl ``SOFT_RESET``     read and written, no effect
domains 1, 2, 4        every access answers ``in_reset`` (status 0xA2)
eth 0x000              ``PHY_CONTROL``, RW, reset 1: [0] hold the PHY in reset
other eth              read as zero, writes ignored
flash domain           as section 2.7
=====================  ====================================================

The RGMII transmit pins and ``phy_mdc`` are driven low, so the PHY sees an
idle link even when the host releases its reset. ``sram_ce_n``,
``sram_we_n`` and ``sram_oe_n`` are driven high and ``sram_clk`` low, so the
SRAM stays deselected. The other board pins are not used by the golden
image.

5.4  Boot Time
--------------

The device reads its flash from address 0x000000 with the read command at
the default master SPI clock and changes to the configuration clock of
control register 0 once it has read that command, 313 bytes into the
flash. The figures of the following table set the boot time. The clock
figures are those of the ECP5 and ECP5-5G sysCONFIG Usage Guide (section
Master SPI Configuration Mode) as far as they could be confirmed here. The
default clock of 2.4 MHz matches the lowest setting that ecppack writes,
and the tolerance is assumed.

=============================  ===========  ================================
Figure                         Value        Source
=============================  ===========  ================================
default master SPI clock       2.4 MHz      sysCONFIG Usage Guide (assumed)
configuration clock            38.8 MHz     section 5.1
clock tolerance                +-15 %       assumed, as the OSCG of ctl_clk
production bitstream           1,472,271 B  run 11 seed 4, compressed
golden bitstream               300,461 B    golden image, compressed
bytes read before the change   313          lead-in, file header, commands
=============================  ===========  ================================

The time from the start of the first read to the last byte of the image is
given in the following table for the nominal and the slowest clock. The
fallback reads a production image that fails its check on its last frame,
then the jump page at the default clock, then the golden image. Power-on
reset, the wake-up sequence and the PLL lock come on top of every figure.

=============================================  ==========  ==========
Case                                           Nominal     Slowest
=============================================  ==========  ==========
production image                               305 ms      358 ms
golden image through the jump                  368 ms      433 ms
golden image after a production image whose    4.97 s      5.85 s
control register was lost
=============================================  ==========  ==========

A line card can wait 1 s from power good for the monitor. The host of the
card reads the monitor's identity register during its own start-up and
treats a device that does not answer then as failed, and 1 s is the
figure assumed for that start-up here, since the specification gives none.
Both normal cases are within it. The third case arises only from a
damaged first page of the production region, and the device then still
comes up on the golden image.

When the images were combined by ecpmulti, each was serialized again
without compression, 2,175,747 and 1,930,039 bytes for run 07, at the
default clock. ecpmulti keeps the clock field of control register 0, but
the flow packed the images without a clock setting. By the same
calculation that build took 7.25 s for the production image (8.53 s at
the slowest clock) and 13.7 s for the golden image through the jump
(16.1 s), which is why each image is now packed by ecppack and placed by
``flow/flash_image.py``.

5.5  Not Confirmed on Hardware
------------------------------

No board has been configured with this layout. The following points rest on
documents and tools only.

* The device falls back to the jump page when the image at 0x000000 has no
  preamble, fails its CRC or is cut inside a frame. A cut that leaves only
  dummy bytes after a valid command is not covered by any document read
  here.
* The jump command as ecpmulti writes it (read opcode 0x03, 24-bit address)
  is the one the ECP5 follows.
* BOOTADDR is used only by a multi-boot refresh and does not change the
  power-up order.
* The device changes to the configuration clock of control register 0 in
  the middle of the read, decompresses LSC_PROG_INCR_CMP frames from flash
  and reads an erased base (no preamble) for no longer than a whole
  production image before it turns to the jump page.
* The boot times of section 5.4 are computed, not measured.
* The flash part on the board accepts the commands and meets the figures
  assumed in section 2.7, and the USRMCLK path meets the flash budget of
  ``doc/io_budgets.rst``, section 4.
* Flash programming over JTAG works while a running image drives the flash
  pins, which it holds idle (chip select high, SCLK low) between transfers.

6  Requests That Meet
=====================

Several requests can reach one register, buffer or port in the same cycle
or while an earlier one is still in progress. This section gives the
outcome wherever that happens, and says where the order is free. The host
port serves one frame at a time, so two host accesses never meet. Each
table names the test that shows the outcome. Where the top-level
testbench cannot place two events in one cycle, the test drives the unit
that decides the outcome (``tests/test_unit_meetings.py``) and places one
event at every cycle offset around the other.

6.1  SRAM Port
--------------

The SRAM has one port, shared by the stitcher's writes, the stream reads
and the fit reads. The arbiter in sram_clk grants one request a cycle in
fixed order, writes first, then stream reads, then fit reads. A write
never follows a read directly, so a waiting write holds off both readers
for one idle cycle of bus turnaround. The host has no path to the SRAM, so
register accesses never reach the port. The outcomes are given in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Requests
     - Outcome
     - Test
   * - Dump write and stream read
     - The write goes first, and the stream read waits.
     - ``test_top.py::test_top_stalls``
   * - Dump write and fit read
     - The write goes first, and the fit read waits.
     - ``test_top_contention.py::test_top_sweep_meetings``
   * - Stream read and fit read
     - The stream read goes first, and the fit read waits.
     - ``test_top_contention.py::test_top_sweep_meetings``
   * - Stream and fit of the same slot
     - Both read. The order of their reads is free.
     - ``test_top_contention.py::test_top_sweep_meetings``
   * - Write after a read
     - One idle cycle before the write. The SRAM model fails a run in
       which a write meets read data on the bus.
     - every top-level case

6.2  Slot State
---------------

Each slot holds a completed sweep or not, and is being written, streamed
or fitted. The sram domain decides every stream start, fit start and
completion against this state on one sram_clk edge, and the sequencer
reads the busy bits when it checks a step command. The fit unit takes a
completion one sram_clk cycle after the slot state does. The outcomes
are given in the following table, where the completion cycle is the
sram_clk cycle in which the last word of the sweep is written.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Requests
     - Outcome
     - Test
   * - ``STEP_CMD`` to a slot being streamed or fitted
     - Refused with code 3.
     - ``test_top.py::test_top_refused_commands``,
       ``test_top_fit.py::test_top_fit_step_refused_while_fitting``
   * - Completion while a stream is active, also one held by ``TX_CTRL``
       [0] clear, or while eth is in reset
     - Not streamed. ``SWEEPS_DROPPED`` counts it and ``IRQ_STATUS`` [1] is
       set. The sweep can be requested later.
     - ``test_top.py::test_top_stalls``,
       ``test_top.py::test_top_eth_reset_drop``
   * - Completion with ``STREAM_CTRL`` [0] clear
     - Not streamed, and counted and flagged as in the row above. The
       sweep can be requested.
     - ``test_top_contention.py::test_top_sweep_meetings``
   * - ``STREAM_REQ`` while a stream is active
     - Refused. The active stream goes on.
     - ``test_top_contention.py::test_top_sweep_meetings``
   * - ``STREAM_REQ`` of another slot in the completion cycle of a sweep
       that starts a stream, or in a later cycle
     - Refused. The completed sweep is streamed.
     - ``test_unit_meetings.py::test_stream_request_against_completion``
   * - ``STREAM_REQ`` of another slot in a cycle before such a
       completion
     - Accepted. The requested sweep is streamed, and the completion is
       not streamed and is counted in ``SWEEPS_DROPPED``.
     - ``test_unit_meetings.py::test_stream_request_against_completion``
   * - ``STREAM_REQ`` of a slot being fitted
     - Accepted. Stream and fit read the slot side by side.
     - ``test_top_contention.py::test_top_sweep_meetings``
   * - ``STREAM_REQ`` or ``FIT_REQ`` of a slot that a new sweep has written
     - Refused from the first word written, because the completed sweep of
       the slot is overwritten from then on.
     - ``test_top_contention.py::test_top_sweep_meetings`` (stream)
   * - ``FIT_REQ`` while a fit is active
     - Refused. The active fit goes on.
     - ``test_top_fit.py::test_top_fit_auto_and_request``
   * - ``FIT_REQ`` of another slot in the cycle after the completion of a
       sweep that starts a fit (``FIT_CTRL`` [0] set), or later
     - Refused. The completed sweep is fitted.
     - ``test_unit_meetings.py::test_fit_request_against_completion``
   * - ``FIT_REQ`` of another slot in the completion cycle of such a sweep
       or before it
     - Accepted. The requested sweep is fitted, and the completed sweep is
       counted in ``FITS_SKIPPED``.
     - ``test_unit_meetings.py::test_fit_request_against_completion``
   * - Completion with ``FIT_CTRL`` [0] set while a fit is active
     - Not fitted. ``FITS_SKIPPED`` counts it.
     - ``test_unit_meetings.py::test_completion_while_fitting``
   * - ``FIT_REQ`` in the sram_clk cycle after a completion of the same
       slot, ``FIT_CTRL`` [0] clear
     - Accepted. The fit reads the new sweep's table entry (sweep number,
       point and step counts).
     - ``test_top_fit_table.py``
   * - ``FIT_REQ`` during the closing instructions of a fit, which compute
       word 12, or in the cycles after its result
     - Refused while the fitting bit is set. The bit clears within 60 ns
       of the result, and a ``FIT_REQ`` from then on starts the next fit.
       The result is not affected.
     - ``test_unit_meetings.py::test_fit_request_at_fit_end``

A sweep cut by a dsp reset leaves its slot marked as being written until a
sweep completes there, so ``STREAM_REQ`` and ``FIT_REQ`` of that slot are
refused until then. Requests of other slots are not affected
(``test_unit_meetings.py::test_sweep_cut_by_dsp_reset``).

6.3  Sweep Sequencer
--------------------

The sequencer checks a step command against the step in progress and
against the settings, and the chains take the step at their own frame
starts. The outcomes are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Requests
     - Outcome
     - Test
   * - ``STEP_CMD`` while a step is active
     - Refused with code 1.
     - ``test_top.py::test_top_refused_commands``
   * - Setting, window or gain write while a step is active
     - Refused. The register keeps its value.
     - ``test_top.py::test_top_refused_commands``
   * - Setting written between two steps of a sweep
     - Accepted. Each step uses the values at its own acceptance.
     - ``test_top.py::test_top_normal_sweep``
   * - ``STEP_CMD`` while a capture restarts
     - Accepted. The chain settles and accumulates only clean frames of
       the new epoch, so the step completes after the restart with the
       flags of section 6.2 of the specification.
     - ``test_top_contention.py::test_top_sweep_meetings``
   * - Capture fault in an active step
     - The step is flagged bad in that chain and completes after the
       restart.
     - ``test_top.py::test_top_clock_stop_x``
   * - Lane trim written while a step is active
     - Accepted and read back at once. The running capture keeps its
       taps, and the step completes without a restart.
     - ``test_top_meetings.py::test_top_trims_in_step``
   * - Lane trim written during a capture restart
     - The restart takes the trims of the dsp_clk cycle in which it finds
       the clock stable. A trim written a cycle later waits for the next
       restart.
     - ``test_unit_meetings.py::test_lane_trims_against_restarts``

A step takes the sweep's point range from its own index and count, while
the stream and the fit divide the sweep by the count of its last step.
``POINT_COUNT`` is therefore kept the same for every step of a sweep.

6.4  Flag Events and Their Clears
---------------------------------

A sticky flag can be set by its event in the same cycle in which a host
access clears it. The event is kept in every case, so a flag is cleared
only by a clear that follows its last event. A read that clears a flag
returns the value before that cycle. The flags are given in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Requests
     - Outcome
     - Test
   * - ``IRQ_STATUS`` [1] or [2] written with 1 in the cycle of a sweep
       dropped or capture fault event
     - The flag stays set.
     - ``test_top_contention.py::test_top_flag_event_against_clear``
   * - ``LOCK_CLEAR`` in the cycle of a lock loss, or while the PLL is
       still unlocked
     - The flag stays set. A clear taken after the last unlocked cycle
       clears it.
     - ``test_unit_meetings.py::test_lock_clear_against_lock_loss``
   * - ``SEQ_CLEAR`` [1] in the cycle in which a step completes
     - Step done stays set.
     - ``test_top_contention.py::test_top_flag_event_against_clear``
   * - ``X_OVERFLOW`` or ``Y_OVERFLOW`` read in the cycle in which a step
       of that chain ends with an overflow
     - The read returns 0 and the flag stays set for the next read.
     - ``test_top_contention.py::test_top_flag_event_against_clear`` (X)

6.5  Transmitter
----------------

The transmitter sends one frame at a time and never cuts a frame. The
packetizer writes the UDP packets into two frame buffers, which the
transmitter sends in the order written, and the replies wait in the
receive buffers (section 3.4). The outcomes are given in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Requests
     - Outcome
     - Test
   * - Reply and UDP packet waiting
     - The reply goes first, except straight after another reply, so
       replies and packets alternate.
     - ``test_top_rx.py::test_top_rx_during_sweep``,
       ``test_unit_eth_rx.py::test_eth_rx_flood_with_spectra``
   * - Two replies waiting
     - In the order in which their requests were decided.
     - ``test_unit_eth_rx.py::test_eth_rx_flood_with_spectra``
   * - Status packet due while a sweep streams
     - Written after the spectrum packet being written, ahead of the
       next one, and sent after the packets already in the frame
       buffers.
     - ``test_top_contention.py::test_top_sweep_meetings``
   * - Status packet and fit result waiting, in either order or in the
       same cycle
     - Status packet first, then the fit result, then the next spectrum
       packet.
     - ``test_unit_meetings.py::test_status_packet_and_fit_result_waiting``
   * - Fit result arriving while the previous one waits
     - Replaces it. Only the newer result is sent.
     - ``test_unit_meetings.py::test_fit_result_against_waiting_result``
   * - Fit result arriving as the packet of the previous one starts
     - Waits until that packet is written and is sent after it. Each
       packet carries the words of one result.
     - ``test_unit_meetings.py::test_fit_result_against_waiting_result``
   * - ``TX_CTRL`` [0] cleared while packets wait
     - Packets already written wait in the frame buffers and are sent
       when the bit is set again. The stream is held. Replies are still
       sent.
     - ``test_top.py::test_top_stalls``,
       ``test_unit_meetings.py::test_reply_while_transmitter_off``
   * - Address or port register written during a stream
     - Applies from the next packet whose header is written. Up to two
       packets already written still carry the old values, and no packet
       mixes the two.
     - ``test_top_contention.py::test_top_sweep_meetings``

6.6  Receive Buffers
--------------------

The receive buffers are taken by requests as they arrive and released by
the transmitter when a reply has been sent. The outcomes are given in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Requests
     - Outcome
     - Test
   * - Request whose first byte arrives while both buffers hold replies
     - Counted in ``RX_BUFFER_FULL`` if it would be answered, even when
       both replies have been sent before it ends.
     - ``test_top_contention.py::test_top_receive_buffers``,
       ``test_unit_eth_rx.py::test_eth_rx_buffer_full``
   * - Request arriving while one reply is being sent and another waits
     - Counted in ``RX_BUFFER_FULL``, because the reply being sent holds
       its buffer until its last FCS byte.
     - ``test_top_contention.py::test_top_receive_buffers``
   * - Request arriving while one reply waits or is being sent
     - Received into the other buffer and answered after that reply.
     - ``test_top_contention.py::test_top_receive_buffers``,
       ``test_unit_eth_rx.py::test_eth_rx_buffer_full``

6.7  Flash Bridge
-----------------

The flash bridge runs one transfer at a time, and the host is its only
requester. The outcomes of host accesses during a transfer are given in
the following table.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Requests
     - Outcome
     - Test
   * - Write of ``FLASH_COMMAND``, ``FLASH_ADDRESS``, ``FLASH_LENGTH`` or
       ``FLASH_DATA`` while ``busy`` is set
     - Refused with code 1. Nothing is changed or sent to the flash.
     - ``test_top_contention.py::test_top_flash_while_busy``
   * - ``FLASH_DATA`` read while ``busy`` is set
     - Returns zero and does not move.
     - ``test_top_contention.py::test_top_flash_while_busy``
   * - ``FLASH_STATUS`` read while ``busy`` is set
     - Answered, with ``done`` clear since the command was accepted.
     - ``test_top_contention.py::test_top_flash_while_busy``
   * - Host read of status register 1 after a WIP poll
     - The byte comes through ``FLASH_DATA``, and ``FLASH_STATUS``
       [15:8] keeps the value of the poll.
     - ``test_top_contention.py::test_top_flash_while_busy``
   * - Refused command after a completed one
     - ``done`` and the opcode of the completed command are kept.
     - ``test_top_contention.py::test_top_flash_while_busy``
   * - Transfer while another domain is held in reset
     - Not affected.
     - ``test_top_flash.py::test_top_flash_resets``

6.8  Time Base
--------------

A write of ``TIME_SEC`` is held until the next rollover of the time base.
The outcomes are given in the following table, where the rollover edge is
the eth_clk edge that starts the next second.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Requests
     - Outcome
     - Test
   * - Two ``TIME_SEC`` writes within one second
     - The later value is loaded at the next rollover.
     - ``test_unit_meetings.py::test_time_sec_against_rollover``
   * - ``TIME_SEC`` write taken on the edge before the rollover edge, on
       the rollover edge or later in the second
     - The rollover counts on, and the value is loaded at the following
       rollover.
     - ``test_unit_meetings.py::test_time_sec_against_rollover``
   * - ``TIME_SEC`` write taken two or more edges before the rollover edge
     - The value is loaded at that rollover.
     - ``test_unit_meetings.py::test_time_sec_against_rollover``

6.9  Soft Resets
----------------

A soft reset acts on its own domain as section 9.3 of the specification
describes. Its outcome at each of the points above is given in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Requests
     - Outcome
     - Test
   * - Host access to the domain as its reset starts or ends
     - As section 9.2 of the specification gives.
     - ``test_top.py::test_top_reset_dsp``, ``::test_top_reset_sram``,
       ``::test_top_reset_eth``, ``::test_top_reset_fit``,
       ``test_unit_bridge.py``
   * - dsp reset in a step, a capture restart or a stream
     - The step is abandoned and both captures restart. The stream goes
       on.
     - ``test_top.py::test_top_reset_dsp``
   * - dsp reset in a fit
     - The fit goes on. The fit link resets only with the sram or the fit
       domain, so the fitting bit stays set until the result.
     - ``test_unit_meetings.py::test_dsp_reset_in_fit``
   * - sram reset in a step or a stream
     - The step runs to its end in the chains and then ends as lost. The
       stream is cut, and earlier sweeps can no longer be requested.
     - ``test_top.py::test_top_reset_sram``
   * - sram reset in a fit
     - The fit is abandoned without a result. The fitting bit clears, and
       ``FIT_REQ`` of the slot is refused, because it holds no completed
       sweep.
     - ``test_top_contention.py::test_top_sweep_meetings``
   * - eth reset in a stream or a completion
     - The stream is cut and the sweep stays requestable. A sweep that
       completes in the reset is counted as dropped.
     - ``test_top.py::test_top_reset_eth``,
       ``test_top.py::test_top_eth_reset_drop``
   * - eth reset with requests and replies waiting
     - The request being received and every reply not yet sent are lost,
       and the counters restart.
     - ``test_top_rx.py::test_top_rx_eth_reset``
   * - eth reset with a fit result or status packet waiting
     - Lost. A result that arrives after the reset is sent as usual.
     - ``test_unit_meetings.py::test_eth_reset_with_packets_waiting``
   * - fit reset in a fit
     - The fit is abandoned without a result, and the fitting bit clears.
     - ``test_top_fit.py::test_top_fit_reset``
   * - fit reset during the closing instructions of a fit, up to the
       cycle after its result strobe
     - The fit is abandoned without a result. The result toggle does not
       change, and ``FIT_RESULT`` (0x040 to 0x04C), ``FIT_STATUS`` and
       ``FIT_COUNT`` read zero. The next fit of the same sweep gives the
       same 13 words.
     - ``test_unit_meetings.py::test_fit_reset_in_closing_instructions``
   * - fit reset against ``FIT_REQ`` or an automatic fit start
     - ``FIT_REQ`` is refused and a completion with ``FIT_CTRL`` [0] set is
       counted in ``FITS_SKIPPED`` until the fit domain is ready again,
       within 2 us of the end of the reset.
     - ``test_unit_meetings.py::test_fit_reset_against_requests``
   * - Any of these resets in a flash transfer
     - The transfer goes on.
     - ``test_top_flash.py::test_top_flash_resets``

6.10  Fit Result Registers
--------------------------

``FIT_RESULT`` (0x040 to 0x04C) is read from the result words that the fit
unit holds. The words are replaced on the fit_clk edge after the result
strobe, the edge that takes the result. The outcome of a read on that edge
is given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Requests
     - Outcome
     - Test
   * - ``FIT_RESULT`` + 12 (0x04C) read on the edge that takes a result,
       or before it
     - Returns word 12 of the earlier result, or zero before the first
       result since a reset.
     - ``test_unit_meetings.py::test_fit_result_read_in_update_cycle``
   * - ``FIT_RESULT`` + 12 read after that edge
     - Returns the new word 12, which is 0x7FC00000 for an invalid
       result.
     - ``test_unit_meetings.py::test_fit_result_read_in_update_cycle``
