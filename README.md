# gorgan-ocm

Production FPGA image of a coherent-channel spectrum monitor for line cards,
on a Lattice LFE5U-85F (speed grade 8, CABGA756). Two polarization chains
(LVDS capture, four-tap polyphase filter, two-lane 2,048-point FFT, image
correction, Welch power accumulation) run at 125 MHz. A stitcher writes the
usable bins of each dump into a 100 MHz synchronous SRAM, a 75 MHz fit unit
reads each completed sweep back and reports OSNR, bandwidth, roll-off and
carrier offset, and spectra and fit results leave as UDP over RGMII with
1PPS time stamps. The monitor answers ARP and ping. The host reaches the
registers and the configuration flash over SPI, and the flash holds a
golden recovery image beside the production image. The design, its
arithmetic and its interfaces are specified in `doc/`.

Test command: `make ci`

## Layout

| Folder         | Contents                                                      |
|----------------|---------------------------------------------------------------|
| `rtl/`         | SystemVerilog sources, one folder per unit                    |
| `constraints/` | frozen board pinout (LPF)                                     |
| `model/`       | bit-exact NumPy model of the data path, float32 fit model     |
| `tb/`          | testbenches, behavioural board models and ECP5 cell models    |
| `tests/`       | pytest suites; `tests/cases/` holds inputs the project writes |
| `flow/`        | synthesis and place-and-route scripts                         |
| `scripts/`     | checks, report generators, the planted-fault runner           |
| `doc/`         | specification, interface, data path, pins, review, budgets    |
| `runs/`        | records of the runs that decided something                    |

## Building

`make ci` lints the whole image and the golden image (Verilator `-Wall` and
Icarus), runs every test file in parallel beside synthesis, then checks the
pinout against the netlist, packs the design for the device, checks every
clock crossing, checks the clock, reset, bank and floorplan tables of
the specification against the netlist, and checks the fit unit's share of
the netlist and its fit time against the growth limits of specification
section 8.5 (`make fit-growth`). The last line it prints is the test
total. Outside CI:

| Target | What it does |
|---|---|
| `make full` | synthesis, then place and route on four seeds side by side with the multipliers and block RAMs bound by chain (`flow/place_hard.py`); a seed still running after `PNR_LIMIT` minutes (120) is stopped, and every seed is reported in one table (`build/pnr/seeds.md`), the target failing unless the committed seed and one other meet every clock with hold |
| `make cdc-routed SEED=n` | bounds the routed delay of every clock crossing of seed n |
| `make handoff-routed SEED=n` | checks the routed hard blocks of seed n against the floorplan table |
| `make ooc` | places and routes each unit alone on three seeds with a third of margin on every clock |
| `make golden`, `make flash-image` | the recovery image, and both images packed and combined for the configuration flash |
| `make test-long` | the full-length SPI load of every window coefficient and gain |
| `make coverage` | line coverage of the RTL over the top-level and unit testbenches |
| `make gate` | the gate-level smoke test of the synthesized netlist |
| `make rates` | the four full-length rate runs |
| `make results` | rebuilds every result recorded in `runs/` from committed files |

`build/` may be a link to a cache folder; stages are redone when the
content of their inputs changes. Python needs numpy and pytest; the EDA
tools are those on the machine's PATH (yosys with read_slang, nextpnr-ecp5,
ecppack, ecpmulti, Verilator, Icarus).

## Status

The figures of release 1.1 are given below. Each names the run record in
`runs/` and the commit it came from. The state of every test is listed
once, in section 12 of `doc/specification.rst`, which
`tests/test_states.py` checks against the test files. The figures of
release 1.0 are kept as history in the section that follows.

