<!-- ==========================================================================
     record.md  Full-size run of release 1.1 on four seeds
     ========================================================================== -->

# Place and Route Run 11

## Setup

`make full` from a clean clone of commit 4877944, whose RTL, constraints
and flow are those of 5b57a49 (release 1.1; the commits between change
documents only), into `/var/cache/gorgan-ocm/rel-4877944`, with no
allow-fail or allow-unconstrained option and the limit of 120 minutes a
seed that `make full` sets (`PNR_LIMIT`). Then `make cdc-routed` and
`make handoff-routed` on every seed that finished, `make golden` and
`make flash-image SEED=4`. Static placer, router1, nextpnr-ecp5 0.11.1,
seeds 1 to 4 side by side with the other release runs (load 12 to 19 on
15 cores).

`constraints/ocm.lpf` changes no pin, bank or I/O standard of the freeze:
`git diff d5650be -- constraints/ocm.lpf` shows one added line, the
timing constraint `FREQUENCY NET "ctl_clk" 71.3 MHz` with its comment
(a32aef9), and the file is unchanged since run 10. The pin check of
`make ci` checks the pinout against the netlist and the device's package
and banks, and the direction of the MDIO pad.

## Cause and Fix

Router1 did not finish seeds 1 and 2 of run 10. Router2's heatmaps of
those placements (`runs/router-01`) kept their overuse in the packetizer,
time base and Ethernet register area (X83 to X90, Y17 to Y23), where the
16-to-1 and 8-to-1 record word selects, the time-slot buffer reads and the
register read select converge, and in the fit core's operand selects. The
same selects set eth_clk in runs 09 and 10 (7.96 ns on seed 4 of run 10).
Release 1.1 removes the record word selects (`fit_held` turns as the fit
record, and the status record shifts a word a cycle), reads the Ethernet
registers over two cycles, registers the flags of the FFT's last -j turn,
and adds the imbalance to the fit unit. The router stays router1, which
meets timing where it finishes; router2 missed four clocks on every seed
of run 10's placements.

## Figures

`make full` printed the following table (`build/pnr/seeds.md`), achieved
frequencies in MHz.

| Clock | Target MHz | Seed 1 | Seed 2 | Seed 3 | Seed 4 (committed) |
|---|---|---|---|---|---|
| $glbnet$dsp_clk | 125.0 | 140.75 | 129.52 | 125.30 | 133.65 |
| $glbnet$eth_clk | 125.0 | 136.87 | 143.12 | 149.37 | 149.16 |
| $glbnet$fit_clk | 75.0 | 102.84 | 102.07 | 98.98 | 105.42 |
| $glbnet$ctl_clk | 71.3 | 94.96 | 103.23 | 103.58 | 95.31 |
| $glbnet$g_chain[0].u_capture.adc_clk | 120.0 | 218.77 | 212.18 | 216.26 | 212.13 |
| $glbnet$g_chain[1].u_capture.adc_clk | 120.0 | 177.75 | 189.43 | 202.14 | 167.03 |
| $glbnet$rgmii_rxc$TRELLIS_IO_IN | 125.0 | 308.83 | 307.31 | 268.02 | 261.71 |
| $glbnet$sram_clock | 100 | 139.80 | 130.68 | 129.58 | 147.30 |
| Hold | none | 0 | 0 | 0 | 0 |
| Run time |  | 1:51:15 | 49:44.85 | 1:34:10 | 29:02.85 |
| Result |  | met | met | met | met |


release rule (committed seed 4 and one other, every clock with hold): met, seeds met: 1 2 3 4

Every seed finished routing within the limit and meets every clock with
no hold violation, and every log carries the closing timing analysis. The
release rule of `make full` (the committed seed 4 and one other) is met,
and so is the aim of every clock on all four seeds. Seeds 2 and 4 routed
in 36 and 16 minutes. Seeds 1 and 3 needed 99 and 81 minutes in the
router, most of it in the last few arcs: seed 1 was under 2,000 arcs
still to route after 24 minutes and took 76 more for them, seed 3 was at
13 arcs after 31 minutes and took 50 more for those. Seed 1 ended 9
minutes before the limit, so a seed of another placement may still be
stopped; the section on where the router spends its time, below, gives
the cause.

The figures against run 10 are given below; run 10 finished seeds 3 and
4 only.

