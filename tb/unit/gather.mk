# Gather, interpolator, packer and row scheduler unit tests (make gather-unit)

GATHER_BUILD ?= build/gather/unit
VERILATOR    ?= verilator
PYTHON       ?= python3

GATHER_RTL   := rtl/common/asm_pkg.sv rtl/interp/interp_lane.sv rtl/interp/packer.sv \
                rtl/gather/line_check.sv rtl/gather/gather.sv rtl/sched/row_scheduler.sv \
                rtl/sched/row_engine.sv
GATHER_CASES := nominal rotated span offsets crc group_down relock link_reset deadline \
                send_limit arbiter full_rotation budget scale
GATHER_FLAGS := --binary --timing -O2 -Wno-fatal -Wno-lint -Wno-style

UNIT_TARGETS += gather-unit

.PHONY: gather-unit interp-unit gather-cases gather-corrupt $(addprefix gather-case-,$(GATHER_CASES))

gather-unit: interp-unit gather-cases gather-corrupt
	@echo "RESULT gather-unit: interpolator lane, $(words $(GATHER_CASES)) row engine cases, corrupt checks"

# Interpolator lane against vectors, and the same check failing on rounded-down ties
$(GATHER_BUILD)/interp/Vinterp_lane_tb: rtl/interp/interp_lane.sv tb/unit/interp_lane_tb.sv
	@mkdir -p $(@D)
	$(VERILATOR) $(GATHER_FLAGS) $(UNIT_VFLAGS) --top-module interp_lane_tb --Mdir $(@D) -o Vinterp_lane_tb \
	  $^ > $(@D)/verilator.log 2>&1 || (tail -20 $(@D)/verilator.log; false)

interp-unit: $(GATHER_BUILD)/interp/Vinterp_lane_tb
	$(PYTHON) tb/unit/interp_vectors.py --out $(GATHER_BUILD)/interp/vectors.hex
	$< +vectors=$(GATHER_BUILD)/interp/vectors.hex
	$(PYTHON) tb/unit/interp_vectors.py --corrupt --out $(GATHER_BUILD)/interp/corrupt.hex
	! $< +vectors=$(GATHER_BUILD)/interp/corrupt.hex > $(GATHER_BUILD)/interp/corrupt.log 2>&1
	@grep -q "RESULT interp_lane: FAIL" $(GATHER_BUILD)/interp/corrupt.log
	@echo "RESULT interp_lane corrupt vectors: FAIL as required"

# Row engine cases
$(GATHER_BUILD)/row/Vgather_row_tb: $(GATHER_RTL) tb/unit/gather_row_tb.sv
	@mkdir -p $(@D)
	$(VERILATOR) $(GATHER_FLAGS) $(UNIT_VFLAGS) --top-module gather_row_tb --Mdir $(@D) -o Vgather_row_tb \
	  $^ > $(@D)/verilator.log 2>&1 || (tail -20 $(@D)/verilator.log; false)

gather-cases: $(addprefix gather-case-,$(GATHER_CASES))

$(addprefix gather-case-,$(GATHER_CASES)): gather-case-%: $(GATHER_BUILD)/row/Vgather_row_tb
	@rm -rf $(GATHER_BUILD)/case/$*
	$(PYTHON) tb/unit/gather_cases.py gen $* --out $(GATHER_BUILD)/case/$*
	$< +case=$(GATHER_BUILD)/case/$* +out=$(GATHER_BUILD)/case/$*/out.txt \
	  $$(cat $(GATHER_BUILD)/case/$*/args.txt) > $(GATHER_BUILD)/case/$*/sim.log 2>&1 \
	  || (tail -20 $(GATHER_BUILD)/case/$*/sim.log; false)
	$(PYTHON) tb/unit/gather_cases.py check $(GATHER_BUILD)/case/$* \
	  $(GATHER_BUILD)/case/$*/out.txt --report $(GATHER_BUILD)/case/$*/report.txt

# The row check must fail on one altered pixel and on one altered header field
gather-corrupt: gather-case-nominal
	! $(PYTHON) tb/unit/gather_cases.py check $(GATHER_BUILD)/case/nominal \
	  $(GATHER_BUILD)/case/nominal/out.txt --corrupt pixel --report $(GATHER_BUILD)/corrupt_pixel.txt \
	  > $(GATHER_BUILD)/corrupt_pixel.log 2>&1
	grep -q "RESULT gather nominal: FAIL" $(GATHER_BUILD)/corrupt_pixel.log
	! $(PYTHON) tb/unit/gather_cases.py check $(GATHER_BUILD)/case/nominal \
	  $(GATHER_BUILD)/case/nominal/out.txt --corrupt mask --report $(GATHER_BUILD)/corrupt_mask.txt \
	  > $(GATHER_BUILD)/corrupt_mask.log 2>&1
	grep -q "RESULT gather nominal: FAIL" $(GATHER_BUILD)/corrupt_mask.log
	@echo "RESULT gather corrupt outputs: FAIL as required"
