# Out-of-context timing of the core units, each at about a third above the 90 MHz core clock
# (outside CI): make unit-timing, or make timing-<unit>

TIMING_BUILD := $(BUILD)/unit_timing
TIMING_FREQ  := 120
ECP5_CELLS   := $(shell yosys-config --datdir 2>/dev/null)/ecp5/cells_bb.v

TIMING_core_registers := rtl/common/asm_pkg.sv rtl/map/map_pkg.sv rtl/map/core_registers.sv
TIMING_row_engine     := rtl/common/asm_pkg.sv rtl/interp/interp_lane.sv rtl/interp/packer.sv \
                         rtl/gather/line_check.sv rtl/gather/gather.sv rtl/sched/row_scheduler.sv \
                         rtl/sched/row_engine.sv
TIMING_line_window    := rtl/common/asm_pkg.sv rtl/common/sync_bit.sv rtl/common/reset_sync.sv \
                         rtl/common/async_fifo.sv rtl/window/line_window.sv
TIMING_statistics     := rtl/common/asm_pkg.sv rtl/common/sync_bit.sv rtl/common/reset_sync.sv \
                         rtl/stats/count_crossing.sv rtl/stats/counter_store.sv \
                         rtl/stats/histogram_memory.sv rtl/stats/histogram_group.sv rtl/stats/statistics.sv
TIMING_UNITS := core_registers row_engine line_window statistics

.PHONY: unit-timing $(addprefix timing-,$(TIMING_UNITS))

unit-timing: $(addprefix timing-,$(TIMING_UNITS))

define unit_timing
timing-$(1): $$(TIMING_$(1))
	@mkdir -p $(TIMING_BUILD)/$(1)
	yosys -p "read_slang -v $(ECP5_CELLS) $$(TIMING_$(1)) --top $(1); synth_ecp5 -nowidelut -top $(1) \
	  -json $(TIMING_BUILD)/$(1)/$(1).json; tee -o $(TIMING_BUILD)/$(1)/stat.txt stat" \
	  > $(TIMING_BUILD)/$(1)/yosys.log 2>&1 || { tail -20 $(TIMING_BUILD)/$(1)/yosys.log; exit 1; }
	nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static --freq $(TIMING_FREQ) \
	  --json $(TIMING_BUILD)/$(1)/$(1).json --report $(TIMING_BUILD)/$(1)/report.json \
	  --log $(TIMING_BUILD)/$(1)/nextpnr.log > /dev/null 2>&1 \
	  || { grep -E "Max frequency|ERROR" $(TIMING_BUILD)/$(1)/nextpnr.log | tail -8; exit 1; }
	@grep -E "Max frequency" $(TIMING_BUILD)/$(1)/nextpnr.log | tail -4
endef

$(foreach unit,$(TIMING_UNITS),$(eval $(call unit_timing,$(unit))))