| Clock | Target | Run 11 seeds 1 / 2 / 3 / 4 | Run 10 seeds 1 / 2 / 3 / 4 |
|---|---:|---|---|
| dsp_clk | 125 | 140.8 / 129.5 / 125.3 / 133.7 | stopped / stopped / 141.6 / 132.0 |
| eth_clk | 125 | 136.9 / 143.1 / 149.4 / 149.2 | stopped / stopped / 126.1 / 125.6 |
| sram_clk | 100 | 139.8 / 130.7 / 129.6 / 147.3 | stopped / stopped / 135.6 / 136.1 |
| fit_clk | 75 | 102.8 / 102.1 / 99.0 / 105.4 | stopped / stopped / 100.6 / 104.6 |
| ctl_clk | 71.3 | 95.0 / 103.2 / 103.6 / 95.3 | stopped / stopped / 88.3 / 96.4 |
| adc_clk X | 120 | 218.8 / 212.2 / 216.3 / 212.1 | stopped / stopped / 206.1 / 194.7 |
| adc_clk Y | 120 | 177.8 / 189.4 / 202.1 / 167.0 | stopped / stopped / 177.3 / 173.8 |
| rgmii_rxc | 125 | 308.8 / 307.3 / 268.0 / 261.7 | stopped / stopped / 241.8 / 297.2 |
| Hold violations | 0 | 0 / 0 / 0 / 0 | - / - / 0 / 0 |
| Time in the router (min) | | 99 / 36 / 81 / 16 | 87, stopped / 84, stopped / 20 / 12 |
| Wall time | | 1:51:15 / 49:45 / 1:34:10 / 29:03 | 113 min, stopped / 100 min, stopped / 35 min / 27 min |

eth_clk, the clock with the least margin in runs 09 and 10 (0.6 to
1.1 MHz), now keeps 11.9 to 24.4 MHz: its worst path on seeds 1, 3 and 4
is the Ethernet register write from the bridge's address register (6.70
to 7.31 ns, 15 steps) and on seed 2 the stream-done toggle into the
time-slot buffer (6.99 ns). The record word select is gone from every seed's worst paths.
dsp_clk now has the least margin, 0.3 MHz on seed 3, on one path, given
below.

## Limiting Paths

The worst path per clock on seed 4, the committed seed, is given below
with its routing share (synthesized names shortened to their register).

```
dsp_clk    7.48 ns (6.80 routing)  dsp_rst -> g_chain[1].u_fft.u_turn_9.position_after
eth_clk    6.70 ns (5.23)          u_host.g_port[3] bridge reg_address -> u_eth.u_regs.ip_source
sram_clk   6.79 ns (4.95)          u_stitcher.u_fit.u_ready.meta -> u_stitcher.u_slots.slot_busy
fit_clk    9.49 ns (7.11)          u_fit.u_core.u_execute.a -> misc_1
ctl_clk   10.49 ns (8.30)          u_flash.start -> u_flash.byte_request
adc_clk X  4.71 ns (2.80)          g_chain[0].u_capture.u_fabric.u_train.state -> match_offset
adc_clk Y  5.99 ns (4.69)          g_chain[1].u_capture.u_fabric.u_align.previous_words -> u_train.tap_word
rgmii_rxc  3.82 ns (2.71)          u_eth.u_rx_fifo.write_gray_ahead -> write_accept
```

dsp_clk is limited on seeds 2, 3 and 4 by the same net: `dsp_rst`, one
flip-flop at X40/Y6 that drives 3,309 loads through fabric routing, 7.04
to 7.30 ns of routing to the far corner of the Y chain's FFT (7.98 ns in
all on seed 3, 125.3 MHz). The dsp reset is released synchronously by
`ocm_clocks`, so the path is timed and real. A reset tree (a registered
copy of `dsp_rst` per chain and unit) or the reset on a global net would
remove it; it is the next fix, and the known issues list it.

## Utilization

Utilization of the synthesized netlist against the estimates is given in
the following table (`scripts/unit_usage.py`; LUTs count a 16x4
distributed RAM as four).

| Unit | LUTs | Est. | FFs | EBR | Est. | MULT | Est. |
|---|---:|---:|---:|---:|---:|---:|---:|
| LVDS capture, training, crossing FIFO | 2,346 | 2,800 | 2,050 | 8 | 4 | 0 | 0 |
| Polyphase filter | 1,506 | 6,000 | 4,702 | 20 | 20 | 32 | 32 |
| FFT, two lanes | 24,623 | 19,000 | 26,162 | 32 | 32 | 56 | 56 |
| Image correction | 1,643 | 2,400 | 4,506 | 8 | 8 | 12 | 12 |
| Power, banked Welch accumulator | 3,218 | 5,000 | 4,091 | 24 | 24 | 8 | 8 |
| Stitcher, SRAM controller | 2,429 | 3,000 | 2,058 | 7 | 8 | 0 | 0 |
| Fit unit | 5,550 | 6,000 | 4,054 | 4 | 12 | 4 | 4 |
| Ethernet MAC, UDP, time stamps | 4,868 | 3,500 | 3,685 | 4 | 10 | 0 | 0 |
| SPI registers, sweep sequencer, flash bridge | 1,757 | 1,500 | 2,155 | 1 | 1 | 0 | 0 |
| Clocks, resets, crossings | 138 | 0 | 100 | 0 | 0 | 0 | 0 |
| Total | 48,078 | 49,200 | 53,563 | 108 | 119 | 112 | 112 |

The fit unit against its growth limits (specification 8.5, release 1.0
from run 10):

