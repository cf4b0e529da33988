# sheave-tt build and test

BUILD   ?= build
TOP     := sheave_top
RTL     := $(shell sed -e 's/#.*//' rtl/files.f 2>/dev/null)
SIMLIB  := $(wildcard sim/ecp5/*.v)
LPF     := constraints/sheave.lpf
CELLS   := $(shell yosys-config --datdir)/ecp5/cells_bb.v
export TMPDIR := /tmp

.PHONY: all ci release regression lint test test-model test-units test-hist test-cdc test-cdc-reset test-top test-flow test-sync test-sta test-dp16kd synth sync-check netlist-smoke pack faults model full endpoint-timing fourstate coverage clean

all: ci

# CI: everything below must pass within about twenty minutes
ci: lint test synth sync-check pack faults

# lint with Verilator and with Yosys read_slang
lint:
	@echo "lint: verilator"
	verilator --lint-only -Wall --top-module $(TOP) $(RTL) $(SIMLIB)
	@echo "lint: yosys read_slang"
	yosys -q -p "read_slang --top $(TOP) -v $(CELLS) -v scripts/ecp5_io_cells.v $(RTL); hierarchy -check -top $(TOP)"
	@echo "lint: verilator, block RAM model and its testbench"
	verilator --lint-only -Wall --top-module DP16KD tb/top/DP16KD.v
	verilator --lint-only -Wall -Wno-DECLFILENAME --timing --top-module dp16kd_tb tb/dp16kd/dp16kd_tb.sv tb/top/DP16KD.v

test: test-model test-units test-hist test-cdc test-cdc-reset test-top test-flow test-sync test-sta test-dp16kd

test-model:
	$(MAKE) -C model test BUILD=$(abspath $(BUILD))/model

# unit testbenches against the model's stages
test-units:
	tb/merge/run.sh $(BUILD)/tb-merge
	tb/pairs/run.sh $(BUILD)/tb-pairs
	tb/nfold/run.sh $(BUILD)/tb-nfold
	tb/channel/run.sh $(BUILD)/tb-channel
	tb/board/run.sh $(BUILD)/tb-board
	tb/store/run.sh $(BUILD)/tb-store
	tb/filter/run.sh $(BUILD)/tb-filter
	tb/sdram/run.sh $(BUILD)/tb-sdram
	tb/timebase/run.sh $(BUILD)/tb-timebase

test-hist:
	HIST_TB_OUT=$(abspath $(BUILD))/tb-hist tb/hist/run.sh

test-cdc:
	formal/cdc_fifo/run.sh $(BUILD)/formal-cdc

# crossing FIFO with one side in reset and its clock stopped
test-cdc-reset:
	tb/cdc/run.sh $(BUILD)/tb-cdc

test-top:
	SHEAVE_JOBS=$${SHEAVE_JOBS:-6} tb/top/run.sh "short reset_bridge reset_core_label_clear reset_reference_traffic_1" $(BUILD)/tb-top

# planted failures of the timing check and the block RAM floorplan
test-flow:
	tests/flow_checks.py $(BUILD)/flow-checks

# planted failures of the synchronizer input check
test-sync:
	tests/sync_checks.py $(BUILD)/sync-checks

# planted inputs of the endpoint timing report
test-sta:
	tests/sta_checks.py $(BUILD)/sta-checks

# the block RAM model against its reference, once with a planted bug, and under the block RAM wrapper's netlists
test-dp16kd:
	tb/dp16kd/run.sh $(BUILD)/tb-dp16kd verilator
	tb/dp16kd/run.sh $(BUILD)/tb-dp16kd verilator planted
	tb/dp16kd/run.sh $(BUILD)/tb-dp16kd verilator wrapper

# synthesis of the whole design
synth: $(LPF)
	scripts/stage synth $(BUILD)/stamps $(RTL) scripts/synth.sh scripts/ecp5_io_cells.v -- scripts/synth.sh $(BUILD)/synth $(RTL)

# first flop of every synchronizer fed by a flop
sync-check: synth
	scripts/sync_check.py $(BUILD)/synth/$(TOP).json

# top-level smoke test on the synthesized netlist, outside CI
netlist-smoke: synth
	tb/top/netlist.sh $(BUILD)/tb-netlist $(BUILD)/synth/$(TOP).json short

# pack for the device with the real constraints
pack: synth
	scripts/stage pack $(BUILD)/stamps $(BUILD)/synth/$(TOP).json $(LPF) scripts/pack.sh -- scripts/pack.sh $(BUILD)/synth/$(TOP).json $(LPF) $(BUILD)/pack

# planted faults: every row of the fault table must be caught
faults: synth
	scripts/faults.py check --table tests/faults.tsv --build $(BUILD)/faults

# protocol models, outside CI
model:
	MURPHI_OUT=$(abspath $(BUILD))/murphi murphi/run.sh check
	MURPHI_OUT=$(abspath $(BUILD))/murphi murphi/run.sh planted

# every top-level case, the full-length ones too, outside CI
regression:
	SHEAVE_STREAMS=$${SHEAVE_STREAMS:-3} tb/top/run.sh all $(BUILD)/tb-regression

# what a release needs from a clean checkout, outside CI
release: ci full regression netlist-smoke fourstate coverage model

# full-size runs, outside CI: unit timing, eight seeds of the whole design, checks;
# FULL_DIAGNOSTIC=1 writes reports on missed timing and never counts towards the release
full: synth
	scripts/full.sh $(BUILD)/full $(BUILD)/synth/$(TOP).json

# endpoint timing of every routed seed of a full-size run, outside CI
endpoint-timing:
	@status=0; for run in $(BUILD)/full/*seed*/; do \
	  [ -f $$run/routed.sdf ] || { echo "endpoint-timing: $$run has no routed.sdf"; status=1; continue; }; \
	  scripts/sta.py $$run/routed.json $$run/routed.sdf $$run/report.json --json $$run/endpoint_timing.json \
	    > $$run/endpoint_timing.txt || status=1; tail -2 $$run/endpoint_timing.txt; \
	done; exit $$status

# four-state power-up run in Icarus, outside CI
fourstate:
	tb/fourstate/run.sh $(BUILD)/fourstate

# line coverage of the RTL by the top-level cases, outside CI
# Of the full_* cases only full_hammer reaches lines that the others miss (the SDRAM carry write).
coverage:
	scripts/coverage.py --build $(BUILD)/tb-top-coverage --with full_hammer

clean:
	rm -rf $(BUILD)/*
