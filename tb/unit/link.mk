# Link transmitter unit test, in Verilator and Icarus
LINK_BUILD ?= build/link/unit
LINK_RTL   := rtl/common/asm_pkg.sv rtl/common/sync_bit.sv rtl/common/reset_sync.sv \
              rtl/common/async_fifo.sv rtl/stats/count_crossing.sv rtl/link/link_row_fifo.sv \
              rtl/link/link_tx.sv

UNIT_TARGETS += unit-link
.PHONY: unit-link

unit-link: $(LINK_RTL) tb/unit/link_tx_tb.sv
	@mkdir -p $(LINK_BUILD)
	verilator --binary --timing -O2 $(UNIT_VFLAGS) -Wno-fatal -Wno-lint -Wno-style --top-module link_tx_tb \
	  --Mdir $(LINK_BUILD)/verilator -o Vlink_tx_tb $(LINK_RTL) tb/unit/link_tx_tb.sv \
	  > $(LINK_BUILD)/verilator.log 2>&1 || { tail -20 $(LINK_BUILD)/verilator.log; exit 1; }
	$(LINK_BUILD)/verilator/Vlink_tx_tb > $(LINK_BUILD)/verilator_run.log 2>&1; \
	  status=$$?; tail -3 $(LINK_BUILD)/verilator_run.log; test $$status -eq 0
	grep -q "link_tx_tb PASSED" $(LINK_BUILD)/verilator_run.log
	iverilog -g2012 -o $(LINK_BUILD)/link_tx_tb.vvp -s link_tx_tb $(LINK_RTL) tb/unit/link_tx_tb.sv \
	  > $(LINK_BUILD)/iverilog.log 2>&1 || { tail -20 $(LINK_BUILD)/iverilog.log; exit 1; }
	vvp -n $(LINK_BUILD)/link_tx_tb.vvp > $(LINK_BUILD)/icarus_run.log 2>&1; \
	  status=$$?; tail -3 $(LINK_BUILD)/icarus_run.log; test $$status -eq 0
	grep -q "link_tx_tb PASSED" $(LINK_BUILD)/icarus_run.log
