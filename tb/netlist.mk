# Smoke test of the synthesized netlist: its own synthesis with a short PHY reset, gate-level build, one short case

NETLIST_DIR   ?= $(BUILD)/netlist/k$(KNOTS)
NETLIST_V     := $(NETLIST_DIR)/$(TOP)_netlist.v
NETLIST_JOBS  ?= 4

.PHONY: smoke-netlist

$(NETLIST_V): $(RTL) flow/netlist.tcl
	@mkdir -p $(NETLIST_DIR)
	$(STAGE) --name netlist_k$(KNOTS) --setting KNOTS=$(KNOTS) --inputs $(RTL) flow/netlist.tcl --outputs $@ -- \
	  sh -c 'ASM_KNOTS=$(KNOTS) NETLIST_DIR=$(NETLIST_DIR) NETLIST_OUT=$@ yosys -c flow/netlist.tcl \
	  > $(NETLIST_DIR)/netlist.log 2>&1 || { tail -40 $(NETLIST_DIR)/netlist.log; exit 1; }'

# The gate-level image is built at -O0 (see tb.mk) and runs only the first rows of one case, whose
# knot count must be that of the netlist
smoke-netlist: $(NETLIST_V)
	@test "$(call case_knots,$(TB_SMOKE_CASE))" = "$(KNOTS)" \
	  || { echo "smoke-netlist: $(TB_SMOKE_CASE) is not a $(KNOTS)-knot case"; exit 1; }
	$(MAKE) tb-run TB_DUT=netlist TB_NETLIST=$(NETLIST_V) TB_OUT=$(NETLIST_DIR)/tb \
	  TB_BUILD_JOBS=$(NETLIST_JOBS) TB_JOBS=1 CASE="$(TB_SMOKE_CASE)"