| Item | Figure | Target | Source |
|---|---|---|---|
| Stepped tone against window response | 0.0009 dB (Hann-sinc), 0.0023 dB (rect-sinc) worst above -30 dB | 0.05 dB | `runs/model-demos.md`, 9014dc5 (data path unchanged since) |
| Averaged noise, 2^4 to 2^16 frames | std/mean x sqrt(F) 1.002 to 1.054 | 1 +- 0.10 | `runs/model-demos.md`, 9014dc5 |
| Image suppression by calibrated gains | 36.4 to 47.8 dB (100 ps skew, two-step) | >= 30 dB | `runs/model-demos.md`, 9014dc5 |
| Fits within 0.5 dB OSNR, 0.02 roll-off and 0.1 dB imbalance (model) | 500 of 500 drawn channels and 64 of 64 corners; imbalance error 0.0047 dB at the 95th percentile, 0.0078 dB worst (corners 0.0062 and 0.0079 dB); OSNR 0.0054 dB and roll-off 0.0023 worst | >= 95 % within each limit | `runs/fit-eval-2/record.md`, 5c04362 |
| Fit unit growth over release 1.0 | 5,550 LUTs (+2.2 %), 4,054 FFs (+2.6 %), 4 EBR, 4 MULT18X18D; fit time 47,222,674 fit_clk cycles by the issue delays (+72), 47,222,978 in the testbench | at most +10 % each (5,973, 4,346, 4, 4, 51,944,862) | `make fit-growth` and `tests/test_fit_growth.py` in `make ci`, 8a8d5cd; run 11 netlist |
| RTL against the models | filter, FFT, correction and power word for word at unit level; fit core equal to the float32 model in every one of the 13 result words on the unit fits and the invalid sweeps; top-level spectra and 13-word fit packets against the models | exact | `make ci`, 8a8d5cd |
| Timing, full device | run 11: every clock met with hold on all four seeds (4 is the committed seed); dsp_clk 140.8 / 129.5 / 125.3 / 133.7 MHz and eth_clk 136.9 / 143.1 / 149.4 / 149.2 MHz on seeds 1 to 4; the least margin is dsp_clk on seed 3 (0.3 MHz), through the dsp reset net | every clock on the committed seed and one other, hold too; all four aimed at | `runs/pnr-11-full/record.md`, 4877944 |
| Hold | 0 violations on all four seeds of run 11, with the closing analysis in each log; the check fails on a design built to violate hold (`tests/test_hold_check.py`) | no violation | `runs/pnr-11-full/record.md`, 4877944 |
| Routing time | every seed of run 11 finished: 99, 36, 81 and 16 minutes in the router on seeds 1 to 4 (1:51, 0:50, 1:34 and 0:29 in all); seeds 1 and 3 spent most of it on their last arcs | every seed finishes within `PNR_LIMIT` (120 min) | `runs/pnr-11-full/record.md`, 4877944; `runs/router-01/record.md` |
| Timing, out of context | every unit met on seeds 1 to 3: FFT 172.3 to 187.5 MHz, Ethernet eth_clk 171.6 to 176.8, fit 106.3 to 108.2, stitcher sram_clk 149.1 to 155.9, capture adc_clk 245.1 to 248.2, filter, correction and power 220.1 and up; the FFT and Ethernet misses of run 03 are gone | 167 MHz dsp and eth, 160 adc, 133 sram, 100 fit | `runs/ooc-04/record.md`, 4877944 |
| Clock crossings | 123 groups, every one through a sanctioned structure; routed on all four seeds of run 11, 91 within bound (smallest margin 3.39 ns, the fit result bundle into `fit_held`) and 32 without a routed bound, each with the specification's reason (section 3.3) | every crossing listed, synchronized, bounded | `make ci`, 8a8d5cd; `runs/pnr-11-full/record.md` |
| Utilization (synthesized) | 48,078 LUTs, 53,563 FFs, 108 EBR, 112 MULT18X18D (per unit in the run 11 record) | estimate 49,200 / 119 / 112 | `runs/pnr-11-full/record.md`, 4877944 |
| Hand-off tables | clock table with the OSCG range, reset sequence of 17 synchronizers, bank plan of 8 banks and the hard-block use table of 220 blocks agree with the netlist; the routed hard blocks of every seed of run 11 agree too | checked | `make ci`, 8a8d5cd; `runs/pnr-11-full/record.md` |
| Pins of the freeze | `constraints/ocm.lpf` changes no pin, bank or I/O standard since d5650be (one timing line added, a32aef9); the pin check confirms the pinout against the netlist and the package's banks, and `phy_mdio` a bidirectional buffer with its output off | no pin, bank or standard changed | `make ci`, 8a8d5cd |
| Interface timing budgets | smallest margins in the table below | margin on every interface | `doc/io_budgets.rst` |
| Boot time | production image 305 ms, golden image through the jump 368 ms (358 and 433 ms at the slowest clock) | within 1 s (assumed, interface section 5.4) | interface section 5.4; run 11 seed 4 images, 8a8d5cd |
| Golden image and combined flash image | golden image rebuilt from the same sources: ctl_clk 108.15 MHz against 71.3, 772 LUT4, 747 FFs, 1 EBR, pin and crossing checks passing, its own ID version tested in CI; combined with seed 4 of run 11, compressed at 38.8 MHz (1,472,271 and 300,461 bytes), layout matches interface section 5 | every clock met, layout as specified | `runs/pnr-11-full/record.md`, 8a8d5cd on the run 11 netlist |
| Line coverage | 97.0 % of 5,530 RTL lines from the top-level testbench (95.8 % without the two fit ROMs, which any simulation covers), 97.8 % from all testbenches; 89 lines no input can reach are listed with their reasons and count as uncovered | 90 % of RTL lines from the top-level testbench | `runs/coverage-02/record.md`, 4877944 |
| Gate-level smoke test | the release 1.1 netlist passes: 12 packets, both polarizations equal to the model; a copy with one LUT of the X float conversion inverted fails on 1,534 of 1,536 X points; 46.5 minutes, so a make target outside CI (its helper tests run in CI) | passes, fails on a bad netlist | `runs/gate-02/record.md`, 4877944 |
| Four-state run (Icarus) | every register unknown at power-up, 837 named control signals and 20 ports known after every domain's reset; three planted unreset registers in dsp, sram and eth and one in ctl are caught | no unknown control output | `make ci`, 8a8d5cd |
| Full-length rates | all four runs pass: both chains at 240 MS/s through one step at 2^16 frames, nothing dropped (559.9 ms); two full sweeps streamed at 25.600 M points/s, equal to the model; the SRAM with every client at once, the fit link at its 50 M words/s; a full-slot fit beside capture and streaming in 48,259,374 fit_clk cycles (643.5 ms, 7.2 % of the planned sweep), all 13 words equal to the model, with the chains dumping until 0.24 ms before its end | stated rates | `runs/rate-05-release-1.1/record.md`, 4877944 |
| Planted faults caught | every active row of `tests/mutations.tsv` (13 rows; row 10 equivalent) | every row | `make ci`, 8a8d5cd |
| Top-level testbench against the models | every case in section 12 of the specification passes in CI; the full-length SPI load of every coefficient and gain passes with `make test-long` (clean clone of 4877944, 32.3 minutes) | all pass | `make ci`, 8a8d5cd |
| CI | `.ci/run` on a clean clone with an empty HOME: 498 passed, 0 failed, 14 min 49 s (889 s) at f2dc2d7; 16 min 39 s at cc78f0e and 14 min 31 s at 8a8d5cd | 20 minutes | `.ci/run`, f2dc2d7, cc78f0e and 8a8d5cd |

