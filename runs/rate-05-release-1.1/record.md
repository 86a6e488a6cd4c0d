<!-- ==========================================================================
     record.md  The four full-length rate runs on the release 1.1 RTL
     ========================================================================== -->

# Rate Run 05, Release 1.1

## Setup

`make rates` from a clean clone of 4877944, whose RTL is that of 5b57a49
(release 1.1), into `/var/cache/gorgan-ocm/rates-4877944`, the four runs
side by side on one core each beside the other release runs. The runs are
those of rate runs 01 to 04 (`scripts/rate_runs.py`): the chains through
one step at 2^16 frames, the SRAM with every client at once, two full
sweeps streamed at line rate, and a full-slot fit beside capture and
streaming. The chain and fit runs use the word-level stand-in for the
capture I/O cells as before. The fit run now scripts its load from the
program's fit time (`issue_cycles` 46,484,882 for this sweep): 2,688
one-step sweeps at 2^4 frames during the fit, where run 04 had 2,600.

## Results

`scripts/rate_report.py` passed every run:

```
rate_report: build/rates/chains: PASS
rate_report: build/rates/sram: PASS
rate_report: build/rates/stream: PASS
rate_report: build/rates/fit: PASS
```

The main figures are given in the following table, the earlier runs on
5f82841 (release 1.0) beside them.

| Run | Figure | Release 1.1 | Release 1.0 |
|---|---|---|---|
| chains | step of 65,536 frames, X and Y | 559.193 and 559.365 ms (559.275 stated), no frame dropped, FIFO peak 4 of 2,048 | no frame dropped, no overflow |
| chains | run time | 6,300 s for 559.9 ms | |
| sram | fit reads with writer and stream idle | 50.00 M words/s over 4,143 us | 50.0 M words/s |
| sram | busiest 100 us | writer 30.7, stream 28.2, fit 24.3 M words/s | |
| sram | sweeps dropped | 0 | 0 |
| stream | two sweeps of 64,512 points | 252 packets each at 25.600 M points/s, 84 dumps against the model | 25.600 M points/s, every point equal to the model |
| fit | fit time beside capture and streaming | 48,259,374 fit_clk cycles, 643.5 ms | 48,251,949, 643.4 ms |
| fit | result | valid, all 13 words equal to the float32 model | 12 words equal |
| fit | steps dumped during the fit | 2,604, the last 0.24 ms before the fit ended | 2,600, the last 1.15 ms before: FAIL |
| fit | points streamed during the fit | 7,999,488, 12.43 M points/s average | 7,987,200 |
| fit | capture FIFOs | peak 4 of 2,048, no write refused | no overflow |
| fit | `FITS_SKIPPED` | 0 | 0 |
| fit | run time | 7,613 s for 672.4 ms (89.4 us/s) | 7,545 s |

The fit run meets its rule that the chains dump a step within 1 ms of the
fit's end, which it failed on the release 1.0 RTL (known issue 21 of that
release). The fit took 7,425 cycles more than on 5f82841: 72 are the
imbalance's instructions, and the rest is the waiting of its reads behind
the dumps and the stream, which depends on how the two fall together.
The writer is loaded at 9.5 M words/s on average in the SRAM run and at
the stream's 12.4 M words/s in the fit run, because a settle count of at
least 4 never allows the 22.5 M words/s case of specification section
5.6; the section gives the arithmetic (at most 18.0 M words/s).

## Unchecked

As before, the fitted sweep was loaded through the SRAM model's
backdoor, the sweeps streamed during the fit were checked for count and
rate only, and the capture I/O cells were replaced by the word-level
stand-in in the chain and fit runs.
