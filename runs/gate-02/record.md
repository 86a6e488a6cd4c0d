<!-- ==========================================================================
     record.md  Gate-level smoke test of the release 1.1 netlist
     ========================================================================== -->

# Gate-Level Run 02

## Setup

`make gate` from a clean clone of 4877944, whose RTL is that of 5b57a49
(release 1.1), into `/var/cache/gorgan-ocm/gate-4877944`. Synthesis ran
again in that clone and wrote a JSON netlist byte for byte equal to the
one run 11 placed and routed (equal MD5 sums). The case is that
of run 01: the netlist written as Verilog from the flow's JSON, built by
Verilator 5.046 with yosys's ECP5 cells and the project's models, a
register write and read-back, window coefficients 3,840 to 4,095 and the
gains of bins 1 to 48 loaded over SPI into both chains, one step of 1,536
points on both chains, and 12 spectrum packets checked against the
bit-exact model at one rotation of the ADC file. The MDIO pad of release
1.1 is a TRELLIS_IO with a bidirectional buffer, which the netlist now
keeps, so `tb/gate/TRELLIS_IO.sv` models the 37 pads left in it.

## Figures

The log of the run gave the following lines (the progress notes and the
per-point lines of the mutated copy are left out).

```
gate_smoke: 12 packets, 383 SPI frames, 10145 us simulated in 1388 s (7.31 us a second), build 715 s
gate_smoke: yosys models: CCU2C 7442, LUT4 27554, TRELLIS_DPR16X4 1410, TRELLIS_FF 53563, \$_TBUF_ 1
gate_smoke: project models: CLKDIVF 2, DELAYF 18, DELAYG 5, DP16KD 108, ECLKSYNCB 2, EHXPLLL 2, IDDRX1F 41, IDDRX2F 18, MULT18X18D 112, ODDRX1F 72, OSCG 1, USRMCLK 1
gate_smoke: tb/gate models: TRELLIS_IO 37
gate_smoke: pol 0: packet equals the model at rotation 1564
gate_smoke: pol 1: packet equals the model at rotation 1564
gate_mutated: LUT4 driving \g_chain[0].u_power.float_convert.normal_5 [40]: INIT 16'h03cf changed to 16'hfc30
gate_mutated: pol 0: packet equals the model at rotations none
gate_mutated: pol 1: packet equals the model at rotation 1564
gate_mutated: pol 0: no rotation of the ADC file gives the packet words; at rotation 1564, 1534 of 1536 points differ
2 passed, 2 deselected in 2789.58s (0:46:29)
```

The release 1.1 netlist passes, and the copy with one LUT of the X
chain's float conversion inverted fails on 1,534 of 1,536 X points while
Y still matches, as the test requires. The run took 46.5 minutes beside
the other release runs.

## Unchecked

As in run 01, the pins show no epoch anchors, frame tags, step latching or
domain resets other than the PHY reset, and the flash model is left out,
so time stamps, frame tagging, fit packets and the flash bridge are not
checked at gate level.
