# Detector receiver, line buffer and line window unit tests (make receive-unit)

RECEIVE_BUILD ?= build/receive
VERILATOR     ?= verilator
RECEIVE_FLAGS := --binary --timing -Wno-fatal -Wno-lint -Wno-style
RECEIVE_VLT   := $(CURDIR)/flow/lint.vlt $(CURDIR)/tb/unit/receive_lint.vlt

RECEIVER_RTL := rtl/common/asm_pkg.sv rtl/common/sync_bit.sv rtl/det/det_receiver.sv
BUFFER_RTL   := rtl/common/asm_pkg.sv rtl/buffer/line_buffer.sv
WINDOW_RTL   := rtl/common/asm_pkg.sv rtl/common/sync_bit.sv rtl/common/reset_sync.sv \
                rtl/common/async_fifo.sv rtl/window/line_window.sv

UNIT_TARGETS += receive-unit

.PHONY: receive-unit receive-lint receive-tests receive-mutants receive-timing

receive-unit: receive-lint receive-tests receive-mutants
	@echo "RESULT receive-unit: lint, three testbenches, planted bugs caught"

receive-lint:
	$(VERILATOR) --lint-only -Wall $(RECEIVE_VLT) $(addprefix $(CURDIR)/,$(RECEIVER_RTL)) --top-module det_receiver
	$(VERILATOR) --lint-only -Wall $(RECEIVE_VLT) $(addprefix $(CURDIR)/,$(BUFFER_RTL)) --top-module line_buffer
	$(VERILATOR) --lint-only -Wall $(RECEIVE_VLT) $(addprefix $(CURDIR)/,$(WINDOW_RTL)) --top-module line_window

# Testbenches
define receive_testbench
$(RECEIVE_BUILD)/$(1)/V$(1): $(2) tb/unit/$(1).sv
	@mkdir -p $$(@D)
	$(VERILATOR) $(RECEIVE_FLAGS) $(UNIT_VFLAGS) --top-module $(1) --Mdir $$(@D) -o V$(1) $$^ \
	  > $$(@D)/verilator.log 2>&1 || (tail -20 $$(@D)/verilator.log; false)
endef

$(eval $(call receive_testbench,det_receiver_tb,$(RECEIVER_RTL)))
$(eval $(call receive_testbench,line_buffer_tb,$(BUFFER_RTL)))
$(eval $(call receive_testbench,line_window_tb,$(WINDOW_RTL)))

receive-tests: $(RECEIVE_BUILD)/det_receiver_tb/Vdet_receiver_tb \
               $(RECEIVE_BUILD)/line_buffer_tb/Vline_buffer_tb \
               $(RECEIVE_BUILD)/line_window_tb/Vline_window_tb
	@for tb in $^; do \
	  timeout 300 $$tb > $$tb.log 2>&1; status=$$?; grep -E "_tb(:| PASSED| FAILED)" $$tb.log; \
	  grep -q "PASSED" $$tb.log && test $$status -eq 0 || { echo "RESULT $$(basename $$tb): FAIL"; exit 1; }; \
	done

# Planted bugs: each altered copy must make its testbench fail
# receive_mutant(name, testbench, sources, file to alter, sed expression)
define receive_mutant
receive-mutant-$(1): $(3) tb/unit/$(2).sv
	@rm -rf $(RECEIVE_BUILD)/mutant/$(1) && mkdir -p $(RECEIVE_BUILD)/mutant/$(1)
	sed -e "$(5)" $(4) > $(RECEIVE_BUILD)/mutant/$(1)/$(notdir $(4))
	! cmp -s $(4) $(RECEIVE_BUILD)/mutant/$(1)/$(notdir $(4))
	$(VERILATOR) $(RECEIVE_FLAGS) --top-module $(2) --Mdir $(RECEIVE_BUILD)/mutant/$(1) -o V$(2) \
	  $(filter-out $(4),$(3)) $(RECEIVE_BUILD)/mutant/$(1)/$(notdir $(4)) tb/unit/$(2).sv \
	  > $(RECEIVE_BUILD)/mutant/$(1)/verilator.log 2>&1 || (tail -20 $(RECEIVE_BUILD)/mutant/$(1)/verilator.log; false)
	! timeout 300 $(RECEIVE_BUILD)/mutant/$(1)/V$(2) > $(RECEIVE_BUILD)/mutant/$(1)/sim.log 2>&1
	grep -q "$(2) FAILED" $(RECEIVE_BUILD)/mutant/$(1)/sim.log
	@echo "RESULT receive mutant $(1): caught"
