<!-- ==========================================================================
     record.md  Full-size run of commit 4766c83 on four seeds
     ========================================================================== -->

# Place and Route Run 08

## Setup

`make full` from a clean clone of commit 4766c83, started by a script that
clones the commit and runs `make full` and `make cdc-routed` into
`/var/cache/gorgan-ocm/full-4766c83`. Against run 07 (e5fac14) the commit
holds the timing fixes named by the run 07 record and its out-of-context
runs: the capture supervisor sees registered status conditions and the
training centre is computed one adder per cycle, the stitcher's readers use
a registered slot mask, the power accumulator banks use the DP16KD output
register and are bound with their chain, and the twiddle table is decoded
in two halves. It also holds ctl_clk timed at 71.3 MHz (the fastest OSCG
frequency, 62 MHz before), the fixed RGMII receive data delay, the shared
host-port module, the fit result words without reset and the ABC script
without `&mfs`. Static placer, nextpnr-ecp5 0.11.1, no allow-fail or
allow-unconstrained option. The machine carried a load of 25 to 37 from
other jobs throughout.

## Figures

The achieved frequencies in MHz are given in the following table against
the committed seed of run 07.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Run 07 seed 4 |
|---|---:|---:|---:|---:|---:|---:|
| dsp_clk | 125 | **126.5** | stopped | stopped | **133.6** | 133.1 |
| eth_clk | 125 | 130.1 | stopped | stopped | 126.7 | 136.9 |
| sram_clk | 100 | 139.5 | stopped | stopped | 138.8 | 114.0 |
| fit_clk | 75 | 100.9 | stopped | stopped | 103.1 | 105.0 |
| ctl_clk | 71.3 (62 before) | 109.0 | stopped | stopped | 99.5 | 102.5 |
| adc_clk X | 120 | 193.2 | stopped | stopped | 180.8 | 186.9 |
| adc_clk Y | 120 | 221.9 | stopped | stopped | 201.5 | 121.1 |
| rgmii_rxc | 125 | 245.5 | stopped | stopped | 250.7 | 253.0 |
| Hold | none | 0 | - | - | 0 | 0 |

Seeds 1 and 4 meet every clock with no hold violation, and both logs carry
the closing timing analysis. Seed 1 took 37 minutes and seed 4 47 minutes.
Seeds 2 and 3 were still routing after 49 minutes, with 134,000 and 76,000
arcs still to route at router iterations 197,000 and 274,000 (seed 1
finished at 380,000 iterations after 1,165 s of routing). They were stopped
to free the cores for run 09, and count as misses. (This record first
called the remaining arcs overused wires.)

The stitcher's fix moves sram_clk from 108.8 to 114.0 MHz (run 07) to
138.8 to 139.5 MHz, and the training pipeline moves adc_clk Y from 121.1 to
201.5 MHz on seed 4. Seed 1, which missed dsp_clk in run 07 through the
capture supervisor, now meets it at 126.5 MHz through the next stage of the
same unit, the monitor's Gray-to-binary conversion.

Utilization of the synthesized netlist against the estimates is given in
the following table (LUTs count a 16x4 distributed RAM as four).

| Unit | LUTs | Est. | FFs | EBR | Est. | MULT | Est. |
|---|---:|---:|---:|---:|---:|---:|---:|
| LVDS capture, training, crossing FIFO | 2,083 | 2,800 | 1,951 | 8 | 4 | 0 | 0 |
| Polyphase filter | 1,542 | 6,000 | 4,703 | 20 | 20 | 32 | 32 |
| FFT, two lanes | 24,662 | 19,000 | 25,688 | 32 | 32 | 56 | 56 |
| Image correction | 1,643 | 2,400 | 4,506 | 8 | 8 | 12 | 12 |
| Power, banked Welch accumulator | 3,224 | 5,000 | 4,091 | 24 | 24 | 8 | 8 |
| Stitcher, SRAM controller | 2,549 | 3,000 | 2,090 | 6 | 8 | 0 | 0 |
| Fit unit | 5,429 | 6,000 | 3,957 | 4 | 12 | 4 | 4 |
| Ethernet MAC, UDP, time stamps | 4,734 | 3,500 | 3,320 | 4 | 10 | 0 | 0 |
| SPI registers, sweep sequencer, flash bridge | 1,680 | 1,500 | 2,162 | 1 | 1 | 0 | 0 |
| Clocks, resets, crossings | 122 | 0 | 99 | 0 | 0 | 0 | 0 |
| Total | 47,668 | 49,200 | 52,567 | 107 | 119 | 112 | 112 |

## Limiting Paths

The worst path per clock on seeds 1 and 4 is given below (synthesized
names shortened to their register).

```
seed 1
dsp_clk    7.91 ns  g_chain[0].u_capture.u_fabric.u_monitor.u_gray_sync.out_sync -> count_sampled
eth_clk    7.69 ns  u_eth.u_packetizer (fit and status word select) -> record_word
sram_clk   7.17 ns  u_host.g_port[2].g_bridge.u_bridge.reg_write_data -> u_stitcher.u_slots.request_start
fit_clk    9.91 ns  u_fit.u_core.u_execute.a -> misc_1
ctl_clk    9.17 ns  u_flash.buffer_read -> flash_cs_n
adc_clk X  5.18 ns  g_chain[0].u_capture.u_fabric.u_train.state -> match_offset

seed 4
dsp_clk    7.48 ns  dsp_rst -> g_chain[1].u_fft.u_turn_9.so_far (LSR, 6.80 ns of routing)
eth_clk    7.89 ns  u_eth.u_packetizer (fit and status word select) -> record_word (6.60 ns routing)
sram_clk   7.21 ns  u_stitcher.u_fit ready flag -> u_stitcher.u_slots.slot_busy
fit_clk    9.70 ns  u_fit.u_core.u_execute.a -> misc_1
ctl_clk   10.05 ns  u_flash.buffer_read -> u_flash.data_index
```

## Fix That Followed

The monitor's 12-bit Gray-to-binary chain is now converted in two cycles,
upper half first (b17f45e), which run 09 carries. The eth_clk word select
of the packetizer (a 16-to-1 choice of fit words beside the status words,
spread over the fit result registers) and the dsp_rst fan-out to the FFT's
synchronous resets are the next limits, with 1.7 to 5.1 MHz and 8.6 MHz to
spare. The routed crossing check (`make cdc-routed`) on seeds 1 and 4
passes 91 crossing groups within their bounds and lists 32 without a
routed bound, each with the specification's reason.
