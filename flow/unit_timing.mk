# Out-of-context timing of the units, each at about a third above its own clocks (outside CI):
# make unit-timing, or make timing-<unit>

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
TIMING_capture_unit   := rtl/common/asm_pkg.sv rtl/capture/capture_pkg.sv rtl/common/sync_bit.sv \
                         rtl/common/reset_sync.sv rtl/common/async_fifo.sv rtl/capture/capture_tap.sv \
                         rtl/capture/record_fifo.sv rtl/capture/capture_writer.sv \
                         rtl/capture/capture_control.sv rtl/capture/capture_readout.sv \
                         rtl/capture/sdram_controller.sv rtl/capture/sdram_read_capture.sv \
                         rtl/capture/capture_unit.sv
TIMING_link_tx        := rtl/common/asm_pkg.sv rtl/common/sync_bit.sv rtl/common/reset_sync.sv \
                         rtl/common/async_fifo.sv rtl/stats/count_crossing.sv rtl/link/link_row_fifo.sv \
                         rtl/link/link_tx.sv
TIMING_UNITS := core_registers row_engine line_window statistics capture_unit link_tx

# Units with more than one clock get each clock a third above its own, in MHz
CLOCKS_capture_unit := sys_clk:167 sdram_rd_clk:167 det_clk[0]:107 det_clk[1]:107
CLOCKS_link_tx      := core_clk:120 link_clk:160

# A unit alone has no pins, so the SDRAM clock's ODDRX1F is taken out and the
# flops meant for I/O registers stay in the fabric
PREPARE_capture_unit := delete t:ODDRX1F; setattr -unset syn_useioff

.PHONY: unit-timing $(addprefix timing-,$(TIMING_UNITS))

unit-timing: $(addprefix timing-,$(TIMING_UNITS))

define unit_timing
timing-$(1): $$(TIMING_$(1))
	@mkdir -p $(TIMING_BUILD)/$(1)
	yosys -p "read_slang -v $(ECP5_CELLS) $$(TIMING_$(1)) --top $(1); synth_ecp5 -nowidelut -top $(1); \
	  $$(if $$(PREPARE_$(1)),$$(PREPARE_$(1));) write_json $(TIMING_BUILD)/$(1)/$(1).json; \
	  tee -o $(TIMING_BUILD)/$(1)/stat.txt stat" \
	  > $(TIMING_BUILD)/$(1)/yosys.log 2>&1 || { tail -20 $(TIMING_BUILD)/$(1)/yosys.log; exit 1; }
	printf '%s\n' $$(foreach clock,$$(CLOCKS_$(1)),'ctx.addClock("$$(word 1,$$(subst :, ,$$(clock)))", $$(word 2,$$(subst :, ,$$(clock))))') \
	  > $(TIMING_BUILD)/$(1)/clocks.py
	nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static --freq $(TIMING_FREQ) \
	  --pre-pack $(TIMING_BUILD)/$(1)/clocks.py --json $(TIMING_BUILD)/$(1)/$(1).json --report $(TIMING_BUILD)/$(1)/report.json \
	  --log $(TIMING_BUILD)/$(1)/nextpnr.log > /dev/null 2>&1 \
	  || { grep -E "Max frequency|ERROR" $(TIMING_BUILD)/$(1)/nextpnr.log | tail -8; exit 1; }
	@grep -E "Max frequency" $(TIMING_BUILD)/$(1)/nextpnr.log | tail -$$(if $$(CLOCKS_$(1)),$$(words $$(CLOCKS_$(1))),4)
endef

$(foreach unit,$(TIMING_UNITS),$(eval $(call unit_timing,$(unit))))
