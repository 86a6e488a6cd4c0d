<!-- ==========================================================================
     record.md  Line coverage of the RTL of release 1.1
     ========================================================================== -->

# Coverage Run 02

## Setup

`make coverage COVER_JOBS=2` from a clean clone of 4877944, whose RTL is
that of 5b57a49 (release 1.1), into `/var/cache/gorgan-ocm/cov-4877944`,
beside the other release runs. Every test file that builds a Verilator
model ran with line coverage: 41 simulations of the top-level testbench
and 135 of the unit testbenches, 192 tests passed and none failed. As in
run 01, the Icarus runs, `tests/test_top_x.py` and
`tests/test_unit_regpath_x.py` are not measured, and
`tests/test_top_limits.py` is left out because it kills its own
simulators. The run took 75 minutes.

## Figures

The per-unit figures are given in the following table.

| Unit | Lines | Top level | Top level % | All testbenches | All % |
|---|---:|---:|---:|---:|---:|
| capture | 331 | 317 | 95.8 % | 325 | 98.2 % |
| ctl | 505 | 478 | 94.7 % | 494 | 97.8 % |
| eth | 769 | 761 | 99.0 % | 761 | 99.0 % |
| fft | 510 | 461 | 90.4 % | 461 | 90.4 % |
| fit | 2065 | 2035 | 98.5 % | 2042 | 98.9 % |
| golden | 16 | 0 | 0.0 % | 15 | 93.8 % |
| imgcorr | 164 | 158 | 96.3 % | 158 | 96.3 % |
| lib | 86 | 80 | 93.0 % | 80 | 93.0 % |
| pfb | 144 | 142 | 98.6 % | 143 | 99.3 % |
| power | 262 | 260 | 99.2 % | 260 | 99.2 % |
| seq | 205 | 200 | 97.6 % | 200 | 97.6 % |
| stitch | 454 | 452 | 99.6 % | 452 | 99.6 % |
| top | 19 | 19 | 100.0 % | 19 | 100.0 % |
| all | 5530 | 5363 | 97.0 % | 5410 | 97.8 % |

The top-level testbench reaches 5,363 of 5,530 lines (97.0 %, target
90 %), and all testbenches together 5,410 (97.8 %). Without the 1,540
lines of the two fit ROMs, which any simulation covers, the top-level
figure is 95.8 %. Of the 167 lines the top level misses, 89 are listed in
`tests/coverage_unreachable.tsv` with their reasons, as in run 01, and
still count as uncovered. The other 78 are reachable: the 16 lines of the
golden top level, which the production testbench does not instantiate
(its own test reaches 15), training failures in the capture (11), lost
register responses and time-outs of the bridges around a domain reset
(16), fit arithmetic corners of the execute, divide, multiply and add
stages and the reader (19), five sequencer lines, three packetizer lines
and a few single saturation and overflow arms. They are listed in
`build/coverage/uncovered.txt` of the run.

Against run 01 the RTL has 44 lines more (the imbalance in the fit unit,
the packetizer's turning record and shifted status record, the two-stage
Ethernet register read, the capture's cut-run rule and the FFT's
registered flags); the top-level share is unchanged at 97.0 %.
