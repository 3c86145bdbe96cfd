# Smoke test of the synthesized netlist: its own synthesis with a short PHY reset, gate-level build, one short case

NETLIST_DIR   ?= $(BUILD)/netlist
NETLIST_V     := $(NETLIST_DIR)/$(TOP)_netlist.v
NETLIST_JOBS  ?= 4

.PHONY: smoke-netlist

$(NETLIST_V): $(RTL) flow/netlist.tcl
	@mkdir -p $(NETLIST_DIR)
	NETLIST_DIR=$(NETLIST_DIR) NETLIST_OUT=$@ yosys -c flow/netlist.tcl > $(NETLIST_DIR)/netlist.log 2>&1 \
	  || { tail -40 $(NETLIST_DIR)/netlist.log; exit 1; }

# The gate-level image is built at -O0 (see tb.mk) and runs only the first rows of one case
smoke-netlist: $(NETLIST_V)
	$(MAKE) tb-run TB_DUT=netlist TB_NETLIST=$(NETLIST_V) TB_OUT=$(NETLIST_DIR)/tb \
	  TB_BUILD_JOBS=$(NETLIST_JOBS) TB_JOBS=1 CASE="$(TB_SMOKE_CASE)"