RECEIVE_MUTANTS += receive-mutant-$(1)
endef

$(eval $(call receive_mutant,header-crc-ignored,det_receiver_tb,$(RECEIVER_RTL),rtl/det/det_receiver.sv,s/header_good <= header_crc ==/header_good <= 1 ||/))
$(eval $(call receive_mutant,header-bad-once-down,det_receiver_tb,$(RECEIVER_RTL),rtl/det/det_receiver.sv,s/: !header_bad_last;/: header_bad_last;/))
$(eval $(call receive_mutant,line-crc-ignored,det_receiver_tb,$(RECEIVER_RTL),rtl/det/det_receiver.sv,s/crc_pass <= crc_match & /crc_pass <= /))
$(eval $(call receive_mutant,gain-unrounded,det_receiver_tb,$(RECEIVER_RTL),rtl/det/det_receiver.sv,s/(product\[l\] + 24.d4096) >> 13/product[l] >> 13/))
$(eval $(call receive_mutant,bank-swapped,line_buffer_tb,$(BUFFER_RTL),rtl/buffer/line_buffer.sv,s/slot\[0\] == k\[1\]/slot[0] == k[0]/))
$(eval $(call receive_mutant,guard-missing,line_window_tb,$(WINDOW_RTL),rtl/window/line_window.sv,s/readable\[g\]\[next_slot\]  <= .0;//))
$(eval $(call receive_mutant,allowance-ignored,line_window_tb,$(WINDOW_RTL),rtl/window/line_window.sv,s/near_other <= distance <= 2 \* ALLOWANCE/near_other <= 1/))
$(eval $(call receive_mutant,clock-monitor-off,line_window_tb,$(WINDOW_RTL),rtl/window/line_window.sv,s/if (!clock_present\[g\]) next_state = STALE;//))
$(eval $(call receive_mutant,restart-before-done,line_window_tb,$(WINDOW_RTL),rtl/window/line_window.sv,s/if (core_rst || restart_done\[g\])/if (core_rst || restart_done[g] || state[g] != STALE)/))

receive-mutants: $(RECEIVE_MUTANTS)

# Out-of-context timing, a third above each unit's clock (outside CI)
define receive_timing
$(RECEIVE_BUILD)/timing/$(1)_report.json: $(2)
	@mkdir -p $$(@D)
	yosys -p "read_slang $(2) --top $(1); synth_ecp5 -nowidelut -top $(1) -json $$(@D)/$(1).json; tee -o $$(@D)/$(1)_stat.txt stat" \
	  > $$(@D)/$(1)_synth.log 2>&1 || (tail -20 $$(@D)/$(1)_synth.log; false)
	nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static \
	  --json $$(@D)/$(1).json --freq $(3) --report $$@ > $$(@D)/$(1)_pnr.log 2>&1 \
	  || (grep -E "Max frequency|ERROR" $$(@D)/$(1)_pnr.log; false)
	grep -E "Max frequency" $$(@D)/$(1)_pnr.log | tail -3
endef

$(eval $(call receive_timing,det_receiver,$(RECEIVER_RTL),107))
$(eval $(call receive_timing,line_window,$(WINDOW_RTL),120))
$(eval $(call receive_timing,line_buffer,$(BUFFER_RTL),120))

receive-timing: $(RECEIVE_BUILD)/timing/det_receiver_report.json $(RECEIVE_BUILD)/timing/line_window_report.json \
                $(RECEIVE_BUILD)/timing/line_buffer_report.json
