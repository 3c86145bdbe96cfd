# Map engine unit test: make -f tb/unit/map.mk (from the repository root)

BUILD     ?= build/map/unit
VERILATOR ?= verilator
ICARUS    ?= iverilog
PYTHON    ?= python3

MAP_RTL     := rtl/common/asm_pkg.sv rtl/map/map_pkg.sv rtl/map/core_registers.sv \
               rtl/map/stripe_setup.sv rtl/map/row_setup.sv rtl/map/coord_lane.sv \
               rtl/map/half_engine.sv rtl/map/map_engine.sv
MAP_SOURCES := $(MAP_RTL) tb/unit/map_engine_tb.sv

UNIT_TARGETS += map-unit
.PHONY: map-unit map-unit-17 map-unit-21 map-unit-corrupt map-xcheck

map-unit: map-unit-17 map-unit-21 map-unit-corrupt map-xcheck

$(BUILD)/k%/Vmap_engine_tb: $(MAP_SOURCES)
	mkdir -p $(BUILD)
	$(VERILATOR) --binary --timing -O2 -Wno-fatal -Wno-WIDTHTRUNC -Wno-WIDTHEXPAND \
	  -GKNOTS=$* --top-module map_engine_tb --Mdir $(BUILD)/k$* -o Vmap_engine_tb \
	  $(MAP_SOURCES) > $(BUILD)/k$*.verilator.log 2>&1 || (cat $(BUILD)/k$*.verilator.log; false)

map-unit-17: $(BUILD)/k17/Vmap_engine_tb
	$(PYTHON) tb/unit/map_check.py --simulator $< --knots 17 --work $(BUILD)/run17

map-unit-21: $(BUILD)/k21/Vmap_engine_tb
	$(PYTHON) tb/unit/map_check.py --simulator $< --knots 21 --work $(BUILD)/run21

# The checker must fail when one received quad is altered
map-unit-corrupt: $(BUILD)/k17/Vmap_engine_tb
	! $(PYTHON) tb/unit/map_check.py --simulator $< --knots 17 --work $(BUILD)/corrupt --corrupt

# Four-state run after reset (Icarus)
map-xcheck: $(MAP_RTL) tb/unit/map_xcheck_tb.sv
	mkdir -p $(BUILD)
	$(ICARUS) -g2012 -o $(BUILD)/xcheck -s map_xcheck_tb $(MAP_RTL) tb/unit/map_xcheck_tb.sv \
	  > $(BUILD)/xcheck.build.log 2>&1 || (cat $(BUILD)/xcheck.build.log; false)
	vvp -n $(BUILD)/xcheck > $(BUILD)/xcheck.log
	cat $(BUILD)/xcheck.log
	grep -q '^PASS' $(BUILD)/xcheck.log
