<!-- ==========================================================================
     record.md  Router comparison on the release 1.0 netlist, stall cause
     ========================================================================== -->

# Router Run 01, Where Routing Stalls

## Setup

The synthesized netlist of release 1.0 (run 10, commit 5f82841) was placed
again with the flow of `make pnr` on seeds 1 to 4 (static placer, hard
blocks bound by `flow/place_hard.py`) and routed with router2 instead of
the default router1, with `--router2-heatmap` writing the overuse of every
tile and net after each iteration. The placer is deterministic for a seed,
so the placements are those on which router1 stalled in run 10. Seeds 2
and 4 were then routed once more with router2 and `--tmg-ripup`.

## Cause

Router1 routes arc by arc and rips up arcs that meet. On seeds 1 and 2 of
run 10 the time per thousand arcs rose from about 1 s to 200 to 980 s
once the ripped-up share reached half, and seed 2 never got below 161,000
arcs still to route. The heatmaps of router2 show why. From iteration 30 on,
the remaining overuse of every seed sits in two small areas, given in the
following table.

| Seed | Tiles overused, iteration 30 on | Most overused tiles | Nets most often overused |
|---|---:|---|---|
| 1 | 76 | X83-89/Y18-21 | packetizer status and fit word select, packetizer write buffer, eth register address |
| 2 | 178 | X83-88/Y17-23, X32/Y29 | eth register address, packetizer word select, time base alignment |
| 3 | 106 | X26-36/Y17-36 | fit core operand selects, fit reader |
| 4 | 74 | X84-90/Y19-23, X33/Y28 | packetizer word select and write buffer, fit core operand selects |

The area at X83 to X90, Y17 to Y23 holds the packetizer, the time base and
the Ethernet registers, beside the Y image correction and power on their
R10 multipliers. Its logic is not dense (58 to 75 % of the LUTs of those
tiles are used), but its wide selects converge on a few tiles: the
packetizer's 16-to-1 fit word and 8-to-1 status word select of the packet
record, the time-slot buffer reads, the 1PPS alignment compare and the
Ethernet register read select, all addressed from the same few registers.
The second area is the fit core's operand selects at the upper left. The
picture `congestion-seed2.png` shows the placement of seed 2 in pale unit
colours and its overused tiles from iteration 30 on in grey to black
(`scripts/congestion_map.py`).

## Figures

The achieved frequencies in MHz are given in the following table, router1
from run 10 on the same placements.

| Clock | Target | Router1 seeds 1 / 2 / 3 / 4 | Router2 seeds 1 / 2 / 3 / 4 |
|---|---:|---|---|
| dsp_clk | 125 | stopped / stopped / 141.6 / 132.0 | 122.9 / 122.7 / 115.0 / 112.3 |
| eth_clk | 125 | stopped / stopped / 126.1 / 125.6 | 90.8 / 94.8 / 100.2 / 104.8 |
| sram_clk | 100 | stopped / stopped / 135.6 / 136.1 | 120.7 / 96.3 / 112.9 / 118.9 |
| fit_clk | 75 | stopped / stopped / 100.6 / 104.6 | 74.6 / 74.3 / 72.6 / 73.5 |
| Time in the router | | 87 min / 84 min / 20 min / 12 min | 11.2 / 10.3 / 10.6 / 11.2 min |

Router2 finished every seed in 10 to 11 minutes of routing with no
overused wire and no hold violation, but missed four clocks on every seed.
Its worst eth_clk path on seed 4 is the same word select as router1's, at
9.54 ns against 7.96. With `--tmg-ripup`, router2 cleared the overuse of
seeds 2 and 4 but kept ripping up for timing (46 and 225 failing arcs) and
was still in its 305th and 328th iteration after 23 minutes, when it was
stopped.

## Fix

The router is kept at router1, which meets timing where it finishes, and
the wide selects of the congested areas are removed in the RTL of release
1.1. The packet record is taken from `fit_held`, which turns by one word a
cycle, and from a status record shifted a word a cycle, so the 16-to-1 and
8-to-1 selects are gone. The Ethernet register read is split over two
cycles. The full run of release 1.1 (run 11) shows whether every seed then
finishes. `make full` now stops a seed at 120 minutes and reports it as a
miss with the router's progress (`scripts/pnr_seeds.py`).

## Not Checked

The fit core's operand selects, the second area, were not changed. Router2
runs on release 1.1 were not made.
