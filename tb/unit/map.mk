# Map engine unit test: make -f tb/unit/map.mk (from the repository root)

MAP_BUILD ?= build/map/unit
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

$(MAP_BUILD)/k%/Vmap_engine_tb: $(MAP_SOURCES)
	mkdir -p $(MAP_BUILD)
	$(VERILATOR) --binary --timing -O2 $(UNIT_VFLAGS) -Wno-fatal -Wno-WIDTHTRUNC -Wno-WIDTHEXPAND \
	  -GKNOTS=$* --top-module map_engine_tb --Mdir $(MAP_BUILD)/k$* -o Vmap_engine_tb \
	  $(MAP_SOURCES) > $(MAP_BUILD)/k$*.verilator.log 2>&1 || (cat $(MAP_BUILD)/k$*.verilator.log; false)

map-unit-17: $(MAP_BUILD)/k17/Vmap_engine_tb
	$(PYTHON) tb/unit/map_check.py --simulator $< --knots 17 --work $(MAP_BUILD)/run17

map-unit-21: $(MAP_BUILD)/k21/Vmap_engine_tb
	$(PYTHON) tb/unit/map_check.py --simulator $< --knots 21 --work $(MAP_BUILD)/run21

# The checker must fail when one received quad is altered
map-unit-corrupt: $(MAP_BUILD)/k17/Vmap_engine_tb
	! $(PYTHON) tb/unit/map_check.py --simulator $< --knots 17 --work $(MAP_BUILD)/corrupt --corrupt

# Four-state run after reset (Icarus)
map-xcheck: $(MAP_RTL) tb/unit/map_xcheck_tb.sv
	mkdir -p $(MAP_BUILD)
	$(ICARUS) -g2012 -o $(MAP_BUILD)/xcheck -s map_xcheck_tb $(MAP_RTL) tb/unit/map_xcheck_tb.sv \
	  > $(MAP_BUILD)/xcheck.build.log 2>&1 || (cat $(MAP_BUILD)/xcheck.build.log; false)
	vvp -n $(MAP_BUILD)/xcheck > $(MAP_BUILD)/xcheck.log
	cat $(MAP_BUILD)/xcheck.log
	grep -q '^PASS' $(MAP_BUILD)/xcheck.log
