# ---------------------------------------------------------------------------
# Makefile
# Build, test and implementation targets
# ---------------------------------------------------------------------------

NBANDS    ?= 160
SEG_LINES ?= 64
SEED      ?= 1
BUILD     ?= build
PYTHON    ?= python3

# Packages first, because Verilator needs them before their users
RTL_FIRST := rtl/common/hsi_pkg.sv rtl/common/hsi_secded.sv \
             $(filter-out rtl/common/hsi_pkg.sv,$(sort $(shell find rtl -name '*_pkg.sv')))
RTL       := $(RTL_FIRST) $(filter-out $(RTL_FIRST),$(sort $(shell find rtl -name '*.sv')))
SIM_PRIMS := $(sort $(wildcard sim/prims/*.sv))
LPF       := constraints/hsi.lpf
SYNTH_DIR := $(BUILD)/synth-$(NBANDS)
PNR_DIR   := $(BUILD)/pnr-$(NBANDS)-seed$(SEED)
RUN_DIR   := $(PNR_DIR)-regions

export PYTHONPATH := $(CURDIR)/model:$(PYTHONPATH)

.PHONY: all test checks ci lint model-test check-selftest tb synth tmr-check pack pins \
        mutants crossings synth-checks pack-run ooc-pred pnr-diagnostic pnr-regions pnr-seeds \
        bitstream release full-segment coverage model smoke clean

all: test

# ---------------------------------------------------------------------------
# Checks run in CI
# ---------------------------------------------------------------------------

# Synthesis takes most of the time, so it runs beside the simulations.
test:
	$(MAKE) -j4 checks

checks: lint model-test check-selftest tb synth-checks

ci: test

synth-checks: tmr-check pack pins crossings mutants

lint:
	verilator --lint-only -Wall -Wno-fatal -Wno-DECLFILENAME -Wno-UNUSEDPARAM \
	  -Wno-PINCONNECTEMPTY -Wno-TIMESCALEMOD --top-module hsi_top \
	  -GNBANDS=$(NBANDS) -GSEG_LINES=$(SEG_LINES) $(RTL) $(SIM_PRIMS) > $(BUILD)/lint.log 2>&1; \
	  echo "verilator exit $$?" >> $(BUILD)/lint.log
	$(PYTHON) scripts/check_lint.py $(BUILD)/lint.log

model-test:
	$(PYTHON) -m pytest -q model/tests

check-selftest:
	$(PYTHON) scripts/check_selftest.py

# The six short top-level scenarios run side by side, so that CI stays near
# twenty minutes.
tb:
	$(PYTHON) tb/run.py ci --jobs 6

# ---------------------------------------------------------------------------
# Synthesis and packing
# ---------------------------------------------------------------------------

synth: $(SYNTH_DIR)/hsi_top.json

$(SYNTH_DIR)/hsi_top.json: $(RTL) flow/synth.tcl flow/ccu2c_alu_map.v
	mkdir -p $(SYNTH_DIR)
	RTL="$(RTL)" NBANDS=$(NBANDS) SEG_LINES=$(SEG_LINES) OUT=$(SYNTH_DIR) \
	  yosys -l $(SYNTH_DIR)/synth.log -c flow/synth.tcl > /dev/null
	$(PYTHON) scripts/report_util.py $(SYNTH_DIR)/hsi_top.json > $(SYNTH_DIR)/util.txt
	cat $(SYNTH_DIR)/util.txt

tmr-check: synth
	$(PYTHON) scripts/check_tmr.py $(SYNTH_DIR)/hsi_top.json --table doc/specification.rst

pack: synth
	$(PYTHON) scripts/known_miss.py pack -- $(MAKE) --no-print-directory pack-run

# flow/trim_carry_ends.py unconnects unused carry ends before packing, as
# flow/pnr.sh does, so that the figures of the two runs agree.
pack-run:
	nextpnr-ecp5 --85k --package CABGA554 --speed 7 --lpf $(LPF) \
	  --json $(SYNTH_DIR)/hsi_top.json --pre-pack flow/trim_carry_ends.py --pack-only \
	  --log $(SYNTH_DIR)/pack.log > /dev/null 2>&1 || (tail -20 $(SYNTH_DIR)/pack.log; exit 1)
	$(PYTHON) scripts/check_pack.py $(SYNTH_DIR)/pack.log

pins: synth
	$(PYTHON) scripts/check_lpf.py $(LPF) $(SYNTH_DIR)/hsi_top.json \
	  /usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json

mutants: synth
	$(PYTHON) scripts/plant_bugs.py run --netlist $(SYNTH_DIR)/hsi_top.json --keep-going

# Every crossing of the packed netlist against constraints/crossings.txt,
# without delays, so that an unlisted crossing fails before any routed run.
# The netlist gets the copy-input buffers and the carry trim of flow/pnr.sh.
crossings: synth
	mkdir -p $(SYNTH_DIR)/crossings
	$(PYTHON) flow/buffer_copy_inputs.py $(SYNTH_DIR)/hsi_top.json \
	  $(SYNTH_DIR)/crossings/hsi_top_buffered.json > $(SYNTH_DIR)/crossings/buffer.txt
	HSI_RUN_DIR=$(SYNTH_DIR)/crossings HSI_NETLIST=$(SYNTH_DIR)/hsi_top.json \
	  nextpnr-ecp5 --85k --package CABGA554 --speed 7 --lpf $(LPF) \
	  --json $(SYNTH_DIR)/crossings/hsi_top_buffered.json \
	  --run flow/trim_carry_ends.py --run flow/list_crossings.py \
	  --log $(SYNTH_DIR)/crossings/pack.log > /dev/null 2>&1 \
	  || (tail -20 $(SYNTH_DIR)/crossings/pack.log; exit 1)
	$(PYTHON) scripts/check_cdc.py --packed $(SYNTH_DIR)/crossings/crossings.json \
	  > $(SYNTH_DIR)/crossings/cdc.txt; status=$$?; grep -E "^(NOTE|FAIL|PASS)" \
	  $(SYNTH_DIR)/crossings/cdc.txt; exit $$status

# ---------------------------------------------------------------------------
# Implementation, run outside CI
# ---------------------------------------------------------------------------

ooc-pred:
	OUT=$(BUILD)/ooc-pred-$(NBANDS) NBANDS=$(NBANDS) flow/ooc/predictor.sh

# Sign-off runs
# The copies are fixed in their regions by flow/floorplan.py, and nextpnr
# fails a run that misses a clock. flow/pnr.sh records every check in
# checks.txt of the run folder.
pnr-regions: synth
	mkdir -p $(RUN_DIR)
	PNR_REGIONS=1 PNR_DIAGNOSTIC=0 flow/pnr.sh $(SYNTH_DIR)/hsi_top.json $(RUN_DIR) $(SEED)

# Seeds run side by side because nextpnr uses one core. The committed seed
# and at least one other must pass every check.
SEEDS ?= 1 2 3 4

pnr-seeds: synth
	for seed in $(SEEDS); do \
	  $(MAKE) --no-print-directory pnr-regions SEED=$$seed \
	    > $(BUILD)/pnr-$(NBANDS)-seed$$seed-regions.out 2>&1 & \
	done; wait
	$(PYTHON) scripts/report_seeds.py --committed $(SEED) \
	  $(foreach seed,$(SEEDS),$(BUILD)/pnr-$(NBANDS)-seed$(seed)-regions)

# Packs the sign-off run of SEED. The run is made first when its folder has
# no result newer than the netlist, and a run that failed a check stops here.
bitstream: synth
	if [ ! $(RUN_DIR)/status -nt $(SYNTH_DIR)/hsi_top.json ]; then \
	  $(MAKE) --no-print-directory pnr-regions; fi
	$(PYTHON) scripts/report_seeds.py --alone $(RUN_DIR)
	ecppack --compress $(RUN_DIR)/hsi_top.config $(RUN_DIR)/hsi_top.bit

# Diagnostic run without the copy regions, which no sign-off target uses. Its
# regions and floorplan checks fail by design. PNR_DIAGNOSTIC=1 on the
# command line adds --timing-allow-fail. PNR_PLACEMENT=placed.json routes an
# earlier placement of the same netlist again without placing it.
pnr-diagnostic: synth
	mkdir -p $(PNR_DIR)
	PNR_REGIONS=0 flow/pnr.sh $(SYNTH_DIR)/hsi_top.json $(PNR_DIR) $(SEED)

release:
	flow/release.sh

full-segment:
	$(PYTHON) tb/run.py full

# Line coverage of every unit bench and top-level scenario, in a build folder
# of its own because the binaries differ
coverage:
	rm -rf $(BUILD)/coverage && mkdir -p $(BUILD)/coverage
	-HSI_COVERAGE=1 HSI_TB_BUILD=$(BUILD)/coverage/tb $(PYTHON) tb/run.py \
	  unit-secded unit-predictor unit-coder unit-lane-events top --scenario all --jobs 4 \
	  > $(BUILD)/coverage/runs.txt 2>&1
	tail -3 $(BUILD)/coverage/runs.txt
	$(PYTHON) scripts/report_coverage.py $(BUILD)/coverage/tb > $(BUILD)/coverage/report.txt; \
	  status=$$?; cat $(BUILD)/coverage/report.txt; exit $$status

# Lossless top-level scenario on a netlist synthesized with SEG_LINES 4
smoke:
	RTL="$(RTL)" $(PYTHON) tb/netlist/smoke.py --out $(BUILD)/smoke --nbands $(NBANDS)

# Packet protocol model check, outside CI (Debian package rumur)
model:
	$(PYTHON) model/murphi/check.py --out $(BUILD)/model-check

clean:
	rm -rf $(BUILD)/*
