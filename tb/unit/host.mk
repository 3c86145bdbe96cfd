# Host port unit test: RGMII host model against the host port and the register bridge

HOST_BUILD ?= build/host/unit
VERILATOR  ?= verilator

HOST_SOURCES := sim/ecp5/DELAYG.sv sim/ecp5/IDDRX1F.sv sim/ecp5/ODDRX1F.sv rtl/common/asm_pkg.sv \
                rtl/common/sync_bit.sv rtl/common/reset_sync.sv rtl/common/pulse_sync.sv \
                rtl/host/eth_pkg.sv rtl/host/rgmii_rx.sv rtl/host/host_frame_fifo.sv \
                rtl/host/host_receive.sv rtl/host/host_engine.sv rtl/host/host_transmit.sv \
                rtl/host/host_registers.sv rtl/host/host_port.sv rtl/host/rgmii_phy.sv \
                rtl/regbus/regbus_bridge.sv \
                tb/models/rgmii_host.sv tb/unit/host_tb.sv

UNIT_TARGETS += unit-host

.PHONY: unit-host

$(HOST_BUILD)/Vhost_tb: $(HOST_SOURCES)
	@mkdir -p $(@D)
	$(VERILATOR) --binary --timing -O2 $(UNIT_VFLAGS) -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  --top-module host_tb --Mdir $(@D) -o Vhost_tb $(HOST_SOURCES) \
	  > $(@D)/verilator.log 2>&1 || (tail -30 $(@D)/verilator.log; false)

unit-host: $(HOST_BUILD)/Vhost_tb
	$< > $(HOST_BUILD)/sim.log 2>&1 || (tail -40 $(HOST_BUILD)/sim.log; false)
	@grep -q "RESULT host: PASS" $(HOST_BUILD)/sim.log || (tail -40 $(HOST_BUILD)/sim.log; false)
	@grep "RESULT host" $(HOST_BUILD)/sim.log

# Broken session rules: each altered copy of the engine must make the testbench
# fail. Outside CI, since every copy is a full Verilator build.
# host_mutant(name, sed expression on host_engine.sv)
COMMA := ,

define host_mutant
host-mutant-$(1): $(HOST_SOURCES)
	@rm -rf $(HOST_BUILD)/mutant/$(1) && mkdir -p $(HOST_BUILD)/mutant/$(1)
	sed -e "$(2)" rtl/host/host_engine.sv > $(HOST_BUILD)/mutant/$(1)/host_engine.sv
	! cmp -s rtl/host/host_engine.sv $(HOST_BUILD)/mutant/$(1)/host_engine.sv
	$(VERILATOR) --binary --timing -O2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  --top-module host_tb --Mdir $(HOST_BUILD)/mutant/$(1) -o Vhost_tb \
	  $(subst rtl/host/host_engine.sv,$(HOST_BUILD)/mutant/$(1)/host_engine.sv,$(HOST_SOURCES)) \
	  > $(HOST_BUILD)/mutant/$(1)/verilator.log 2>&1 || (tail -20 $(HOST_BUILD)/mutant/$(1)/verilator.log; false)
	! timeout 300 $(HOST_BUILD)/mutant/$(1)/Vhost_tb > $(HOST_BUILD)/mutant/$(1)/sim.log 2>&1
	grep -q "RESULT host: FAIL" $(HOST_BUILD)/mutant/$(1)/sim.log
	@echo "RESULT host mutant $(1): caught, $$$$(grep -c ' FAIL ' $(HOST_BUILD)/mutant/$(1)/sim.log) failed checks"
HOST_MUTANTS += host-mutant-$(1)
endef

$(eval $(call host_mutant,session-unchecked,s/end else if (!session_match) begin/end else if (1'b0) begin/))
$(eval $(call host_mutant,session-after-replay,s/end else if (!session_match) begin/end else if (!session_match \&\& !replay_same) begin/))
$(eval $(call host_mutant,open-any-session,s/ && session_match;/;/;s/(open_repeat || session_match)/(1'b1)/))
$(eval $(call host_mutant,open-repeat-refused,s/open_repeat    <= have_open && /open_repeat    <= 1'b0 \&\& /))
$(eval $(call host_mutant,open-keeps-last,/DECIDE && open_runs/$(COMMA)+2s/have_last     <= 1'b0/have_last     <= have_last/))
$(eval $(call host_mutant,open-keeps-last-sequence,/DECIDE && open_runs/$(COMMA)+2s/last_sequence <= '0/last_sequence <= last_sequence/))
$(eval $(call host_mutant,first-open-session-one,s/? 16'd1 : command_sequence\[15:0\]/? 16'd1 : 16'd1/))
$(eval $(call host_mutant,session-wraps-to-zero,s/(session == 16'hFFFF) ? 16'd1 : /(session == 16'hFFFF) ? 16'd0 : /))

.PHONY: host-mutants $(HOST_MUTANTS)

host-mutants: $(HOST_MUTANTS)
	@echo "RESULT host mutants: every copy caught"
