<!-- ==========================================================================
     record.md  Full-size run of commit 5f82841 on four seeds
     ========================================================================== -->

# Place and Route Run 10

## Setup

`make full` and `make cdc-routed` from a clean clone of commit 5f82841,
into `/var/cache/gorgan-ocm/full-5f82841`, with no allow-fail or
allow-unconstrained option. Against run 09 (b17f45e) the only RTL change is
the stream FIFO of 1,024 words, one EBR more, which the full-length stream
run asked for. Its hard-block binding therefore differs from run 09's in
most rows (specification section 11 gives the new use table). The RTL,
constraints and flow of every later commit up to the release are those of
5f82841. Static placer, nextpnr-ecp5 0.11.1, seeds 1 to 4 side by side
with the other release runs (load 10 to 20).

## Figures

The achieved frequencies in MHz are given in the following table against
run 09.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Run 09 seeds 1 / 2 / 3 / 4 |
|---|---:|---:|---:|---:|---:|---|
| dsp_clk | 125 | stopped | stopped | 141.6 | 132.0 | 139.4 / 143.9 / 141.9 / 136.6 |
| eth_clk | 125 | stopped | stopped | 126.1 | 125.6 | 129.0 / 121.8 / 125.4 / 127.5 |
| sram_clk | 100 | stopped | stopped | 135.6 | 136.1 | 146.9 / 149.3 / 145.7 / 145.3 |
| fit_clk | 75 | stopped | stopped | 100.6 | 104.6 | 100.8 / 101.9 / 98.8 / 105.9 |
| ctl_clk | 71.3 | stopped | stopped | 88.3 | 96.4 | 99.8 / 106.9 / 101.6 / 104.9 |
| adc_clk X | 120 | stopped | stopped | 206.1 | 194.7 | 217.6 / 213.7 / 197.0 / 202.5 |
| adc_clk Y | 120 | stopped | stopped | 177.3 | 173.8 | 205.6 / 196.4 / 187.3 / 197.4 |
| rgmii_rxc | 125 | stopped | stopped | 241.8 | 297.2 | 284.1 / 335.6 / 311.0 / 299.7 |
| Hold | none | - | - | 0 | 0 | 0 / 0 / 0 / 0 |

Seeds 3 and 4 meet every clock with no hold violation, and both logs carry
the closing timing analysis; seed 4 is the committed seed. Seeds 1 and 2
did not finish routing. Seed 1 reached router iteration 390,000 with 480
arcs still to route after 113 minutes (it had been down to 194), and seed
2 iteration 167,000 with 161,759 arcs still to route after 100 minutes.
Both were stopped by hand. The column of router1's progress table quoted
here counts arcs not yet routed, not overused wires, as this record first
said. A seed that does not finish is a miss. Seeds 2
and 3 of run 08 ended the same way, while every seed of run 09 finished in
33 to 44 minutes, so the router's convergence on this design depends on
the seed and on the binding.

Seeds 3 and 4 took 35 and 27 minutes. On both, the routed crossing check
(`make cdc-routed`) passes 91 crossing groups within their bounds and lists
32 without a routed bound, each with the specification's reason, and
`make handoff-routed SEED=4` finds every hard block on the site of the
binding.

Utilization of the synthesized netlist against the estimates is given in
the following table (LUTs count a 16x4 distributed RAM as four).

| Unit | LUTs | Est. | FFs | EBR | Est. | MULT | Est. |
|---|---:|---:|---:|---:|---:|---:|---:|
| LVDS capture, training, crossing FIFO | 2,177 | 2,800 | 2,045 | 8 | 4 | 0 | 0 |
| Polyphase filter | 1,542 | 6,000 | 4,703 | 20 | 20 | 32 | 32 |
| FFT, two lanes | 24,620 | 19,000 | 25,996 | 32 | 32 | 56 | 56 |
| Image correction | 1,643 | 2,400 | 4,506 | 8 | 8 | 12 | 12 |
| Power, banked Welch accumulator | 3,212 | 5,000 | 4,091 | 24 | 24 | 8 | 8 |
| Stitcher, SRAM controller | 2,484 | 3,000 | 2,066 | 7 | 8 | 0 | 0 |
| Fit unit | 5,430 | 6,000 | 3,951 | 4 | 12 | 4 | 4 |
| Ethernet MAC, UDP, time stamps | 4,737 | 3,500 | 3,356 | 4 | 10 | 0 | 0 |
| SPI registers, sweep sequencer, flash bridge | 1,642 | 1,500 | 2,161 | 1 | 1 | 0 | 0 |
| Clocks, resets, crossings | 219 | 0 | 104 | 0 | 0 | 0 | 0 |
| Total | 47,706 | 49,200 | 52,979 | 108 | 119 | 112 | 112 |

## Limiting Paths

The worst path per clock on seed 4 is given below (synthesized names
shortened to their register).

```
dsp_clk    7.58 ns  g_chain[0].u_power.fifo_read_pointer -> dump_issue
eth_clk    7.96 ns  u_eth.u_packetizer (status and fit word select) -> record_word
sram_clk   7.35 ns  u_stitcher.u_fit ready flag -> u_stitcher.u_slots.slot_busy
fit_clk    9.56 ns  u_fit.u_core.u_execute.a -> misc_1
ctl_clk   10.37 ns  u_flash.buffer_read -> u_flash.request_address
adc_clk Y  5.75 ns  g_chain[1].u_capture.u_fabric.u_train.state -> state
```

eth_clk keeps the least margin, 0.6 to 1.1 MHz, through the packetizer's
word select as in run 09; the spread over seeds of that run (121.8 to
129.0 MHz) shows that a seed can miss it. The next attempt is named in the
known issues of the README.

## Images

`make flash-image SEED=4` on this run built the golden image (ctl_clk
108.2 MHz against 71.3, 772 LUT4, 747 FFs, 1 EBR) and packed both images
with compression at 38.8 MHz: 1,472,125 bytes of production and 300,461
bytes of golden bitstream. The layout check of the combined image against
section 5 of the interface document passed. No device was configured.
