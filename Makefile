# Assembler image flow
PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
BUILD  := build
STAGE  := $(PYTHON) scripts/stage.py
SEED   ?= 2
SEEDS  ?= 1 2 3 4

DEVICE_ARGS := --85k --package CABGA756 --speed 8
ECP5_LIB    := $(shell yosys-config --datdir 2>/dev/null)/ecp5/cells_bb.v

RTL_PKG := rtl/common/asm_pkg.sv
RTL     := $(RTL_PKG) $(filter-out $(RTL_PKG),$(sort $(shell find rtl -name '*.sv')))
SIM_LIB := $(sort $(wildcard sim/ecp5/*.sv))
LPF     := constraints/assembler.lpf
TOP     := assembler_top

.PHONY: all lint model-test synth pack pnr release release-report hold-check ci model clean help

help:
	@echo "make ci         lint, model tests, unit and top-level simulation, line coverage, synthesis, packing, planted bugs"
	@echo "make lint       Verilator lint of all RTL"
	@echo "make model-test unit tests of the reference model"
	@echo "make synth      synthesis of the whole design for the ECP5"
	@echo "make pack       nextpnr packing for LFE5U-85F CABGA756 with the LPF"
	@echo "make pnr        full place and route, SEED=$(SEED)"
	@echo "make release    place and route on seeds $(SEEDS) side by side, and the release runs"
	@echo "make release-report  hold margins, routed crossings, interface windows and placement pictures of the seeds"
	@echo "make hold-check nextpnr must stop on a planted hold violation and pass its control"
	@echo "make model      Murphi protocol models (outside CI)"
	@echo "make coverage   line coverage of rtl/ from the CI cases and the unit testbenches"
	@echo "make four-state four-state run of the flattened image in Icarus (outside CI)"

# Lint
lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME --timing --timescale 1ns/1ps \
	  flow/lint.vlt $(SIM_LIB) $(RTL) --top-module $(TOP)

# Reference model
model-test:
	$(PYTHON) -m pytest -q -p no:cacheprovider tests

# Synthesis
$(BUILD)/synth/$(TOP).json: $(RTL) flow/synth.tcl
	@mkdir -p $(BUILD)/synth
	$(STAGE) --name synth --inputs $(RTL) flow/synth.tcl --outputs $@ -- \
	  sh -c 'yosys -c flow/synth.tcl > $(BUILD)/synth/yosys.log 2>&1 || { tail -40 $(BUILD)/synth/yosys.log; exit 1; }'

synth: $(BUILD)/synth/$(TOP).json
	$(PYTHON) scripts/report_synth.py $(BUILD)/synth/yosys.log

# Packing
pack: $(BUILD)/synth/$(TOP).json $(LPF)
	@mkdir -p $(BUILD)/pack
	@# nextpnr stops itself after the global clock check, so its exit code is not used
	-GLOBAL_CHECK_ONLY=1 nextpnr-ecp5 $(DEVICE_ARGS) --json $< --lpf $(LPF) --pre-place flow/pre_place.py \
	  --log $(BUILD)/pack/nextpnr.log > $(BUILD)/pack/global_check.txt 2>&1
	@grep -a '^global_check:' $(BUILD)/pack/global_check.txt || true
	@grep -q '^global_check: PASS' $(BUILD)/pack/global_check.txt || { tail -40 $(BUILD)/pack/global_check.txt; exit 1; }
	$(PYTHON) scripts/check_pins.py --lpf $(LPF) --json $< --log $(BUILD)/pack/nextpnr.log

# Place and route
# PNR_ARGS goes to nextpnr as given; a run with --timing-allow-fail cannot sign off
FLOORPLAN ?= edges
PNR_ARGS  ?=

pnr: $(BUILD)/synth/$(TOP).json $(LPF)
	$(PYTHON) scripts/pnr.py --json $< --lpf $(LPF) --seed $(SEED) --floorplan $(FLOORPLAN) \
	  --out $(BUILD)/pnr/seed$(SEED) -- $(PNR_ARGS)

release: $(BUILD)/synth/$(TOP).json $(LPF)
	$(PYTHON) scripts/pnr.py --json $< --lpf $(LPF) --seeds $(SEEDS) --floorplan $(FLOORPLAN) \
	  --out $(BUILD)/pnr -- --detailed-timing-report

# Figures of the release seeds: hold margin, crossings, interface windows, placement pictures
release-report: $(BUILD)/synth/$(TOP).json
	@mkdir -p $(BUILD)/release
	for seed in $(SEEDS); do \
	  $(PYTHON) scripts/hold_margin.py $(BUILD)/pnr/seed$$seed/report.json > $(BUILD)/release/hold_seed$$seed.txt || exit 1; \
	  $(PYTHON) scripts/cdc_list.py --netlist $< --doc doc/clock_crossings.rst \
	    --report $(BUILD)/pnr/seed$$seed/report.json > $(BUILD)/release/cdc_seed$$seed.txt || exit 1; \
	  $(PYTHON) scripts/placement_png.py --cells $(BUILD)/pnr/seed$$seed/placement.tsv \
	    $(BUILD)/release/placement_seed$$seed.png || exit 1; \
	done
	$(PYTHON) scripts/io_windows.py $(addprefix $(BUILD)/pnr/seed,$(SEEDS)) | tee $(BUILD)/release/io_windows.txt
	head -n 4 $(BUILD)/release/hold_seed*.txt
	tail -n 1 $(BUILD)/release/cdc_seed*.txt

# Hold check on a small planted design
hold-check:
	$(PYTHON) scripts/hold_check.py --out $(BUILD)/hold_check

ci:
	$(PYTHON) scripts/run_checks.py

UNIT_TARGETS :=
-include flow/model.mk
-include tb/tb.mk
-include tb/netlist.mk
-include tb/four_state.mk
-include $(wildcard tb/unit/*.mk)
-include tb/coverage.mk
-include flow/unit_timing.mk

# Unit testbenches, one target per fragment in tb/unit/
.PHONY: unit unit-targets
unit: $(UNIT_TARGETS)
	@test -n "$(UNIT_TARGETS)" || { echo "no unit testbenches found"; exit 1; }
	@echo "RESULT unit testbenches: $(UNIT_TARGETS)"

unit-targets:
	@echo $(UNIT_TARGETS)

clean:
	rm -rf $(BUILD)/synth $(BUILD)/pack $(BUILD)/pnr $(BUILD)/stamps
