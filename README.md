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

Figures name the run record in `runs/` and the commit they came from. The
state of every test is listed once, in section 12 of
`doc/specification.rst`, which `tests/test_states.py` checks against the
test files.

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

## Release 1.0

Release 1.0 is the commit that adds this section. Its RTL, constraints and
flow scripts are those of 5f82841, on which run 10 was made; the commits
after it add make targets, tests, documents and run records. CI passed on
clean clones of 3e72524 and 3b43919, and the commits after 3b43919 change
this file only. The release checks and their results are
the rows of the status table above, each naming its run and commit. Not
met in this release, and listed below with their reasons: the interface
budgets of the ADC data lanes and the RGMII transmitter, eth_clk on seed 2
of run 09, the out-of-context FFT and Ethernet figures, seeds 1 and 2 of
run 10, which did not finish routing, the fit rate run's load rule on the
release RTL, and the power imbalance, which follows this release.

## Known issues

Each missed target, failing test, part not yet built and weakness found is
listed here with its reason.

| # | Item | Kind | Reason |
|---|---|---|---|
| 1 | eth_clk margin | weakness, missed on one seed of run 09 | eth_clk has the least margin of every clock: 125.6 and 126.1 MHz on seeds 4 and 3 of run 10, 121.8 MHz on seed 2 of run 09. The limit is the packetizer's choice of the next status or fit word (`record_word`, a 16-to-1 fit word select beside an 8-to-1 status select) with 6.6 of 7.9 ns in routing, or the register read mux of the Ethernet unit. Loading the record words into a shift register at the start of a status or fit packet would remove the select. |
| 2 | Seeds that do not finish routing | not reported | Seeds 1 and 2 of run 10 were still routing after 113 and 100 minutes (480 and 161,759 arcs still to route, the column of router1's progress table that earlier records called overused wires) and were stopped, as were seeds 2 and 3 of run 08; every seed of run 09 finished in 33 to 44 minutes. The router's convergence depends on the seed and on the hard-block binding, so only two of the four seeds of the release run are reported with figures. |
| 3 | Out-of-context misses | missed target | The FFT misses 167 MHz on seed 2 (164.8 MHz, the last -j turn's saturation compare placed 32 rows away) and the Ethernet unit on seeds 1 and 3 (164.0 and 150.8 MHz, the packetizer's stream control, mostly routing) (`runs/ooc-03`). Every other unit meets its target on every seed. |
| 4 | ADC LVDS data lanes | missed budget | -0.034 ns at 20 ps taps with zero trims, because the 128-tap scan cannot always see a whole eye and the data lanes are not checked between retrains. Training now ends a run at a word change, needs a 36-tap eye and prefers a whole eye (review row S14). The trim registers set from a board measurement close it (0.156 ns); no board is available here. |
| 5 | RGMII transmit | missed budget | -0.05 ns against the 1.2 ns TsetupT at the FPGA pins with assumed pad skews (+0.10 ns against TsetupR at the PHY). Setup and hold are equal, so the clock phase cannot help; the data sheet's I/O skews, or forwarding TXC from eth_clk with the PHY's own delay, are the next steps. |
| 6 | Budgets rest on assumed figures | weakness | Every interface budget uses assumed device, PHY, ADC and flash figures (no data sheet could be read here), and nextpnr does not time I/O, so no constraint enforces them. The RGMII receive delay of 50 taps balances an assumed clock insertion of 1.0 to 1.6 ns. |
| 7 | MDIO pad driven | weakness | The pad of `phy_mdio` is configured as an output driving a constant, because synthesis turns its `'z` driver inside the Ethernet unit into an undefined constant (review row S17). No MDIO master exists and `phy_mdc` is held low, so nothing contends; the fix is an explicit bidirectional buffer with its output disabled. |
| 8 | Hold analysis of fabric-derived clocks | weakness | nextpnr-ecp5 0.11.1 takes a clock derived through fabric logic as the early one (`tests/cases/hold/derived_clock.sv`). The image has no such clock. |
| 9 | Floorplan by regions | partly built | Chain regions do not legalise with either placer (specification section 11); the multipliers and block RAMs are bound by chain instead and the fabric is placed freely. The binding depends on the whole netlist, so any RTL change that moves a hard block makes `make handoff` fail until the printed use table is pasted into section 11. |
| 10 | Power imbalance between polarizations | not built | Follows the first release. |
| 11 | Units over estimate | over estimate | Synthesized (run 10): capture crossing FIFO 8 EBRs against 4 (2,048 deep because the filter holds it unread for up to 1,023 cycles), FFT 24,620 LUTs against 19,000 (delay lines in distributed RAM so that the image places), Ethernet 4,737 against 3,500 (receive path, ARP and echo replies, counters, fit packet), registers with the flash bridge 1,642 against 1,500. The totals stay under the estimate. |
| 12 | Capture restart takes about 184 us | weakness | Longer than the shortest step (170.7 us). A faulted step completes on clean frames after the restart, so no data is wrong; the step takes longer. |
| 13 | Runt pulse on a running ADC clock | weakness | A runt that some gearboxes see and others do not could displace a lane without moving the clock count out of range; the frame pattern cannot show it. |
| 14 | Cell behaviour assumed from public designs | unverified | IDDRX2F bit order, ODDRX1F latency, DELAYF and DELAYG direction and step, the MULT18X18D register stages, DP16KD addressing and output register, and USRMCLK are modelled in `tb/models/ecp5/` from open designs and the cell parameters nextpnr accepts; no vendor document section or hardware confirms them here. |
| 15 | Golden fallback, flash map and boot time | unverified | The fallback rests on the Lattice multi-boot document's introduction and the ecpmulti source (interface section 5.5 lists what is not confirmed). The boot times use an assumed 2.4 MHz default clock with +-15 %. No device was configured. |
| 16 | Fit accuracy and time | weakness | 500 of 500 on ideal raised-cosine channels with a flat noise floor; filtering, neighbouring channels, LO leakage and a shaped floor are not modelled. Subnormal operands and results are flushed to zero. A fit takes 643 ms beside capture and streaming (48,251,949 fit_clk cycles, `runs/rate-04-fit`), longer than the fastest sweeps, so sweeps completing during a fit are counted in `FITS_SKIPPED`. |
| 17 | Meetings without a test | weakness | Interface section 6 marks each meeting whose outcome was read from the RTL and not simulated, for example `STREAM_REQ` or `FIT_REQ` in the cycle of a completion that starts a stream or fit, lane trims written during a step, `LOCK_CLEAR` against a lock loss, and a dsp reset during a fit. |
| 18 | Registers without reset | weakness | Thirteen registers that the four-state check names as control signals (bridge response bits, two sequencer decodes, a receiver frame attribute, two stitcher slot stages) have no reset; each is used only with a reset qualifier, so the check notes an unknown value of them without failing. |
| 19 | Gate-level smoke test scope | weakness | It drives and watches the pins only, so time stamps, frame tags and the flash bridge are not checked, and a fault that only shifts capture alignment would pass. It runs for about 45 minutes, so it is a make target outside CI. |
| 20 | Coverage gaps | weakness | At the top level 77 reachable RTL lines are missed (lost register responses during a domain reset, training failures, fit arithmetic corners such as overflow, NaN and division by zero, two saturation arms), and 89 lines no input can reach are listed in `tests/coverage_unreachable.tsv`; both count as uncovered (`runs/coverage-01`). |
| 21 | Rate runs | weakness, one run failed | The fit run on the release RTL fails its rule that capture and streaming run for the whole fit: its 2,600 scripted steps ended 1.15 ms before the 643.4 ms fit, which took 0.3 % longer than on 528186a, where the same run passed; it was not repeated with a longer load. The chain and fit runs replace the LVDS input cells by a word-level stand-in to finish in hours; the writer was loaded at 12.4 M words/s, because a settle count of at least 4 never allows the 22.5 M words/s case of specification section 5.6. The fit link takes at most 50 M words/s (review row S16). |
| 22 | Synthesis without ABC's &mfs | weakness | ABC's `&mfs` step aborted on the full image (assertion `Lit >= 0`), and abc9 used the mapping written before it. The step is now left out of the script, and a crashed ABC run fails synthesis. |
| 23 | Test run time | weakness | The top-level flash update case takes about 10 minutes; top-level cases stop on a CPU-time limit, so a loaded machine no longer fails them and a hung one still does (`tests/test_top_limits.py`). A mutated unit test is stopped at 2.5 times its unmutated time from the same run (verification section 1.3). |
