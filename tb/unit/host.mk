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
