# bivalve-pfb build and test

SHELL      := /bin/bash
BUILD      := build
PYTHON     ?= python3
SOURCES    := $(shell sed -e 's/\#.*//' -e '/^+/d' flow/sources.f)
RTL_INPUTS := flow/sources.f flow/ecp5_blackboxes.v $(SOURCES) $(wildcard rtl/generated/*.svh)
SEEDS      := 1 2 3 4
SEED       := 1
LINT_FLAGS := --lint-only -Wall --timescale 1ps/1ps --top-module bivalve_top

.PHONY: test lint model-test unit tb flow-test pins synth pack pnr cdc fourstate netlist-smoke coverage models \
        ooc model mutants mutants-all release clean utilization soak rates

# CI entry point
test: lint model-test pins unit tb pack mutants flow-test

lint:
	@mkdir -p $(BUILD)
	@echo "lint: with and without the simulation register port"
	verilator $(LINT_FLAGS) sim/ecp5/waivers.vlt -f flow/sources.f sim/ecp5/*.v 2>&1 | tee $(BUILD)/lint.log
	verilator $(LINT_FLAGS) -DSIM_REGPORT sim/ecp5/waivers.vlt -f flow/sources.f sim/ecp5/*.v 2>&1 | tee -a $(BUILD)/lint.log
	@! grep -q '^%Error' $(BUILD)/lint.log

model-test:
	$(PYTHON) -m pytest -q tests/model

unit:
	bash flow/run_units.sh

tb:
	bash tests/tb/run_all.sh

# stop of the release script with a stand-in make, and the flow folders' locks, a few seconds
flow-test:
	bash tests/flow/release_stop.sh $(BUILD)/flow_test
	bash tests/flow/folder_lock.sh $(BUILD)/flow_test
	bash tests/flow/ooc_judge.sh $(BUILD)/flow_test

# soak scenario of 520 blocks, outside CI, with the testbench's long memories
soak:
	TB_BUILD=$(BUILD)/soak TB_DEFINES=-DTB_LONG TB_TIMEOUT=7200 bash tests/tb/run_all.sh soak

# link, lane, capture and SDRAM rates over a 400-block run with capture armed, outside CI
rates:
	TB_BUILD=$(BUILD)/rates TB_DEFINES="-DTB_LONG -DTB_RATES" TB_TIMEOUT=7200 bash tests/tb/run_all.sh rates

pins:
	$(PYTHON) flow/check_pins.py --lpf constraints/bivalve.lpf

synth:
	flow/stage.sh $(BUILD)/synth "$(RTL_INPUTS) flow/synth.tcl" \
	  env SYNTH_OUT=$(BUILD)/synth yosys -q -l $(BUILD)/synth/yosys.log -c flow/synth.tcl

pack: synth
	flow/stage.sh $(BUILD)/pack "$(BUILD)/synth/bivalve_top.json constraints/bivalve.lpf flow/pnr.sh" \
	  flow/pnr.sh --pack-only $(BUILD)/synth/bivalve_top.json $(BUILD)/pack

# full-size place and route, every seed side by side, judged by the summary of all four
pnr: synth
	@pids=; for s in $(SEEDS); do \
	  flow/stage.sh $(BUILD)/pnr/seed$$s "$(BUILD)/synth/bivalve_top.json constraints/bivalve.lpf flow/pnr.sh flow/floorplan_blocks.py flow/placement_dump.py" \
	    flow/pnr.sh --seed $$s --dump $(BUILD)/synth/bivalve_top.json $(BUILD)/pnr/seed$$s & pids="$$pids $$!"; done; \
	  for p in $$pids; do wait $$p || echo "pnr: a seed ended with an error, see its nextpnr.log"; done; \
	  $(PYTHON) flow/pnr_summary.py $(BUILD)/pnr $(SEEDS) --committed $(SEED)

# sign-off checks on the committed seed's routed design and on the netlist
cdc:
	$(PYTHON) flow/cdc_report.py $(BUILD)/pnr/seed$(SEED)/routed.json $(BUILD)/pnr/seed$(SEED)/report.json \
	  --crossings doc/clock_crossings.rst --markdown $(BUILD)/pnr/seed$(SEED)/cdc.md

fourstate: synth
	flow/fourstate.sh $(BUILD)/synth/bivalve_top.json
	@echo "fourstate: the run with an unknown value planted must fail"
	! flow/fourstate.sh $(BUILD)/synth/bivalve_top.json --inject-x "led[0]"

netlist-smoke:
	flow/netlist_smoke.sh

coverage:
	flow/coverage.sh

models:
	bash tests/netlist/run_models.sh

ooc:
	bash flow/ooc_all.sh

# golden image at full size, and the flash image from both bitstreams
.PHONY: golden flash-image system
golden:
	flow/golden.sh $(BUILD)/golden

flash-image:
	$(PYTHON) flow/flash_image.py --golden $(BUILD)/golden/golden_top.bit \
	  --primary $(BUILD)/pnr/seed$(SEED)/bivalve_top.bit --out $(BUILD)/golden/flash_image.bin

# image switching with the golden image, the flash and the board supervisor, outside CI
system:
	bash tests/system/run.sh

# per-unit utilization from a synthesis that keeps the hierarchy
utilization:
	flow/stage.sh $(BUILD)/hier "$(RTL_INPUTS) flow/synth_hier.tcl" \
	  env SYNTH_OUT=$(BUILD)/hier yosys -q -l $(BUILD)/hier/yosys.log -c flow/synth_hier.tcl
	$(PYTHON) flow/unit_utilization.py $(BUILD)/hier/stat.txt

# every sign-off stage from a clean checkout, side by side where they can be, then the summary
release:
	bash flow/release.sh

model:
	$(MAKE) -C formal/murphi model

# planted faults: the CI rows three at a time, or every row four at a time outside CI
mutants:
	$(PYTHON) flow/mutants.py selftest
	$(PYTHON) flow/mutants.py run --ci --jobs 3

mutants-all:
	$(PYTHON) flow/mutants.py selftest
	$(PYTHON) flow/mutants.py run --jobs 4 --baseline

clean:
	rm -rf $(BUILD)/*
