# Statistics unit testbench (make unit-stats)

STATS_BUILD ?= build/stats/unit
VERILATOR   ?= verilator

STATS_RTL   := rtl/common/asm_pkg.sv rtl/common/sync_bit.sv rtl/common/reset_sync.sv \
               rtl/stats/count_crossing.sv rtl/stats/counter_store.sv \
               rtl/stats/histogram_memory.sv rtl/stats/histogram_group.sv rtl/stats/statistics.sv
STATS_FAULTS := bins refused status address counters saturated read_during_update clear_race \
                clear maximum worst_row stopped_clock det_reset core_reset first_access hang \
                both_down

UNIT_TARGETS += unit-stats

.PHONY: unit-stats stats-lint stats-run stats-faults

unit-stats: stats-lint stats-run stats-faults
	@echo "RESULT unit-stats: lint, testbench and $(words $(STATS_FAULTS)) planted faults"

stats-lint:
	@mkdir -p $(STATS_BUILD)
	$(VERILATOR) --lint-only -Wall -Wno-DECLFILENAME -Wno-PROCASSINIT --timing \
	  flow/lint.vlt $(abspath $(STATS_RTL)) --top-module statistics

$(STATS_BUILD)/Vstats_tb: $(STATS_RTL) tb/unit/stats_tb.sv
	@mkdir -p $(@D)
	$(VERILATOR) --binary --timing -O2 $(UNIT_VFLAGS) -Wno-fatal -Wno-lint -Wno-style --top-module stats_tb \
	  --Mdir $(@D)/obj -o ../Vstats_tb $^ > $(@D)/verilator.log 2>&1 || (tail -30 $(@D)/verilator.log; false)

stats-run: $(STATS_BUILD)/Vstats_tb
	$< > $(STATS_BUILD)/run.log 2>&1 || (tail -30 $(STATS_BUILD)/run.log; false)
	@grep -q "^RESULT stats: PASS" $(STATS_BUILD)/run.log || (tail -30 $(STATS_BUILD)/run.log; false)
	@grep "^check\|^RESULT" $(STATS_BUILD)/run.log

# Every check must catch its own planted fault
stats-faults: $(STATS_BUILD)/Vstats_tb
	@for fault in $(STATS_FAULTS); do \
	  if $< +bad=$$fault > $(STATS_BUILD)/fault_$$fault.log 2>&1; then \
	    echo "fault $$fault: not caught"; exit 1; \
	  fi; \
	  grep -q "^RESULT stats: FAIL $$fault$$" $(STATS_BUILD)/fault_$$fault.log \
	    || { echo "fault $$fault: failed for another reason"; tail -5 $(STATS_BUILD)/fault_$$fault.log; exit 1; }; \
	  echo "fault $$fault: caught"; \
	done
