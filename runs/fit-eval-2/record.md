<!-- ==========================================================================
     record.md  Fit accuracy with the power imbalance, fit unit growth
     ========================================================================== -->

# Channel Fit Evaluation 2, Power Imbalance

## 1  Change

The fit reports the power imbalance of the channel in result word 12, in dB
of X over Y. It is computed after the closing OSNR from the closing plateau
levels of X and Y, each with its own noise line removed. The operations are
one float32 division `level_x / level_y`, the log2 table lookup with
interpolation that the OSNR uses, and one multiplication by 3.0103. An
invalid result carries 0x7FC00000 in word 12, as in words 4 to 10.

The program gains 11 instructions at its end and no operator, constant or
table. It now takes 905 of the 1,024 program ROM words.

The true imbalance of a synthetic channel is that of `model/channel.py`,
where the signal powers satisfy `power_x / power_y = 10^(imbalance / 10)`
and the imbalance is drawn uniformly between -0.5 and +0.5 dB. Each
polarization carries half of the ASE density, which its own noise line
removes.

## 2  Runs

Both runs used the model of commit 5c04362 in float32.

```
python3 scripts/fit_eval.py --seed 500500
python3 scripts/fit_eval.py --seed 500500 --corners
```

The first run is the evaluation set of `runs/fit-eval.md` (500 channels
drawn with seed 500500). The second fits the 64 corners of the supported
range, which are every combination of both ends of symbol rate, roll-off,
carrier offset, OSNR, signal power and imbalance (-0.5 and +0.5 dB), one
draw each. A run passes when at least 95 % of its channels are within
0.5 dB of the true OSNR and 0.02 of the true roll-off, and at least 95 %
are within 0.1 dB of the true imbalance.

## 3  Results

Every fit of both runs was valid, and both runs passed with no misses. The
absolute errors are given in the following table.

| Error           | Drawn, p95 | Drawn, worst | Corners, p95 | Corners, worst | Limit  |
|-----------------|-----------:|-------------:|-------------:|---------------:|-------:|
| OSNR (dB)       | 0.0028     | 0.0054       | 0.0029       | 0.0062         | 0.5    |
| Roll-off        | 0.0011     | 0.0023       | 0.0026       | 0.0034         | 0.02   |
| Imbalance (dB)  | 0.0047     | 0.0078       | 0.0062       | 0.0079         | 0.1    |
| Within limits   | 500 of 500 |              | 64 of 64     |                | 95 %   |

The OSNR and roll-off figures of the drawn set are those of
`runs/fit-eval.md`, because the new operations come after every other
result. The evaluation run printed the following lines.

```
channels 500  valid 500  within limits 500  pass rate 1.0000
imbalance within 0.1 dB 500  pass rate 1.0000
error                   mean       rms   p95 abs   max abs
osnr dB               0.0002    0.0015    0.0028    0.0054
roll_off             -0.0003    0.0005    0.0011    0.0023
imbalance dB         -0.0003    0.0024    0.0047    0.0078
no misses
OSNR and roll-off: 500 passed, 0 failed
imbalance: 500 passed, 0 failed
RESULT PASS
```

The imbalance count was seen to fail on a bad input. With the true
imbalance of every channel given with X and Y swapped, 6 of 40 channels
(seed 4040) were within 0.1 dB.

## 4  Fit Unit

The synthesized figures are the fit unit row of `scripts/unit_usage.py` on
the netlist of `make synth`. The release netlist (ec91832), synthesized
again with the same tools, gave the release figures exactly. The fit time by
issue delays is that of `model/fit_machine.py` on a 1,024-step sweep of 32
points, and the testbench time is that of `test_fit_rate` in
`tests/test_unit_fit.py`, whose SRAM accepts every request and answers
after 16 cycles. Its release figure is that of `runs/fit-rate`. The figures
before and after the change are given in the following table.

| Item                               | Release 1.0 | With word 12 | Limit      |
|------------------------------------|------------:|-------------:|-----------:|
| LUTs                               | 5,430       | 5,520        | 5,973      |
| FFs                                | 3,951       | 4,054        | 4,346      |
| EBR                                | 4           | 4            | 4          |
| MULT18X18D                         | 4           | 4            | 4          |
| Fit time by issue delays (cycles)  | 47,222,602  | 47,222,674   | 51,944,862 |
| Fit time in tb_fit (cycles)        | 47,222,906  | 47,222,978   |            |

The 72 added cycles are the division, which holds issue for 32 cycles, and
the dependent chain of the lookup. The two full-length corners of
`test_full_length_corners`, with a slower and irregular SRAM port, took
47,223,049 and 47,223,022 cycles. In `tests/test_unit_fit.py` the RTL gave
every result word of the model, word 12 included, on all 55 fits (37 valid,
18 invalid).

## 5  Not Checked

The Ethernet unit of this netlist still took words 0 to 11, so word 12
reached only the `FIT_RESULT` register read, and the figures above cover
the fit unit alone. The evaluation ran on the model. The RTL was compared
with the model on the 55 unit-level fits only.

When the ratio of the two levels is not a positive normal number, the
model raises an error from its log2 lookup, and the program of
`model/fit_machine.py` returns the lookup of the flushed or infinite word
(-382.3 or +385.3 dB) with a valid result. Plateau levels built from chain
points cannot reach that range in practice, and neither the RTL nor a test
was run on it.

The channels are ideal raised cosines with equal ASE in X and Y on a flat
floor. Polarization-dependent filtering and imbalances beyond 0.5 dB were
not modelled.
