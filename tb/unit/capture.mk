# Raw capture unit test with the SDRAM model (make unit-capture)

CAPTURE_BUILD ?= build/capture/unit
VERILATOR     ?= verilator

CAPTURE_RTL := rtl/common/asm_pkg.sv rtl/capture/capture_pkg.sv rtl/common/sync_bit.sv \
               rtl/common/reset_sync.sv rtl/common/async_fifo.sv sim/ecp5/ODDRX1F.sv \
               rtl/capture/capture_tap.sv rtl/capture/record_fifo.sv rtl/capture/capture_writer.sv \
               rtl/capture/capture_control.sv rtl/capture/capture_readout.sv \
               rtl/capture/sdram_controller.sv rtl/capture/sdram_read_capture.sv \
               rtl/capture/capture_unit.sv
CAPTURE_TB  := tb/models/sdram_model.sv tb/unit/capture_tb.sv
CAPTURE_FLAGS := --binary --timing -O2 -Wno-fatal -Wno-lint -Wno-style --top-module capture_tb

# Bad inputs each check must catch, with the message it must give
CAPTURE_BAD := readout:bytes.differ closed_row:closed.row tRCD:tRCD refresh:missed.refresh

UNIT_TARGETS += unit-capture

.PHONY: unit-capture capture-nominal capture-corners capture-bad

unit-capture: capture-nominal capture-corners capture-bad
	@echo "RESULT unit-capture: nominal, board corners and $(words $(CAPTURE_BAD)) + 4 bad inputs"

$(CAPTURE_BUILD)/Vcapture_tb: $(CAPTURE_RTL) $(CAPTURE_TB)
	@mkdir -p $(@D)
	$(VERILATOR) $(CAPTURE_FLAGS) $(UNIT_VFLAGS) --Mdir $(@D)/obj -o ../Vcapture_tb $^ \
	  > $(@D)/verilator.log 2>&1 || (tail -30 $(@D)/verilator.log; false)

# Refresh issued every 1,000 cycles, slower than the part needs
$(CAPTURE_BUILD)/slow_refresh/Vcapture_tb: $(CAPTURE_RTL) $(CAPTURE_TB)
	@mkdir -p $(@D)
	$(VERILATOR) $(CAPTURE_FLAGS) $(UNIT_VFLAGS) -GREFRESH_INTERVAL=1000 --Mdir $(@D)/obj -o ../Vcapture_tb $^ \
	  > $(@D)/verilator.log 2>&1 || (tail -30 $(@D)/verilator.log; false)

capture-nominal: $(CAPTURE_BUILD)/Vcapture_tb
	$< > $(CAPTURE_BUILD)/nominal.log 2>&1 || (tail -30 $(CAPTURE_BUILD)/nominal.log; false)
	@grep "RESULT capture" $(CAPTURE_BUILD)/nominal.log

capture-corners: $(CAPTURE_BUILD)/Vcapture_tb
	$< +board_min > $(CAPTURE_BUILD)/board_min.log 2>&1 || (tail -30 $(CAPTURE_BUILD)/board_min.log; false)
	$< +board_max > $(CAPTURE_BUILD)/board_max.log 2>&1 || (tail -30 $(CAPTURE_BUILD)/board_max.log; false)
	@grep -h "RESULT capture: PASS" $(CAPTURE_BUILD)/board_min.log $(CAPTURE_BUILD)/board_max.log

capture-bad: $(CAPTURE_BUILD)/Vcapture_tb $(CAPTURE_BUILD)/slow_refresh/Vcapture_tb
	@for bad in $(CAPTURE_BAD); do \
	  name=$${bad%%:*}; pattern=$${bad#*:}; \
	  if $< +inject=$$name > $(CAPTURE_BUILD)/bad_$$name.log 2>&1; then \
	    echo "RESULT capture bad input $$name: passed, the check did not catch it"; exit 1; fi; \
	  grep -q "$$pattern" $(CAPTURE_BUILD)/bad_$$name.log || \
	    { echo "RESULT capture bad input $$name: failed without '$$pattern'"; exit 1; }; \
	  echo "RESULT capture bad input $$name: caught"; \
	done
	@if $< +board_min +read_phase=2.5 +stop_at_first > $(CAPTURE_BUILD)/bad_read_phase.log 2>&1; then \
	  echo "RESULT capture bad input read_phase: passed, the check did not catch it"; exit 1; fi
	@grep -q "bytes differ" $(CAPTURE_BUILD)/bad_read_phase.log
	@echo "RESULT capture bad input read_phase: caught"
	@if $< +dq_route=6.0 +stop_at_first > $(CAPTURE_BUILD)/bad_dq_route.log 2>&1; then \
	  echo "RESULT capture bad input dq_route: passed, the check did not catch it"; exit 1; fi
	@grep -q "SDRAM model: setup" $(CAPTURE_BUILD)/bad_dq_route.log
	@echo "RESULT capture bad input dq_route: caught"
	@# Write data launched on the SDRAM clock's own edge, as with sdram_rd in phase with sys
	@if $< +read_phase=0 +dq_route=0.5 +stop_at_first > $(CAPTURE_BUILD)/bad_write_hold.log 2>&1; then \
	  echo "RESULT capture bad input write_hold: passed, the check did not catch it"; exit 1; fi
	@grep -q "SDRAM model: hold" $(CAPTURE_BUILD)/bad_write_hold.log
	@echo "RESULT capture bad input write_hold: caught"
	@if $(CAPTURE_BUILD)/slow_refresh/Vcapture_tb +stop_at_first > $(CAPTURE_BUILD)/bad_slow_refresh.log 2>&1; then \
	  echo "RESULT capture bad input slow_refresh: passed, the check did not catch it"; exit 1; fi
	@grep -q "missed refresh" $(CAPTURE_BUILD)/bad_slow_refresh.log
	@echo "RESULT capture bad input slow_refresh: caught"

# Full depth, outside CI: two slots of CAPTURE_FULL_LINES lines at the 6.4 us line period
CAPTURE_FULL_LINES ?= 61680

.PHONY: unit-capture-full
unit-capture-full: $(CAPTURE_BUILD)/Vcapture_tb
	$< +full_depth=$(CAPTURE_FULL_LINES) > $(CAPTURE_BUILD)/full_depth.log 2>&1 || (tail -30 $(CAPTURE_BUILD)/full_depth.log; false)
	@grep "full depth" $(CAPTURE_BUILD)/full_depth.log