The smallest margin of each interface budget (`doc/io_budgets.rst`, every
figure resting on the assumed values of its section) is given below.

| Interface | Smallest margin | Limiting path |
|---|---|---|
| ADC LVDS, each chain | 0.015 ns (0.200 ns with measured trims) | data lane after drift, 30 ps taps, trims zero (0.037 ns at 20 ps taps) |
| RGMII transmit | -0.05 ns (+0.10 ns at the PHY) | TsetupT at the FPGA pins |
| RGMII receive | 0.345 ns | setup at the IDDRX1F with the fixed data delay, insertion 1.00 ns, 30 ps taps |
| Host SPI at 5 MHz | 23.1 ns (limit 6.5 MHz) | MISO before the host's rising edge |
| Configuration flash | 2.6 ns | MISO hold |
| 1PPS | 59.0 us | tracking window at 100 ppm with 1 us of jitter |

## Release 1.1

Release 1.1 is the commit that adds this section. It adds the power
imbalance between the polarizations as fit result word 12 (`FIT_RESULT`
0x040 to 0x04C, a fit packet of 68 bytes with packet version 2, the ID
register's version set by each top level: 0x4F434D02 in the production
image, 0x4F434D01 in the golden image), and fixes what release 1.0 left
open: the packetizer's word selects are gone (the packet record is taken
from `fit_held`, which turns a word a cycle, and from a shifted status
record), the Ethernet register read takes two cycles, the FFT's last -j
turn registers its flags, the sample point of a lane run cut by the end of
the tap scan is placed from the edge the scan saw, the MDIO pad is a
bidirectional buffer with its output off, every request meeting of
interface section 6 has a test, and `make full` stops a seed at a limit of
its own and reports every seed in one table. Its RTL and constraints are
those of 5b57a49. The release runs were made from a clean clone of
4877944 (the commits after 5b57a49 up to it change documents only).
8a8d5cd then fixed the pin check, which stopped `make golden` on the
golden top (review row S20), and the row order of the seed table; it
changes no netlist, and the golden and combined flash images of run 11
were built after it. The commits after 8a8d5cd add run records,
documents, a clean-up of the unit meeting testbenches (cc78f0e) and one
parse of the constraint file in the pin check (f2dc2d7), and change no
RTL, constraint or netlist. The release checks and
their results are the rows of the status table above. Not met in this
release, and listed below with their reasons: the interface budget of the
RGMII transmitter. The list also holds the weaknesses, among them the thin
margins of the ADC data lanes with zero trims and of dsp_clk on seed 3,
and the long routing of the last arcs on seeds 1 and 3.

