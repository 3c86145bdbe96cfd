# Four-state run: the flattened image before technology mapping in Icarus, replaying the pins of
# a Verilator run of one case

FOUR_STATE_BUILD  ?= $(BUILD)/four_state/k$(KNOTS)
FOUR_STATE_NET    := $(FOUR_STATE_BUILD)/$(TOP)_flat.v
FOUR_STATE_VVP    := $(FOUR_STATE_BUILD)/four_state_tb.vvp
FOUR_STATE_TB     := tb/four_state/four_state_tb.sv
FOUR_STATE_CASE   ?= tests/cases/four_state_traffic_k21
FOUR_STATE_RECORD := $(FOUR_STATE_BUILD)/record/$(notdir $(FOUR_STATE_CASE))
FOUR_STATE_WALL   ?= 2400
FOUR_STATE_ARGS   ?=
# Only the primitives that the RTL instantiates, because the flat netlist keeps its memories
# and multipliers as behavioural code
FOUR_STATE_MODELS := $(filter-out sim/ecp5/DP16KD.sv sim/ecp5/MULT18X18D.sv,$(SIM_LIB))

# The planted unknown: link A's payload CRC, forced unknown while the second stripe runs
FOUR_STATE_PLANT_US ?= 320

.PHONY: four-state four-state-planted four-state-record

$(FOUR_STATE_NET): $(RTL) flow/four_state.tcl
	@mkdir -p $(FOUR_STATE_BUILD)
	$(STAGE) --name four_state_k$(KNOTS) --setting KNOTS=$(KNOTS) --inputs $(RTL) flow/four_state.tcl --outputs $@ -- \
	  sh -c 'ASM_KNOTS=$(KNOTS) FOUR_STATE_OUT=$(FOUR_STATE_BUILD) yosys -c flow/four_state.tcl \
	  > $(FOUR_STATE_BUILD)/yosys.log 2>&1 || { tail -40 $(FOUR_STATE_BUILD)/yosys.log; exit 1; }'

$(FOUR_STATE_VVP): $(FOUR_STATE_NET) $(FOUR_STATE_MODELS) $(FOUR_STATE_TB)
	iverilog -g2012 -s four_state_tb -o $@ $(FOUR_STATE_MODELS) $(FOUR_STATE_NET) $(FOUR_STATE_TB) \
	  > $(FOUR_STATE_BUILD)/iverilog.log 2>&1 || { tail -40 $(FOUR_STATE_BUILD)/iverilog.log; exit 1; }

# The case must pass in Verilator while its pins are recorded. The drain is cut to 30 us because
# the rows lost to the link resets never come and the rest are in by then.
$(FOUR_STATE_RECORD).inputs: $(call tb_image,$(KNOTS)) $(wildcard $(FOUR_STATE_CASE)/*)
	@test -f $(FOUR_STATE_CASE)/case.json || { echo "four-state: no case $(FOUR_STATE_CASE)"; exit 1; }
	@mkdir -p $(dir $@)
	$(call tb_image,$(KNOTS)) --case $(FOUR_STATE_CASE) --wall $(TB_WALL) --drain 30 --record $(FOUR_STATE_RECORD) \
	  > $(FOUR_STATE_RECORD).log 2>&1; status=$$?; grep -a '^pin recording\|^RESULT tb' $(FOUR_STATE_RECORD).log; \
	  test $$status -eq 0 && grep -q '^RESULT tb case=.* PASS' $(FOUR_STATE_RECORD).log \
	  || { rm -f $@; echo "four-state: the recording run of $(FOUR_STATE_CASE) failed"; exit 1; }

four-state-record: $(FOUR_STATE_RECORD).inputs

# A run that stops early, times out or prints no verdict fails
four-state: $(FOUR_STATE_VVP) $(FOUR_STATE_RECORD).inputs
	@echo "four-state run of the $(KNOTS)-knot image on $(FOUR_STATE_CASE)"
	timeout $(FOUR_STATE_WALL) vvp -n $(FOUR_STATE_VVP) +inputs=$(FOUR_STATE_RECORD).inputs \
	  +outputs=$(FOUR_STATE_RECORD).outputs $(FOUR_STATE_ARGS) > $(FOUR_STATE_BUILD)/run.log 2>&1; \
	  status=$$?; grep -a 'four_state' $(FOUR_STATE_BUILD)/run.log; \
	  test $$status -eq 0 && grep -q '^RESULT four_state: PASS' $(FOUR_STATE_BUILD)/run.log \
	  || { echo "four-state: FAIL (exit $$status)"; exit 1; }

# The check must see the planted unknown on link A's data pairs within 10 us and fail
four-state-planted: $(FOUR_STATE_VVP) $(FOUR_STATE_RECORD).inputs
	timeout $(FOUR_STATE_WALL) vvp -n $(FOUR_STATE_VVP) +inputs=$(FOUR_STATE_RECORD).inputs \
	  +outputs=$(FOUR_STATE_RECORD).outputs +plant_unknown_us=$(FOUR_STATE_PLANT_US) \
	  +stop_us=$$(( $(FOUR_STATE_PLANT_US) + 10 )) > $(FOUR_STATE_BUILD)/planted.log 2>&1; \
	  status=$$?; grep -a 'four_state' $(FOUR_STATE_BUILD)/planted.log; \
	  test $$status -ne 0 && grep -q 'RESULT four_state: FAIL' $(FOUR_STATE_BUILD)/planted.log \
	  && grep -q '^RESULT four_state link A data: .* [1-9][0-9]* with an unknown' $(FOUR_STATE_BUILD)/planted.log \
	  || { echo "four-state-planted: the planted unknown was not caught"; exit 1; }
	@echo "RESULT four_state planted unknown: caught"
