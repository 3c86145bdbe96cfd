# Assembler image flow
PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
BUILD  := build
STAGE  := $(PYTHON) scripts/stage.py
SEED   ?= 3
SEEDS  ?= 1 2 3 4

DEVICE_ARGS := --85k --package CABGA756 --speed 8
ECP5_LIB    := $(shell yosys-config --datdir 2>/dev/null)/ecp5/cells_bb.v

RTL_PKG := rtl/common/asm_pkg.sv
RTL     := $(RTL_PKG) $(filter-out $(RTL_PKG),$(sort $(shell find rtl -name '*.sv')))
SIM_LIB := $(sort $(wildcard sim/ecp5/*.sv))
LPF     := constraints/assembler.lpf
TOP     := assembler_top

# Knot grid of the image: 21 for release 2.0, 17 for the image of release 1.0. The products of
# each knot count go to their own folders (k17, k21), so neither overwrites the other.
KNOTS ?= 21
ifeq ($(filter 17 21,$(KNOTS)),)
$(error KNOTS must be 17 or 21, not '$(KNOTS)')
endif
SYNTH_DIR   := $(BUILD)/synth/k$(KNOTS)
SYNTH_JSON  := $(SYNTH_DIR)/$(TOP).json
PACK_DIR    := $(BUILD)/pack/k$(KNOTS)
PNR_DIR     := $(BUILD)/pnr/k$(KNOTS)

.PHONY: all lint model-test synth pack pnr release release-report hold-check ci planted-bugs-every-case model clean help

help:
	@echo "make ci         lint, model tests, unit and top-level simulation, line coverage, synthesis, packing, planted bugs"
	@echo "make lint       Verilator lint of all RTL"
	@echo "make model-test unit tests of the reference model"
	@echo "make synth      synthesis of the whole design for the ECP5, KNOTS=$(KNOTS) (17 or 21)"
	@echo "make pack       nextpnr packing for LFE5U-85F CABGA756 with the LPF"
	@echo "make pnr        full place and route, SEED=$(SEED)"
	@echo "make release    place and route on seeds $(SEEDS) side by side, and the release runs"
	@echo "make release-report  hold margins, routed crossings, interface windows and placement pictures of the seeds"
	@echo "make hold-check nextpnr must stop on a planted hold violation and pass its control"
	@echo "make model      Murphi protocol models (outside CI)"
	@echo "make coverage   line coverage of rtl/ from the CI cases, per knot grid, and the unit testbenches"
	@echo "make four-state four-state run of the flattened image in Icarus (outside CI), KNOTS=$(KNOTS)"
	@echo "make smoke-netlist gate-level smoke test of the KNOTS=$(KNOTS) release netlist (outside CI)"
	@echo "make tb-netlist gate-level cases in full on the KNOTS=$(KNOTS) release netlist (outside CI)"

# Lint of both knot grids
lint:
	$(foreach knots,17 21,verilator --lint-only -Wall -Wno-DECLFILENAME --timing --timescale 1ns/1ps \
	  +define+ASM_KNOTS=$(knots) flow/lint.vlt $(SIM_LIB) $(RTL) --top-module $(TOP) &&) true

# Reference model
model-test:
	$(PYTHON) -m pytest -q -p no:cacheprovider tests

# Synthesis
$(SYNTH_JSON): $(RTL) flow/synth.tcl
	@mkdir -p $(SYNTH_DIR)
	$(STAGE) --name synth_k$(KNOTS) --setting KNOTS=$(KNOTS) --inputs $(RTL) flow/synth.tcl --outputs $@ -- \
	  sh -c 'ASM_KNOTS=$(KNOTS) SYNTH_OUT=$(SYNTH_DIR) yosys -c flow/synth.tcl > $(SYNTH_DIR)/yosys.log 2>&1 \
	  || { tail -40 $(SYNTH_DIR)/yosys.log; exit 1; }'

synth: $(SYNTH_JSON)
	@echo "synthesis of the $(KNOTS)-knot image: $(SYNTH_JSON)"
	$(PYTHON) scripts/report_synth.py $(SYNTH_DIR)/yosys.log

# Packing
pack: $(SYNTH_JSON) $(LPF)
	@mkdir -p $(PACK_DIR)
	@# nextpnr stops itself after the global clock check, so its exit code is not used
	-GLOBAL_CHECK_ONLY=1 nextpnr-ecp5 $(DEVICE_ARGS) --json $< --lpf $(LPF) --pre-place flow/pre_place.py \
	  --log $(PACK_DIR)/nextpnr.log > $(PACK_DIR)/global_check.txt 2>&1
	@grep -a '^global_check:' $(PACK_DIR)/global_check.txt || true
	@grep -q '^global_check: PASS' $(PACK_DIR)/global_check.txt || { tail -40 $(PACK_DIR)/global_check.txt; exit 1; }
	$(PYTHON) scripts/check_pins.py --lpf $(LPF) --json $< --log $(PACK_DIR)/nextpnr.log

# Place and route
# PNR_ARGS goes to nextpnr as given; a run with --timing-allow-fail cannot sign off
FLOORPLAN ?= edges
PNR_ARGS  ?=

pnr: $(SYNTH_JSON) $(LPF)
	$(PYTHON) scripts/pnr.py --json $< --lpf $(LPF) --seed $(SEED) --floorplan $(FLOORPLAN) \
	  --out $(PNR_DIR)/seed$(SEED) -- $(PNR_ARGS)

release: $(SYNTH_JSON) $(LPF)
	$(PYTHON) scripts/pnr.py --json $< --lpf $(LPF) --seeds $(SEEDS) --floorplan $(FLOORPLAN) \
	  --out $(PNR_DIR) -- --detailed-timing-report

# Figures of the release seeds: hold margin, crossings, interface windows, placement pictures
release-report: $(SYNTH_JSON)
	@mkdir -p $(PNR_DIR)/release
	for seed in $(SEEDS); do \
	  $(PYTHON) scripts/hold_margin.py $(PNR_DIR)/seed$$seed/report.json > $(PNR_DIR)/release/hold_seed$$seed.txt || exit 1; \
	  $(PYTHON) scripts/cdc_list.py --netlist $< --doc doc/clock_crossings.rst \
	    --report $(PNR_DIR)/seed$$seed/report.json > $(PNR_DIR)/release/cdc_seed$$seed.txt || exit 1; \
	  $(PYTHON) scripts/placement_png.py --cells $(PNR_DIR)/seed$$seed/placement.tsv \
	    $(PNR_DIR)/release/placement_seed$$seed.png || exit 1; \
	done
	$(PYTHON) scripts/io_windows.py $(addprefix $(PNR_DIR)/seed,$(SEEDS)) | tee $(PNR_DIR)/release/io_windows.txt
	head -n 4 $(PNR_DIR)/release/hold_seed*.txt
	tail -n 1 $(PNR_DIR)/release/cdc_seed*.txt

# Hold check on a small planted design
hold-check:
	$(PYTHON) scripts/hold_check.py --out $(BUILD)/hold_check

ci:
	$(PYTHON) scripts/run_checks.py

# Every planted bug of the table on every top-level case that passes, outside CI, which runs each
# RTL bug only on the cases its note names
planted-bugs-every-case: $(SYNTH_JSON)
	$(PYTHON) scripts/planted_bugs.py run --every-case --netlist $(SYNTH_JSON) --jobs 4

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
