# Four-state run: the flattened image before technology mapping, in Icarus

FOUR_STATE_BUILD  ?= $(BUILD)/four_state/k$(KNOTS)
FOUR_STATE_NET    := $(FOUR_STATE_BUILD)/$(TOP)_flat.v
FOUR_STATE_VVP    := $(FOUR_STATE_BUILD)/four_state_tb.vvp
FOUR_STATE_TB     := tb/four_state/four_state_tb.sv
FOUR_STATE_US     ?= 400
FOUR_STATE_WALL   ?= 1800
# Only the primitives that the RTL instantiates, because the flat netlist keeps its memories
# and multipliers as behavioural code
FOUR_STATE_MODELS := $(filter-out sim/ecp5/DP16KD.sv sim/ecp5/MULT18X18D.sv,$(SIM_LIB))

.PHONY: four-state

$(FOUR_STATE_NET): $(RTL) flow/four_state.tcl
	@mkdir -p $(FOUR_STATE_BUILD)
	$(STAGE) --name four_state_k$(KNOTS) --setting KNOTS=$(KNOTS) --inputs $(RTL) flow/four_state.tcl --outputs $@ -- \
	  sh -c 'ASM_KNOTS=$(KNOTS) FOUR_STATE_OUT=$(FOUR_STATE_BUILD) yosys -c flow/four_state.tcl \
	  > $(FOUR_STATE_BUILD)/yosys.log 2>&1 || { tail -40 $(FOUR_STATE_BUILD)/yosys.log; exit 1; }'

$(FOUR_STATE_VVP): $(FOUR_STATE_NET) $(FOUR_STATE_MODELS) $(FOUR_STATE_TB)
	iverilog -g2012 -s four_state_tb -o $@ $(FOUR_STATE_MODELS) $(FOUR_STATE_NET) $(FOUR_STATE_TB) \
	  > $(FOUR_STATE_BUILD)/iverilog.log 2>&1 || { tail -40 $(FOUR_STATE_BUILD)/iverilog.log; exit 1; }

# A run that stops early, times out or prints no verdict fails
four-state: $(FOUR_STATE_VVP)
	@echo "four-state run of the $(KNOTS)-knot image"
	timeout $(FOUR_STATE_WALL) vvp -n $(FOUR_STATE_VVP) +stop_us=$(FOUR_STATE_US) > $(FOUR_STATE_BUILD)/run.log 2>&1; \
	  status=$$?; grep -a 'four_state' $(FOUR_STATE_BUILD)/run.log; \
	  test $$status -eq 0 && grep -q '^RESULT four_state: PASS' $(FOUR_STATE_BUILD)/run.log \
	  || { echo "four-state: FAIL (exit $$status)"; exit 1; }
