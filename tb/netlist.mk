# Gate-level runs on the release netlist, the JSON of make synth written out as Verilog

NETLIST_DIR   ?= $(BUILD)/netlist/k$(KNOTS)
NETLIST_V     := $(NETLIST_DIR)/$(TOP)_netlist.v
NETLIST_JOBS  ?= 4
NETLIST_RUN_JOBS ?= 4
NETLIST_WALL  ?= 14400
NETLIST_CASES ?= $(addprefix tests/cases/,$(addsuffix $(if $(filter 21,$(KNOTS)),_k21), \
                 capture_two_groups relock_a_line_rate rotation identity reset_core reset_sys))

# The netlist holds the PHY reset of the release image, which the testbench checks for its length
NETLIST_PHY_RESET_US := 10000

# At -O1 the C++ takes three times as long as at -O0 to compile (10 against 3 minutes on two cores)
# and runs three times as fast, 9.2 us of simulated time a second against 3.0
NETLIST_CXX_OPT ?= OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1

NETLIST_TB = $(MAKE) tb-run TB_DUT=netlist TB_NETLIST=$(NETLIST_V) TB_OUT=$(NETLIST_DIR)/tb \
  TB_BUILD_JOBS=$(NETLIST_JOBS) TB_CXX_OPT="$(NETLIST_CXX_OPT)" TB_WALL=$(NETLIST_WALL)

.PHONY: smoke-netlist tb-netlist

$(NETLIST_V): $(SYNTH_JSON) flow/netlist.tcl
	@mkdir -p $(NETLIST_DIR)
	$(STAGE) --name netlist_k$(KNOTS) --setting KNOTS=$(KNOTS) --inputs $(SYNTH_JSON) flow/netlist.tcl --outputs $@ -- \
	  sh -c 'ASM_KNOTS=$(KNOTS) NETLIST_DIR=$(NETLIST_DIR) NETLIST_OUT=$@ NETLIST_JSON=$(SYNTH_JSON) yosys -c flow/netlist.tcl \
	  > $(NETLIST_DIR)/netlist.log 2>&1 || { tail -40 $(NETLIST_DIR)/netlist.log; exit 1; }'

# Every case's knot count must be that of the netlist
netlist_knots_check = test "$(call case_knots,$(1))" = "$(KNOTS)" \
  || { echo "$(2): $(1) holds cases that are not $(KNOTS)-knot ones"; exit 1; }

# Nets that the testbench reads in the netlist, each driven by a cell
NETLIST_PROBES = $(PYTHON) scripts/netlist_probes.py --json $(SYNTH_JSON) --testbench tb/tb_top.sv

# The first rows of one case
smoke-netlist: $(NETLIST_V)
	@$(call netlist_knots_check,$(TB_SMOKE_CASE),smoke-netlist)
	$(NETLIST_PROBES)
	$(NETLIST_TB) TB_JOBS=1 TB_RUN_FLAGS="--smoke $(TB_SMOKE_ROWS) --phy-reset-us $(NETLIST_PHY_RESET_US)" \
	  CASE="$(TB_SMOKE_CASE)"

# Full cases, every row compared, outside CI. The six 21-knot ones take about 20 minutes on four
# cores after an 11-minute build, most of it the 10 ms PHY reset of the Ethernet cases.
tb-netlist: $(NETLIST_V)
	@$(call netlist_knots_check,$(NETLIST_CASES),tb-netlist)
	$(NETLIST_PROBES)
	$(NETLIST_TB) TB_JOBS=$(NETLIST_RUN_JOBS) TB_RUN_FLAGS="--phy-reset-us $(NETLIST_PHY_RESET_US)" \
	  CASE="$(NETLIST_CASES)"