| Fit unit | Release 1.0 | Release 1.1 | Growth | Limit |
|---|---:|---:|---:|---:|
| LUT4 | 5,430 | 5,550 | +2.2 % | 5,973 |
| Flip-flops | 3,951 | 4,054 | +2.6 % | 4,346 |
| EBR | 4 | 4 | 0 | 4 |
| MULT18X18D | 4 | 4 | 0 | 4 |
| Fit time, fit_clk cycles | 47,222,602 | 47,222,674 | +72 | 51,944,862 |

After packing, seed 4 uses 54,441 of 83,640 TRELLIS_COMB, 53,527
TRELLIS_FF, 1,410 TRELLIS_RAMW, 108 of 208 DP16KD and 112 of 156
MULT18X18D. The hard-block use table of specification section 11 is that
of this netlist (5b57a49), and the floorplan figure there is drawn from
seed 4 of this run.

## Where the Router Spends Its Time

The placements of seeds 1, 2 and 3 were routed again with router2 and
`--router2-heatmap` (the placer is deterministic for a seed, so they are
the placements above), one hour at most each. Router2 finished seed 3 in
7 minutes of routing with no overused wire but missed dsp_clk (106.1 MHz)
and eth_clk (108.4 MHz), as it missed four clocks on run 10's placements.
On seeds 1 and 2 it did not converge: the overused wires fell to 8 by
iteration 125 and to 56 by iteration 43, then grew again to 2,722 and
2,499 by iterations 369 and 234, when the hour stopped both.

Summed over iterations 30 to 150, before the overuse of seeds 1 and 2
grew again (iterations 30 to 96, its last, on seed 3), the overuse sits mostly in
one area, given in the following table.

| Seed | Iterations summed | Share of overuse at X3 to X12, Y3 to Y10 | Nets most often overused |
|---|---:|---:|---|
| 1 | 121 | 67 % | fit LO table read select (`u_fit.job_slot` decodes), LO table words |
| 2 | 121 | 58 % | the same, `fit_rst`, fit register write data |
| 3 | 67 | 48 % | the same, the bridge's register address |

Over the whole of seeds 1 and 2, with the divergent iterations, the same
area still holds 36 % and 35 % of the overuse, and the packetizer area of
release 1.0 none.

The tiles at X3 to X12, Y3 to Y10, the upper left corner of the die, hold
915 cells of `u_fit.lo_word` on seed 2: the fit unit's LO table, 32 words
of 32 bits kept in flip-flops (1,024 of them, cleared by `fit_rst`), its
32-to-1 read select addressed by `lo_index` (the bus address or the job's
slot), and the 32-bit register write data fanned out to every word. The
record word selects of release 1.0 no longer appear. The area at X83 to
X90 that held them keeps only scattered overuse (`congestion-seed2.png`).

The LO table is the next fix: a distributed RAM of 32 words, or a read
over several cycles, would remove most of those nets. It was not changed
in release 1.1, because every seed meets its clocks and the sign-off runs
were made on this RTL.

## Routed Checks

`make cdc-routed` and `make handoff-routed` ran on all four seeds, the
committed seed 4 first. On every seed the routed crossing check passes 91
crossing groups within their bounds and lists 32 without a routed bound,
each with the specification's reason ("11 domains, 123 recognized
crossing groups, 0 errors, 0 routed failures"). The smallest routed
margin is that of the fit result bundle into `fit_held`, 3.39 to 3.76 ns
over the seeds. `make handoff-routed` printed "11 clocks, 17 reset
synchronizers, 8 banks and 220 hard blocks agree" with the specification
on every seed, every hard block on the site of the binding.

## Images

After a fault in the pin check was fixed (below), `make flash-image
SEED=4` on this run built the golden image from the same sources (ctl_clk
108.15 MHz against 71.3, 772 LUT4, 747 FFs, 1 EBR, its pin check passing
on 26 port bits, its crossing check passing with 4 groups and 0 errors) and packed both
images with compression at 38.8 MHz: 1,472,271 bytes of production and
300,461 bytes of golden bitstream. The layout check of the combined image
against section 5 of the interface document passed ("flash layout of
build/flash/ocm_flash.bin matches doc/interface.rst section 5"). The boot
times of interface section 5.4 follow from these sizes: 305 ms for the
production image and 368 ms for the golden image through the jump (358
and 433 ms at the slowest clock), as in release 1.0. No device was
configured.

The first `make golden` of this run failed in its pin check with
"constraints/golden.lpf: phy_mdio is not a port of ocm_golden_top". The
MDIO direction check added in release 1.1 asked every top for the pad,
and the golden top has none. The check now applies where the constraint
file places the pad (8a8d5cd, with `tests/test_pins.py::test_golden_pinout`
and `::test_top_without_mdio_pad`, both seen to fail on the old script).
The production netlist and its runs are unchanged by the fix.

## Picture

`placement.png` shows the placement of seed 4 in the unit colours of
`scripts/pnr_report.py`, with its legend, the Y chain darker.
`congestion-seed2.png` shows router2's overuse on the placement of seed 2
from iteration 30 on, in grey to black over the placement in pale unit
colours (`scripts/congestion_map.py`).
