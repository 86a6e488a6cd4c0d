<!-- ==========================================================================
     record.md  Out-of-context runs of every unit on three seeds, release 1.1
     ========================================================================== -->

# Out-of-Context Run 04

## Setup

`make ooc` from a clean clone of commit 4877944, whose RTL is that of
5b57a49 (release 1.1), into `/var/cache/gorgan-ocm/ooc-4877944`. Every
unit was synthesized alone and placed and routed without pads on seeds 1
to 3 with the flow of run 03, every clock at its own target (167 MHz for
dsp_clk, eth_clk and rgmii_rxc, 160 MHz for adc_clk, 133 MHz for
sram_clk, 100 MHz for fit_clk). Against run 03 the FFT (registered flags
of the last -j turn), the Ethernet unit (record taken from `fit_held` and
a shifted status record, two-stage register read, MDIO buffer), the
capture (sample point of a cut run) and the fit unit (word 12) changed.
The filter, image correction, power and stitcher RTL is that of run 03,
and their figures repeat run 03's to the last digit.

## Figures

The achieved frequencies in MHz are given in the following table with run
03 for comparison.

| Unit | Clock | Target | Seed 1 | Seed 2 | Seed 3 | Result | Run 03 |
|---|---|---:|---:|---:|---:|---|---|
| Polyphase filter | clk | 167 | 230.3 | 281.9 | 287.1 | met | 230.3 / 281.9 / 287.1 |
| FFT | clk | 167 | 172.3 | 173.4 | 187.5 | met | 177.2 / **164.8** / 180.4 |
| Image correction | clk | 167 | 231.5 | 235.5 | 243.1 | met | 231.5 / 235.5 / 243.1 |
| Power | clk | 167 | 232.5 | 222.5 | 220.1 | met | 232.5 / 222.5 / 220.1 |
| Capture | adc_clk | 160 | 247.8 | 248.2 | 245.1 | met | 262.3 / 240.8 / 233.8 |
| Capture | dsp_clk | 167 | 245.0 | 253.6 | 257.6 | met | 278.9 / 261.7 / 264.8 |
| Stitcher | sram_clk | 133 | 155.9 | 149.1 | 154.4 | met | 155.9 / 149.1 / 154.4 |
| Stitcher | dsp_clk | 167 | 266.0 | 243.5 | 261.4 | met | same |
| Stitcher | eth_clk | 167 | 249.8 | 279.2 | 271.1 | met | same |
| Stitcher | fit_clk | 100 | 290.4 | 291.3 | 312.2 | met | same |
| Ethernet | eth_clk | 167 | 176.8 | 175.4 | 171.6 | met | **164.0** / 171.3 / **150.8** |
| Ethernet | rgmii_rxc | 167 | 280.3 | 274.7 | 302.8 | met | 255.3 / 266.0 / 242.6 |
| Fit | clk | 100 | 106.8 | 106.3 | 108.2 | met | 110.4 / 102.1 / 102.2 |

Every clock of every unit meets its target on every seed, and every seed
logged the closing timing analysis with no hold violation. The misses of
run 03, the FFT on seed 2 and the Ethernet unit on seeds 1 and 3, are
gone. eth_clk90 clocks only the TXC output register and has no timed path.

The synthesized use of each unit alone against its share of the full
netlist is given below.

| Unit | LUTs | FFs | EBR | MULT | Full netlist LUTs |
|---|---:|---:|---:|---:|---:|
| Polyphase filter (one chain) | 773 | 2,367 | 10 | 16 | 753 of 1,506 |
| FFT (one chain) | 12,309 | 13,121 | 16 | 28 | 12,312 of 24,623 |
| Image correction (one chain) | 821 | 2,268 | 4 | 6 | 822 of 1,643 |
| Power (one chain) | 1,599 | 2,027 | 12 | 4 | 1,609 of 3,218 |
| Capture fabric (one chain) | 1,141 | 1,018 | 4 | 0 | 1,173 of 2,346 |
| Stitcher | 2,340 | 2,108 | 7 | 0 | 2,429 |
| Ethernet | 5,414 | 3,855 | 4 | 0 | 4,868 |
| Fit | 5,543 | 4,042 | 4 | 4 | 5,550 |

The Ethernet unit alone synthesizes to 546 LUTs more than its share of the
full netlist; the cause was not examined.

## Limiting Paths

The worst path of each changed unit is given below (routing share in
brackets).

```
FFT seed 1       5.80 ns (3.86)  u_rotate_1.position_0 -> u_twiddle_rom.identity_a[0]
FFT seed 2       5.77 ns (4.29)  u_twiddle_second.index_1 -> u_twiddle_second.lower_2
FFT seed 3       5.33 ns (3.86)  u_twiddle_second.index_1 -> u_twiddle_second.upper_2
Ethernet seed 1  5.66 ns (4.36)  u_packetizer.settle -> u_packetizer.write_buffer
Ethernet seed 2  5.70 ns (4.41)  u_packetizer.settle -> u_packetizer.settle
Ethernet seed 3  5.83 ns (4.53)  u_packetizer.fit_update -> u_packetizer.slot_time
Fit seed 1       9.36 ns (7.34)  u_core.u_reader.read_pointer -> u_core.u_reader.polarization
Fit seed 2       9.41 ns (6.72)  u_core.u_execute.a -> u_core.u_execute.misc_1
Fit seed 3       9.24 ns (6.61)  u_core.u_execute.a -> u_core.u_execute.misc_1
```

The FFT's last -j turn no longer appears; the twiddle table decode limits
it on every seed. The Ethernet unit is limited by the packetizer's settle
and stream control, no longer by a record word select. The fit unit keeps
6 to 8 % over its 100 MHz target, limited by its operand selects and its
reader, as in run 03.