## Release 1.0 (history)

Release 1.0 is commit ec91832. Its RTL, constraints and flow scripts are
those of 5f82841, on which run 10 was made. Its figures are given below as
they stood at that release.

| Item | Figure | Target | Source |
|---|---|---|---|
| Stepped tone against window response | 0.0009 dB (Hann-sinc), 0.0023 dB (rect-sinc) worst above -30 dB | 0.05 dB | `runs/model-demos.md`, 9014dc5 |
| Averaged noise, 2^4 to 2^16 frames | std/mean x sqrt(F) 1.002 to 1.054 | 1 +- 0.10 | `runs/model-demos.md`, 9014dc5 |
| Image suppression by calibrated gains | 36.4 to 47.8 dB (100 ps skew, two-step) | >= 30 dB | `runs/model-demos.md`, 9014dc5 |
| Fits within 0.5 dB OSNR and 0.02 roll-off (model) | 500 of 500 | >= 95 % | `runs/fit-eval.md`, d5650be |
| RTL against the models | filter, FFT, correction and power word for word at unit level; fit core equal to the float32 model in every result word of 56 fits; top-level spectra and fit packets against the models | exact | `make ci`, 3e72524 |
| Timing, full device | run 10: every clock met, hold too, on seeds 3 and 4 (4 is the committed seed); seeds 1 and 2 were still routing after 113 and 100 minutes (480 and 161,759 arcs still to route) and were stopped, so they count as misses | every clock on the committed seed and one other, hold too | `runs/pnr-10-full/record.md`, 5f82841 |
| Timing, full device, previous | run 09: every clock met with hold on seeds 1, 3 and 4; seed 2 misses eth_clk at 121.8 MHz | as above | `runs/pnr-09-full/record.md`, b17f45e |
| Hold | 0 violations on every finished seed of runs 08, 09 and 10, with the closing analysis in each log; the check fails on a design built to violate hold (`tests/test_hold_check.py`) | no violation | `runs/pnr-10-full/record.md`, 5f82841 |
| Timing, out of context | every unit met on seeds 1 to 3 but the FFT on seed 2 (164.8 MHz) and the Ethernet unit on seeds 1 and 3 (164.0, 150.8 MHz); the stitcher now meets 133 MHz (149.1 to 155.9) | 167 MHz dsp and eth, 160 adc, 133 sram, 100 fit | `runs/ooc-03/record.md`, b17f45e and 74aab9b |
| Clock crossings | 123 groups, every one through a sanctioned structure; routed on run 10 seeds 3 and 4, 91 within bound and 32 without a routed bound, each with the specification's reason (section 3.3) | every crossing listed, synchronized, bounded | `make ci`, 3e72524; `runs/pnr-10-full/record.md`, 5f82841 |
| Utilization (synthesized) | 47,706 LUTs, 52,979 FFs, 108 EBR, 112 MULT18X18D (per unit in the run 10 record) | estimate 49,200 / 119 / 112 | `runs/pnr-10-full/record.md`, 5f82841 |
| Hand-off tables | clock table with the OSCG range, reset sequence of 17 synchronizers, bank plan and hard-block use table agree with the netlist; the routed hard blocks of run 10 seed 4 agree too | checked | `make ci`, 3e72524; `runs/pnr-10-full/record.md` |
| Interface timing budgets | smallest margins in the table below | margin on every interface | `doc/io_budgets.rst` |
| Boot time | production image 305 ms, golden image through the jump 368 ms (358 and 433 ms at the slowest clock) | within 1 s (assumed, interface section 5.4) | interface section 5.4; run 10 seed 4 images |
| Golden image and combined flash image | golden ctl_clk 108.2 MHz against 71.3, 772 LUT4, 747 FFs, 1 EBR; combined with seed 4 of run 10, compressed at 38.8 MHz, layout matches interface section 5 | every clock met, layout as specified | `runs/pnr-10-full/record.md`, 5f82841 |
| Line coverage | 97.0 % of 5,486 RTL lines from the top-level testbench (95.8 % without the two fit ROMs, which any simulation covers), 97.8 % from all testbenches; 89 lines no input can reach are listed with their reasons and count as uncovered | 90 % of RTL lines from the top-level testbench | `runs/coverage-01/record.md`, 3e72524 |
| Gate-level smoke test | the run 10 netlist passes: 12 packets, both polarizations equal to the model; a copy with one LUT of the X float conversion inverted fails on 1,534 of 1,536 X points; 51 minutes, so a make target outside CI (its helper tests run in CI) | passes, fails on a bad netlist | `runs/gate-01/record.md`, f6f3892 on the run 10 netlist |
| Four-state run (Icarus) | every register unknown at power-up, 835 named control signals and 20 ports known after every domain's reset; three planted unreset registers in dsp, sram and eth and one in ctl are caught | no unknown control output | `make ci`, 3e72524 |
| Full-length rates | both chains at 240 MS/s through one step at 2^16 frames, no frame dropped and no FIFO overflow (559.9 ms); two full sweeps streamed at 25.600 M points/s, every point equal to the model; the SRAM with every client at once, stream at line rate and the fit link at its 50 M words/s; a full-slot fit beside capture and streaming in 48,251,949 fit_clk cycles (643.4 ms, 7.2 % of the planned sweep), equal to the model; on 5f82841 the scripted steps ended 1.15 ms before the fit did, so that run fails its own load rule (it passed on 528186a) | stated rates | `runs/rate-01-chains` to `runs/rate-03-stream`, 5f82841; `runs/rate-04-fit`, 528186a and 5f82841 |
| Planted faults caught | every active row of `tests/mutations.tsv` (13 rows; row 10 equivalent) | every row | `make ci`, 3e72524 |
| Top-level testbench against the models | every case in section 12 of the specification passes in CI; the full-length SPI load of every coefficient and gain passes with `make test-long` (passed on a clean clone of 74aab9b, 36.5 minutes) | all pass | `make ci`, 3e72524 |
| CI | `.ci/run` on a clean clone with an empty HOME: 415 passed, 0 failed, 18 min 6 s (3b43919); 17 min 41 s at 3e72524 | 20 minutes | `.ci/run`, 3b43919 |

