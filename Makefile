# Build, check and release flow for the dictionary predicate filter

BUILD ?= build
SEED ?= 2
RELEASE_SEEDS ?= 2 1 3 4
UNITS ?= mac parser evaluator lookup return mgmt flash

SOURCES := $(shell flow/sources.sh)
PRIMITIVES := $(shell yosys-config --datdir 2>/dev/null)/ecp5/cells_bb.v
TOOLS := $(BUILD)/tools.txt
STAGE := python3 flow/stage.py
NETLIST := $(BUILD)/synth/dpf_top.json
PNR := $(BUILD)/pnr/seed$(SEED)

.PHONY: all lint pins test tb tb-smoke model ooc synth pack pnr bitstream flash-image release FORCE

all: lint test

# Record tool versions, so that a new tool reruns the stages. Replace the file
# only when it changes, by a rename, since parallel seeds read it.
$(TOOLS): FORCE
	@mkdir -p $(BUILD)
	@{ yosys -V; nextpnr-ecp5 --version 2>&1 | head -n 1; verilator --version; \
	   iverilog -V 2>&1 | head -n 1; } > $@.$$$$; \
	cmp -s $@.$$$$ $@ && rm -f $@.$$$$ || mv $@.$$$$ $@

# Lint with all three front ends. Verilator and Icarus take the I/O cells from
# the simulation models and slang from the yosys black boxes.
CELL_MODELS := tb/ecp5_cells.sv

lint:
	@mkdir -p $(BUILD)/lint
	verilator --lint-only -Wall --timing --timescale 1ns/1ps --top-module dpf_top flow/lint.vlt $(CELL_MODELS) $(SOURCES)
	iverilog -g2012 -o $(BUILD)/lint/dpf_top.vvp -s dpf_top $(CELL_MODELS) $(SOURCES)
	yosys -q -l $(BUILD)/lint/slang.log -p "read_slang -D SYNTHESIS $(SOURCES) $(PRIMITIVES) --top dpf_top; hierarchy -check -top dpf_top"
	python3 scripts/check_hierarchy.py --top dpf_top --models $(CELL_MODELS) --define SYNTHESIS $(SOURCES)
	@echo "lint: verilator, icarus and slang clean, no dead module"

# Check the pin constraints against the plan
pins:
	bash flow/check_pins.sh $(BUILD)/pins

# Run the CI suite
test:
	python3 flow/checks.py --build $(BUILD) --units "$(UNITS)"

# Top-level testbench: the CI cases, or the smoke case alone
tb:
	python3 scripts/run_tb.py --suite ci

tb-smoke:
	python3 scripts/run_tb.py smoke

# Time every unit alone at 133 MHz, outside CI
ooc:
	bash flow/ooc.sh $(BUILD)

# Model-check the protocols, outside CI
model:
	bash scripts/model_check.sh

synth: $(TOOLS)
	$(STAGE) synth --stamp $(BUILD)/synth/stamp \
	  --inputs $(SOURCES) $(PRIMITIVES) flow/sources.sh flow/synth.sh flow/utilization.py $(TOOLS) \
	  --outputs $(NETLIST) $(BUILD)/synth/utilization.txt \
	  -- flow/synth.sh $(BUILD)/synth

pack: synth
	$(STAGE) pack --stamp $(BUILD)/pack/stamp \
	  --inputs $(NETLIST) constraints/dpf.lpf flow/pack.sh $(TOOLS) \
	  --outputs $(BUILD)/pack/pack.log \
	  -- flow/pack.sh $(NETLIST) $(BUILD)/pack

pnr: synth
	$(STAGE) pnr-seed$(SEED) --stamp $(PNR)/stamp \
	  --inputs $(NETLIST) constraints/dpf.lpf flow/pnr.sh flow/timing_check.py flow/floorplan.py \
    scripts/timing_summary.py scripts/crossing_report.py scripts/check_delay_cells.py scripts/io_budget.py \
    scripts/placement_png.py $(TOOLS) \
	  --outputs $(PNR)/dpf_top.config $(PNR)/report.json $(PNR)/routed.json \
	  -- flow/pnr.sh $(NETLIST) $(PNR) $(SEED)

bitstream: pnr
	$(STAGE) bitstream-seed$(SEED) --stamp $(PNR)/bitstream.stamp \
	  --inputs $(PNR)/dpf_top.config flow/bitstream.sh $(TOOLS) \
	  --outputs $(PNR)/dpf_top.bit \
	  -- flow/bitstream.sh $(PNR)/dpf_top.config $(PNR)/dpf_top.bit

# Two-image flash file with the golden image and jump table, outside CI. The
# images are packed without compression, which is the form the layout check reads.
PRIMARY_BIT ?= $(PNR)/dpf_top_flash.bit
GOLDEN_BIT ?= $(PRIMARY_BIT)
$(PNR)/dpf_top_flash.bit: pnr
	ecppack --input $(PNR)/dpf_top.config --bit $@

flash-image: $(PRIMARY_BIT)
	bash flow/flash_image.sh $(PRIMARY_BIT) $(GOLDEN_BIT) $(BUILD)/flash

# Run every full-size stage; one that is not built yet fails
release:
	bash flow/release.sh $(BUILD) $(SEED) "$(RELEASE_SEEDS)"

FORCE:
