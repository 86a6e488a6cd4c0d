# ============================================================================
# Makefile  Lint, tests, synthesis and place and route
# ============================================================================

SHELL        := /bin/bash
.SHELLFLAGS  := -eu -o pipefail -c
export TMPDIR := /tmp
export TERM   := xterm

PYTHON       ?= python3
BUILD        ?= build
TOP          := ocm_top
DEVICE       := --85k --package CABGA756 --speed 8
LPF          := constraints/ocm.lpf
# Committed seed, 4 from run 07 on, where seeds 3 and 4 meet every clock
# and seed 1 misses dsp_clk by 1.1 MHz (runs/pnr-07-full)
SEED         ?= 4
SEEDS        ?= 1 2 3 4

# Multipliers and block RAMs are bound to their sites by chain before
# placement (doc/specification.rst section 11); an empty FLOORPLAN leaves
# them to the placer
FLOORPLAN    ?= flow/place_hard.py

RTL          := $(sort $(wildcard rtl/lib/*.sv)) $(sort $(filter-out rtl/lib/%,$(wildcard rtl/*/*.sv)))
SIM_MODELS   := $(sort $(wildcard tb/models/ecp5/*.sv))
ECP5_CELLS   := $(shell yosys-config --datdir)/ecp5/cells_bb.v
STAGE        := $(PYTHON) scripts/stage.py --stamps $(BUILD)/stamps
# An ABC run that crashes fails synthesis instead of leaving a warning
YOSYS_FAIL   := ABC: execution of command

.PHONY: ci lint test test-long coverage gate implement synth pins pack cdc cdc-routed handoff handoff-routed fit-growth pnr seeds full ooc ooc-runs results rates clean

# CI: everything but place and route; the tests run beside synthesis, and
# the test total is printed last
ci:
	$(MAKE) lint
	$(MAKE) -j2 --output-sync=target test implement
	@grep '^tests:' $(BUILD)/test.log | tail -n 1

implement: pins pack cdc handoff fit-growth

# ----------------------------------------------------------------------------
# Lint
# ----------------------------------------------------------------------------

# Outputs left open on purpose are written as empty pins, so that warning
# is off; the behavioural cell models are read with the RTL.
lint:
	mkdir -p $(BUILD)
	verilator --lint-only -Wall -Wno-MULTITOP -Wno-PINCONNECTEMPTY --timing --top-module $(TOP) $(SIM_MODELS) $(RTL)
	iverilog -g2012 -o $(BUILD)/lint.vvp -s $(TOP) $(SIM_MODELS) $(RTL)

# ----------------------------------------------------------------------------
# Tests
# ----------------------------------------------------------------------------

TESTS        := $(sort $(wildcard tests/test_*.py))
TEST_JOBS    ?= 10

test:
	mkdir -p $(BUILD)
	$(PYTHON) scripts/run_tests.py --jobs $(TEST_JOBS) --reports $(BUILD)/test-reports $(TESTS) \
	  2>&1 | tee $(BUILD)/test.log

# The top-level case that loads a whole window and gain set over SPI runs
# for hours, so the default selection leaves out its marker
test-long:
	mkdir -p $(BUILD)
	$(PYTHON) -m pytest -q -p no:cacheprovider -m long tests/test_top.py

# Line coverage of the RTL, outside CI. Every test file that builds a
# Verilator model runs with coverage models in $(COVER)/tests, and the
# builds and simulations of all files share COVER_JOBS slots. Files that
# build with Icarus alone are listed as not measured.
COVER        ?= $(BUILD)/coverage
COVER_JOBS   ?= 3
# tests/test_top_limits.py kills its own simulators to test the time
# limits, so it has no coverage to give and is left out
COVER_TESTS  := $(filter-out tests/test_top_limits.py,$(shell grep -l 'build_verilator\|^import top_support' $(TESTS)))
COVER_ICARUS := $(filter-out $(COVER_TESTS),$(shell grep -l 'build_icarus' $(TESTS)))

coverage:
	rm -rf $(COVER)/data $(COVER)/merged $(COVER)/reports $(COVER)/runs.txt $(COVER)/summary.md $(COVER)/uncovered.txt
	mkdir -p $(COVER)
	status=0; \
	OCM_COVERAGE=$(COVER) OCM_SIM_SLOTS=$(COVER_JOBS) $(PYTHON) scripts/run_tests.py --jobs $(COVER_JOBS) \
	  --timeout 14400 --reports $(COVER)/reports $(COVER_TESTS) 2>&1 | tee $(COVER)/test.log || status=1; \
	$(PYTHON) scripts/coverage_report.py --data $(COVER) --top-build top \
	  --unreachable tests/coverage_unreachable.tsv --out $(COVER)/summary.md \
	  --not-measured $(notdir $(COVER_ICARUS)) || status=1; \
	exit $$status

# The synthesized netlist, written as Verilog from the flow's JSON, runs
# one top-level case from the pins with the yosys and project cell models,
# and a copy with one LUT inverted must fail against the model; the
# netlist build and the 10 ms PHY reset make it too slow for CI
gate: synth
	mkdir -p $(BUILD)
	yosys -q -p "read_json $(BUILD)/synth/$(TOP).json; write_verilog -noattr $(BUILD)/synth/$(TOP).v"
	OCM_NETLIST=$(BUILD)/synth/$(TOP).v $(PYTHON) -m pytest -q -s -p no:cacheprovider -m long tests/test_gate.py \
	  2>&1 | tee $(BUILD)/gate.log

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synth: $(BUILD)/synth/$(TOP).json

$(BUILD)/synth/$(TOP).json: FORCE
	mkdir -p $(BUILD)/synth
	$(STAGE) synth --inputs $(RTL) flow/synth.tcl --outputs $@ -- \
	  OCM_TOP=$(TOP) OCM_OUT=$(BUILD)/synth OCM_SOURCES=\"$(ECP5_CELLS) $(RTL)\" \
	  yosys -q -e \"$(YOSYS_FAIL)\" -l $(BUILD)/synth/yosys.log -c flow/synth.tcl

pins: synth
	$(PYTHON) scripts/check_pins.py --lpf $(LPF) --netlist $(BUILD)/synth/$(TOP).json --top $(TOP)

# Every clock crossing must pass a sanctioned synchronizer or FIFO; after a
# full-size run, cdc-routed also bounds each crossing's routed delay
cdc: synth
	$(PYTHON) scripts/check_cdc.py --netlist $(BUILD)/synth/$(TOP).json --lpf $(LPF) --out $(BUILD)/cdc

cdc-routed:
	$(PYTHON) scripts/check_cdc.py --netlist $(BUILD)/synth/$(TOP).json --lpf $(LPF) \
	  --pnr $(BUILD)/pnr/seed$(SEED) --out $(BUILD)/cdc

# The clock, reset, bank and floorplan tables of the specification against
# the netlist, the pinout and the hard-block binding; after a full-size run,
# handoff-routed also checks the routed hard blocks of seed SEED
handoff: synth
	$(PYTHON) scripts/check_handoff.py --netlist $(BUILD)/synth/$(TOP).json --lpf $(LPF) --out $(BUILD)/handoff

handoff-routed:
	$(PYTHON) scripts/check_handoff.py --netlist $(BUILD)/synth/$(TOP).json --lpf $(LPF) \
	  --pnr $(BUILD)/pnr/seed$(SEED) --out $(BUILD)/handoff

# The fit unit's share of the netlist and the program's fit time against
# the growth bars of release 1.1
fit-growth: synth
	$(PYTHON) scripts/check_fit_growth.py --netlist $(BUILD)/synth/$(TOP).json

pack: synth
	mkdir -p $(BUILD)/pack
	nextpnr-ecp5 $(DEVICE) --lpf $(LPF) --json $(BUILD)/synth/$(TOP).json --pack-only \
	  --log $(BUILD)/pack/nextpnr.log --report $(BUILD)/pack/report.json

# ----------------------------------------------------------------------------
# Full-size place and route, outside CI
# ----------------------------------------------------------------------------

# A run that misses timing still leaves its report, routed netlist and
# summary; the target then fails with nextpnr's status. A seed still running
# at PNR_LIMIT minutes is stopped and reported with the router's progress.
PNR_LIMIT    ?= 120

pnr: synth
	mkdir -p $(BUILD)/pnr/seed$(SEED)
	status=0; $(STAGE) pnr-seed$(SEED) --inputs $(BUILD)/synth/$(TOP).json $(LPF) $(FLOORPLAN) \
	  --outputs $(BUILD)/pnr/seed$(SEED)/report.json -- \
	  /usr/bin/time -v -o $(BUILD)/pnr/seed$(SEED)/time.txt \
	  timeout $(PNR_LIMIT)m \
	  nextpnr-ecp5 $(DEVICE) --lpf $(LPF) --json $(BUILD)/synth/$(TOP).json \
	  --placer static --seed $(SEED) $(if $(FLOORPLAN),--pre-place $(FLOORPLAN)) \
	  --report $(BUILD)/pnr/seed$(SEED)/report.json --detailed-timing-report \
	  --write $(BUILD)/pnr/seed$(SEED)/routed.json \
	  --textcfg $(BUILD)/pnr/seed$(SEED)/$(TOP).config \
	  --log $(BUILD)/pnr/seed$(SEED)/nextpnr.log || status=$$?; \
	$(PYTHON) scripts/pnr_report.py $(BUILD)/pnr/seed$(SEED) --exit-status $$status \
	  --limit-minutes $(PNR_LIMIT) || status=$${status/#0/1}; \
	exit $$status

seeds: synth
	$(MAKE) -j4 -k $(addprefix seed-,$(SEEDS))

seed-%:
	$(MAKE) pnr SEED=$*

# Every seed in one table; the target fails unless the committed seed and
# one other meet every clock with hold
full: synth
	status=0; $(MAKE) seeds || status=1; \
	$(PYTHON) scripts/pnr_seeds.py --root $(BUILD)/pnr --seeds $(SEEDS) --committed $(SEED) \
	  --out $(BUILD)/pnr/seeds.md || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Out-of-context timing per unit, outside CI
# ----------------------------------------------------------------------------

# Each unit is synthesized alone and placed and routed without pads on
# OOC_SEEDS, three runs at a time, every clock at its own target with a
# third of margin over the image (dsp_clk and eth_clk 167 MHz, adc_clk 160,
# sram_clk 133, fit_clk 100). `make ooc UNIT=fft` runs one unit.
OOC_UNITS    := pfb fft imgcorr power capture stitcher eth fit
OOC_SEEDS    ?= 1 2 3
UNIT         ?= $(OOC_UNITS)
OOC_JOBS     ?= 3

OOC_TOP_pfb        := ocm_pfb
OOC_TOP_fft        := ocm_fft
OOC_TOP_imgcorr    := ocm_imgcorr
OOC_TOP_power      := ocm_power
OOC_TOP_capture    := ocm_capture_fabric
OOC_TOP_stitcher   := ocm_stitcher
OOC_TOP_eth        := ocm_eth
OOC_TOP_fit        := ocm_fit

OOC_RTL_pfb        := rtl/pfb
OOC_RTL_fft        := rtl/fft
OOC_RTL_imgcorr    := rtl/imgcorr
OOC_RTL_power      := rtl/power
OOC_RTL_capture    := rtl/capture
OOC_RTL_stitcher   := rtl/stitch
OOC_RTL_eth        := rtl/eth
OOC_RTL_fit        := rtl/fit

OOC_CLOCKS_pfb      := clk=167
OOC_CLOCKS_fft      := clk=167
OOC_CLOCKS_imgcorr  := clk=167
OOC_CLOCKS_power    := clk=167
OOC_CLOCKS_capture  := adc_clk=160,dsp_clk=167
OOC_CLOCKS_stitcher := sram_clk=133,dsp_clk=167,eth_clk=167,fit_clk=100
OOC_CLOCKS_eth      := eth_clk=167,eth_clk90=167,rgmii_rxc=167
OOC_CLOCKS_fit      := clk=100

# eth_clk90 clocks only the TXC output register, whose inputs are constant,
# so it has no timed path in or out of context
OOC_IDLE_eth        := eth_clk90

# The capture I/O cells (ocm_capture_io) need pads, so capture runs from
# its fabric level; ODDRX1F, IDDRX1F, DELAYG and BB become fabric stand-ins
OOC_CELLS    := flow/ooc_cells.sv

ooc: synth
	status=0; $(MAKE) -j$(OOC_JOBS) -k ooc-runs || status=$$?; \
	$(PYTHON) scripts/ooc_report.py --root $(BUILD)/ooc --seeds $(OOC_SEEDS) \
	  --full-netlist $(BUILD)/synth/$(TOP).json --out $(BUILD)/ooc/summary.md \
	  $(foreach unit,$(UNIT),--unit $(unit):$(OOC_TOP_$(unit)):$(OOC_CLOCKS_$(unit)):$(OOC_IDLE_$(unit))) \
	  || status=$${status/#0/1}; \
	exit $$status

ooc-runs: $(foreach unit,$(UNIT),$(foreach seed,$(OOC_SEEDS),ooc-$(unit)-seed$(seed)))

define ooc_unit
ooc-synth-$(1):
	@test -f $(OOC_RTL_$(1))/$(OOC_TOP_$(1)).sv || \
	  { echo "ooc: $(OOC_RTL_$(1))/$(OOC_TOP_$(1)).sv not found, unit $(1) has no out-of-context run"; exit 1; }
	mkdir -p $(BUILD)/ooc/$(1)
	$$(STAGE) ooc-synth-$(1) --inputs $$(sort $$(wildcard rtl/lib/*.sv $(OOC_RTL_$(1))/*.sv)) $$(OOC_CELLS) flow/synth.tcl \
	  --outputs $(BUILD)/ooc/$(1)/$(OOC_TOP_$(1)).json -- \
	  OCM_TOP=$(OOC_TOP_$(1)) OCM_OUT=$(BUILD)/ooc/$(1) OCM_CELLS_EXCLUDE=\"ODDRX1F IDDRX1F DELAYG\" \
	  OCM_SOURCES=\"$$(OOC_CELLS) $$(sort $$(wildcard rtl/lib/*.sv $(OOC_RTL_$(1))/*.sv))\" \
	  yosys -q -e \"$(YOSYS_FAIL)\" -l $(BUILD)/ooc/$(1)/yosys.log -c flow/synth.tcl

$(foreach seed,$(OOC_SEEDS),ooc-$(1)-seed$(seed)): ooc-$(1)-seed%: ooc-synth-$(1)
	mkdir -p $(BUILD)/ooc/$(1)/seed$$*
	$$(STAGE) ooc-$(1)-seed$$* --keep-failed --inputs $(BUILD)/ooc/$(1)/$(OOC_TOP_$(1)).json flow/ooc_clocks.py \
	  --outputs $(BUILD)/ooc/$(1)/seed$$*/report.json $(BUILD)/ooc/$(1)/seed$$*/nextpnr.log -- \
	  OCM_CLOCKS=$(OOC_CLOCKS_$(1)) /usr/bin/time -v -o $(BUILD)/ooc/$(1)/seed$$*/time.txt \
	  nextpnr-ecp5 -q $$(DEVICE) --out-of-context --json $(BUILD)/ooc/$(1)/$(OOC_TOP_$(1)).json \
	  --pre-pack flow/ooc_clocks.py --placer static --seed $$* \
	  --report $(BUILD)/ooc/$(1)/seed$$*/report.json --log $(BUILD)/ooc/$(1)/seed$$*/nextpnr.log
endef

$(foreach unit,$(OOC_UNITS),$(eval $(call ooc_unit,$(unit))))

# ----------------------------------------------------------------------------
# Every result recorded in runs/, from committed files, outside CI
# ----------------------------------------------------------------------------

# The full-size runs, the routed crossing and floorplan checks, the
# out-of-context runs, the golden and combined flash images, the long SPI
# load, line coverage, the gate-level smoke test and the rate runs; a
# failing stage does not stop the others, and the target fails if any did
results:
	status=0; $(MAKE) -k full || status=1; \
	for seed in $(SEEDS); do $(MAKE) cdc-routed SEED=$$seed || status=1; done; \
	$(MAKE) handoff-routed || status=1; \
	$(MAKE) -k ooc || status=1; \
	$(MAKE) flash-image || status=1; \
	$(MAKE) test-long || status=1; \
	$(MAKE) coverage || status=1; \
	$(MAKE) gate || status=1; \
	$(MAKE) rates || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Full-length rate runs, outside CI
# ----------------------------------------------------------------------------

# The four top-level runs go side by side on one core each and take about
# three hours; the word-level capture build carries the two longest.
# Each run leaves its logs in $(BUILD)/rates/<run>, and the target fails
# if a run breaks one of the report's rules.
RATE_RUNS    := chains sram stream fit

rates:
	mkdir -p $(BUILD)/rates
	$(PYTHON) scripts/rate_runs.py --out $(BUILD)/rates --build
	status=0; $(MAKE) -j4 -k $(addprefix rate-,$(RATE_RUNS)) || status=1; \
	$(PYTHON) scripts/rate_report.py --out $(BUILD)/rates/summary.md \
	  $(addprefix $(BUILD)/rates/,$(RATE_RUNS)) || status=1; \
	exit $$status

rate-%:
	$(PYTHON) scripts/rate_runs.py --out $(BUILD)/rates $* > $(BUILD)/rates/$*-runner.log 2>&1

FORCE:

include flow/golden.mk

clean:
	rm -rf $(BUILD)/*