The smallest margin of each interface budget (`doc/io_budgets.rst`, every
figure resting on the assumed values of its section) is given below.

| Interface | Smallest margin | Limiting path |
|---|---|---|
| ADC LVDS, each chain | -0.034 ns (0.156 ns with measured trims) | data lane after drift, 20 ps taps, trims zero |
| RGMII transmit | -0.05 ns (+0.10 ns at the PHY) | TsetupT at the FPGA pins |
| RGMII receive | 0.345 ns | setup at the IDDRX1F with the fixed data delay, insertion 1.00 ns, 30 ps taps |
| Host SPI at 5 MHz | 23.1 ns (limit 6.5 MHz) | MISO before the host's rising edge |
| Configuration flash | 2.6 ns | MISO hold |
| 1PPS | 59.0 us | tracking window at 100 ppm with 1 us of jitter |


## Known issues

Each missed target, failing test, part not yet built and weakness found is
listed here with its reason. Rows fixed in release 1.1 are listed after
the table.

| # | Item | Kind | Reason |
|---|---|---|---|
| 1 | dsp_clk margin | weakness | dsp_clk has the least margin of every clock in run 11: 125.3 MHz on seed 3, 129.5 to 140.8 MHz on the others. On seeds 2, 3 and 4 its worst path is the dsp reset net, one flip-flop driving 3,309 loads through fabric routing (7.0 to 7.3 ns of routing, review row S21). A registered copy of the reset per chain and unit, or the reset on a global net, is the next fix. eth_clk, the clock with the least margin in release 1.0, now keeps 11.9 to 24.4 MHz. |
| 2 | Routing time of the last arcs | weakness | Every seed of run 11 finished, but seeds 1 and 3 spent 76 and 50 minutes on their last 1,876 and 13 arcs, and seed 1 ended 9 minutes before the 120-minute limit, so a seed of another placement may still be stopped and count as a miss. Router2's heatmaps of those placements put the remaining overuse on the fit unit's LO table: 1,024 flip-flops, a 32-to-1 read select and the register write data fanned out to every word (review row S19, `runs/pnr-11-full`). A distributed RAM or a read over several cycles is the next fix. |
| 4 | ADC LVDS data lanes | weakness, thin margin | With zero trims the data lanes keep 0.015 ns at 30 ps taps and 0.037 ns at 20 ps, after the sample point of a run cut by the end of the 128-tap scan was placed 22 taps from the edge the scan saw (it was -0.034 ns in release 1.0). A data-valid window 30 ps narrower than assumed, or 8.4 % drift instead of 8 %, uses the margin up, and the data lanes are not checked between retrains. Eyes under 38 taps fail training at 29 ps taps and above when their runs lose a tap at each end (`doc/io_budgets.rst` sections 1.3 and 1.5). The trim registers set from a board measurement leave 0.200 ns; no board is available here. |
| 5 | RGMII transmit | missed budget | -0.05 ns against the 1.2 ns TsetupT at the FPGA pins with assumed pad skews (+0.10 ns against TsetupR at the PHY). Setup and hold are equal, so the clock phase cannot help; the data sheet's I/O skews, or forwarding TXC from eth_clk with the PHY's own delay, are the next steps. |
| 6 | Budgets rest on assumed figures | weakness | Every interface budget uses assumed device, PHY, ADC and flash figures (no data sheet could be read here), and nextpnr does not time I/O, so no constraint enforces them. The RGMII receive delay of 50 taps balances an assumed clock insertion of 1.0 to 1.6 ns. |
| 8 | Hold analysis of fabric-derived clocks | weakness | nextpnr-ecp5 0.11.1 takes a clock derived through fabric logic as the early one (`tests/cases/hold/derived_clock.sv`). The image has no such clock. |
| 9 | Floorplan by regions | partly built | Chain regions do not legalise with either placer (specification section 11); the multipliers and block RAMs are bound by chain instead and the fabric is placed freely. The binding depends on the whole netlist, so any RTL change that moves a hard block makes `make handoff` fail until the printed use table is pasted into section 11. |
| 11 | Units over estimate | over estimate | Synthesized (run 11): capture crossing FIFO 8 EBRs against 4 (2,048 deep because the filter holds it unread for up to 1,023 cycles), FFT 24,623 LUTs against 19,000 (delay lines in distributed RAM so that the image places), Ethernet 4,868 against 3,500 (receive path, ARP and echo replies, counters, the fit packet and its 13-word record), registers and sequencer with the flash bridge 1,757 against 1,500. The totals stay under the estimate. |
| 12 | Capture restart takes about 184 us | weakness | Longer than the shortest step (170.7 us). A faulted step completes on clean frames after the restart, so no data is wrong; the step takes longer. |
| 13 | Runt pulse on a running ADC clock | weakness | A runt that some gearboxes see and others do not could displace a lane without moving the clock count out of range; the frame pattern cannot show it. |
| 14 | Cell behaviour assumed from public designs | unverified | IDDRX2F bit order, ODDRX1F latency, DELAYF and DELAYG direction and step, the MULT18X18D register stages, DP16KD addressing and output register, BB and USRMCLK are modelled in `tb/models/ecp5/` from open designs and the cell parameters nextpnr accepts; no vendor document section or hardware confirms them here. |
| 15 | Golden fallback, flash map and boot time | unverified | The fallback rests on the Lattice multi-boot document's introduction and the ecpmulti source (interface section 5.5 lists what is not confirmed). The boot times use an assumed 2.4 MHz default clock with +-15 %. No device was configured. |
| 16 | Fit accuracy and time | weakness | 500 of 500 on ideal raised-cosine channels with a flat noise floor and a flat imbalance; filtering, neighbouring channels, LO leakage, a shaped floor and an imbalance that varies across the channel are not modelled. Subnormal operands and results are flushed to zero. A fit takes 643.5 ms beside capture and streaming (48,259,374 fit_clk cycles, `runs/rate-05-release-1.1`), longer than the fastest sweeps, so sweeps completing during a fit are counted in `FITS_SKIPPED`. |
| 17 | Meetings simulated at unit level | weakness | Every meeting of interface section 6 now has a test. Where the top-level testbench cannot place two events in one cycle (a request in the cycle of a completion, lane trims during a restart, `LOCK_CLEAR` against a lock loss, a dsp reset during a fit, word 12 read in the cycle of a result update), the test drives the unit that decides the outcome at every cycle offset around the other event (`tests/test_unit_meetings.py`), so the path from the pins to that unit is covered by other cases only. |
| 18 | Registers without reset | weakness | Thirteen registers that the four-state check names as control signals (bridge response bits, two sequencer decodes, a receiver frame attribute, two stitcher slot stages) have no reset; each is used only with a reset qualifier, so the check notes an unknown value of them without failing. |
| 19 | Gate-level smoke test scope | weakness | It drives and watches the pins only, so time stamps, frame tags, fit packets and the flash bridge are not checked, and a fault that only shifts capture alignment would pass. It runs for about 50 minutes, so it is a make target outside CI. |
| 20 | Coverage gaps | weakness | At the top level 78 reachable RTL lines are missed (the golden top, which the production testbench does not instantiate, training failures, lost register responses around a domain reset, fit arithmetic corners such as overflow, NaN and division by zero, a few saturation arms), and 89 lines no input can reach are listed in `tests/coverage_unreachable.tsv`; both count as uncovered (`runs/coverage-02`). |
| 21 | Rate runs | weakness | The chain and fit runs replace the LVDS input cells by a word-level stand-in to finish in hours. The writer is loaded at 12.4 M words/s at most, because a settle count of at least 4 never allows the 22.5 M words/s case of specification section 5.6 (at most 18.0 M words/s, derived there). The fit link takes at most 50 M words/s (review row S16). The fit run's load rule, failed on the release 1.0 RTL, passes on release 1.1 (`runs/rate-05-release-1.1`). |
| 22 | Synthesis without ABC's &mfs | weakness | ABC's `&mfs` step aborted on the full image (assertion `Lit >= 0`), and abc9 used the mapping written before it. The step is left out of the script, and a crashed ABC run fails synthesis. |
| 23 | Test run time | weakness | CI takes 14.5 to 16.7 minutes, set by the top-level flash update file (857 to 984 s) that starts first; the top-level cases stop on a CPU-time limit, so a loaded machine no longer fails them and a hung one still does (`tests/test_top_limits.py`). A mutated unit test is stopped at 2.5 times its unmutated time from the same run (verification section 1.3). |
| 24 | Fit core operand selects | weakness | Router2's heatmaps of the release 1.0 placements put the second area of lasting overuse on the fit core's operand selects (X26 to X37, Y17 to Y36, `runs/router-01`). They were not changed in release 1.1; router2 put run 11's overuse on the LO table instead, and the fit unit's worst paths (9.5 to 10.1 ns against 13.3 ns) run through these selects and the reader. |
| 25 | Router2 not used | weakness | Router2 finished every seed of the release 1.0 placements in 10 to 11 minutes of routing but missed dsp_clk, eth_clk, fit_clk and on one seed sram_clk, and with `--tmg-ripup` it did not finish in 23 minutes (`runs/router-01`). The flow keeps router1, whose convergence depends on the placement. On run 11's placements it finished seed 3 in 7 minutes but missed dsp_clk (106.1 MHz) and eth_clk (108.4 MHz), and did not converge on seeds 1 and 2 within an hour. |

Fixed in release 1.1: row 1 of release 1.0 (eth_clk's margin: the
packetizer's word selects are gone, 136.9 to 149.4 MHz in run 11), row 2
(seeds that did not finish routing: all four seeds of run 11 finished and
met), row 3 (the out-of-context misses: every unit meets on every seed,
`runs/ooc-04`), row 7 (the MDIO pad is a bidirectional buffer with its
output off, and the pin check fails on an output pad, review row S17) and
row 10 (the power imbalance is built, fit result word 12). Rows 1 and 2
above now hold the weaknesses that run 11 shows in their place.

