# Top-level testbench: Verilator build of tb/tb_top.sv with its C++ main, and the case runs
# TB_DUT picks the design sources: rtl (default) or netlist. Any other name takes TB_DUT_SRC as given.

TB_DUT      ?= rtl
TB_OUT      ?= $(BUILD)/tb/$(TB_DUT)
TB_CASES    ?= $(sort $(dir $(wildcard tests/cases/*/case.json)))
TB_WALL     ?= 1500
TB_JOBS     ?= 8
TB_BUILD_JOBS ?= 8
TB_ARGS     ?=
TB_SMOKE_ROWS ?= 2
TB_SMOKE_CASE ?= tests/cases/identity$(if $(filter 21,$(KNOTS)),_k21)
TB_LONG_CASES ?= rotation_full rotation_full_k21 rotation_full_reverse rotation_full_reverse_k21 line_rate line_rate_k21
TB_LONG_DIR ?= $(BUILD)/cases
TB_LONG_WALL ?= 7200
TB_NETLIST  ?= $(BUILD)/netlist/k$(KNOTS)/$(TOP)_netlist.v
TB_NETLIST_RTL ?=
PYTHON      ?= python3

TB_SV       := tb/tb_public.vlt tb/models/sdram_model.sv tb/tb_top.sv
TB_CXX      := tb/tb_main.cpp tb/tb_case.cpp tb/tb_link.cpp tb/tb_host.cpp tb/tb_host_commands.cpp \
               tb/tb_stats.cpp tb/tb_capture.cpp tb/tb_leds.cpp
TB_HEADERS  := $(wildcard tb/*.h)
TB_VFLAGS    = --cc --exe --build --vpi --timing -O3 --x-assign fast --x-initial fast \
               -Wno-fatal -Wno-lint -Wno-style -Wno-MULTITOP -Wno-TIMESCALEMOD \
               --top-module tb_top -CFLAGS "-std=c++17" -MAKEFLAGS "$(TB_CXX_OPT)" --build-jobs $(TB_BUILD_JOBS)
TB_DEFINES  ?=
TB_CXX_OPT  ?= OPT_FAST=-O2 OPT_SLOW=-O1 OPT_GLOBAL=-O2

ifeq ($(TB_DUT),netlist)
TB_YOSYS_LIB := $(shell yosys-config --datdir 2>/dev/null)
# Yosys' cells_sim.v declares DP16KD as an empty black box, whose outputs are never driven, so
# only its logic cell models are taken and the block RAM model comes from sim/ecp5
TB_DUT_SRC  := $(RTL_PKG) $(TB_NETLIST) $(TB_NETLIST_RTL) $(TB_YOSYS_LIB)/ecp5/common_sim.vh \
               $(TB_YOSYS_LIB)/ecp5/ccu2c_sim.vh $(TB_YOSYS_LIB)/simcells.v $(SIM_LIB)
TB_DEFINES  += +define+TB_NETLIST +incdir+$(TB_YOSYS_LIB)/ecp5
# A netlist of about a million lines would take hours of C++ optimization for a run of seconds
TB_CXX_OPT  := OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O1
TB_RUN_FLAGS := --smoke $(TB_SMOKE_ROWS)
else ifeq ($(TB_DUT),rtl)
TB_DUT_SRC  := $(SIM_LIB) $(RTL)
TB_RUN_FLAGS :=
endif

.PHONY: tb-build tb-run sim-ci tb-selftest tb-selfcheck tb-smoke tb-long

# One image per knot grid, in its own folder under TB_OUT (k17, k21). Every case runs on the image
# of the knot count in its case.json, and a target builds only the images its cases need.
tb_image    = $(TB_OUT)/k$(1)/Vtb_top
case_knots  = $(or $(sort $(shell sed -n 's/^ *"knots": *\([0-9]*\).*/\1/p' /dev/null $(addsuffix /case.json,$(1)))),17)
case_images = $(foreach knots,$(call case_knots,$(1)),$(call tb_image,$(knots)))

TB_SELFCHECK := $(BUILD)/tb/tb_selfcheck

$(TB_SELFCHECK): tb/tb_selfcheck.cpp tb/tb_link.cpp $(TB_HEADERS)
	@mkdir -p $(dir $@)
	c++ -O2 -std=c++17 -o $@ tb/tb_selfcheck.cpp tb/tb_link.cpp

tb-selfcheck: $(TB_SELFCHECK)
	$(TB_SELFCHECK)

$(TB_OUT)/k%/Vtb_top: $(TB_DUT_SRC) $(TB_SV) $(TB_CXX) $(TB_HEADERS) tb/tb.mk
	@case "$*" in 17|21) ;; *) echo "no image for $* knots, only 17 and 21"; exit 1 ;; esac
	@mkdir -p $(@D)
	verilator $(TB_VFLAGS) $(TB_DEFINES) +define+ASM_KNOTS=$* -Mdir $(@D) -o Vtb_top \
	  $(TB_DUT_SRC) $(TB_SV) $(abspath $(TB_CXX)) > $(@D)/build.log 2>&1 \
	  || { tail -40 $(@D)/build.log; exit 1; }

tb-build: $(call tb_image,17) $(call tb_image,21)

TB_RUNNER = $(PYTHON) tb/run_cases.py --binary $(call tb_image,17) --binary-k21 $(call tb_image,21)

tb-run: $(call case_images,$(CASE))
	@test -n "$(CASE)" || { echo "give CASE=tests/cases/NAME"; exit 1; }
	$(TB_RUNNER) --log-dir $(TB_OUT)/run --wall $(TB_WALL) --jobs $(TB_JOBS) \
	  -- $(TB_RUN_FLAGS) $(TB_ARGS) -- $(CASE)

sim-ci: tb-selfcheck $(call case_images,$(TB_CASES))
	$(TB_RUNNER) --log-dir $(TB_OUT)/run --wall $(TB_WALL) --jobs $(TB_JOBS) \
	  --selftest -- $(TB_RUN_FLAGS) $(TB_ARGS) -- $(TB_CASES)

tb-selftest: $(call case_images,$(TB_CASES))
	$(TB_RUNNER) --log-dir $(TB_OUT)/run --wall $(TB_WALL) --jobs $(TB_JOBS) \
	  --selftest --selftest-only -- $(TB_RUN_FLAGS) $(TB_ARGS) -- $(TB_CASES)

tb-smoke:
	$(MAKE) tb-run TB_DUT=netlist CASE="$(TB_SMOKE_CASE)"

# Full-length runs, outside CI: the long cases are generated into the build tree first
tb-long: tb-build
	$(PYTHON) model/generate_cases.py --out $(TB_LONG_DIR) $(TB_LONG_CASES)
	$(TB_RUNNER) --log-dir $(TB_OUT)/run --wall $(TB_LONG_WALL) --jobs $(TB_JOBS) \
	  -- --row-limit 560 $(TB_ARGS) -- $(addprefix $(TB_LONG_DIR)/,$(TB_LONG_CASES))

# Scheduler trace of every case against the model's schedule, outside CI. The K = 21 cases run
# on their own trace build, because the row setup streams more knot words there.
TB_TRACE_OUT     := $(BUILD)/tb/trace
TB_TRACE_OUT_K21 := $(BUILD)/tb/trace_k21
TB_TRACE_CASES   ?= $(TB_CASES)

$(TB_TRACE_OUT)/Vtb_top: $(SIM_LIB) $(RTL) $(TB_SV) $(TB_CXX) $(TB_HEADERS) tb/tb.mk
	@mkdir -p $(TB_TRACE_OUT)
	verilator $(TB_VFLAGS) +define+TB_ROW_TRACE +define+ASM_KNOTS=17 -Mdir $(TB_TRACE_OUT) -o Vtb_top \
	  $(SIM_LIB) $(RTL) $(TB_SV) $(abspath $(TB_CXX)) > $(TB_TRACE_OUT)/build.log 2>&1 \
	  || { tail -40 $(TB_TRACE_OUT)/build.log; exit 1; }

$(TB_TRACE_OUT_K21)/Vtb_top: $(SIM_LIB) $(RTL) $(TB_SV) $(TB_CXX) $(TB_HEADERS) tb/tb.mk
	@mkdir -p $(TB_TRACE_OUT_K21)
	verilator $(TB_VFLAGS) +define+TB_ROW_TRACE +define+ASM_KNOTS=21 -Mdir $(TB_TRACE_OUT_K21) -o Vtb_top \
	  $(SIM_LIB) $(RTL) $(TB_SV) $(abspath $(TB_CXX)) > $(TB_TRACE_OUT_K21)/build.log 2>&1 \
	  || { tail -40 $(TB_TRACE_OUT_K21)/build.log; exit 1; }

tb-trace: $(TB_TRACE_OUT)/Vtb_top $(TB_TRACE_OUT_K21)/Vtb_top
	$(PYTHON) tb/row_trace.py --binary $(TB_TRACE_OUT)/Vtb_top --binary-k21 $(TB_TRACE_OUT_K21)/Vtb_top \
	  --log-dir $(TB_TRACE_OUT)/run --jobs $(TB_JOBS) $(TB_TRACE_CASES)

# Full-depth capture, outside CI: two slots of CAPTURE_FULL_LINES lines at 6.4 us, case written to the build tree.
# tb-capture-full runs it without a stripe. tb-capture-full-stripe runs it beside a stripe of one row per line
# period on both links, every row checked bit for bit and on time, and reads the first and last five records
# and every 1,000th record of each slot over Ethernet.
CAPTURE_FULL_LINES ?= 61680
CAPTURE_FULL_WALL  ?= 14400
CAPTURE_FULL_CASE  := capture_full$(if $(filter 21,$(KNOTS)),_k21)
CAPTURE_STRIPE_CASE := capture_full_stripe$(if $(filter 21,$(KNOTS)),_k21)
CAPTURE_STRIPE_WALL ?= 21600

.PHONY: tb-capture-full tb-capture-full-stripe
tb-capture-full: $(call tb_image,$(KNOTS))
	$(PYTHON) model/generate_cases.py --out $(TB_LONG_DIR) --capture-lines $(CAPTURE_FULL_LINES) $(CAPTURE_FULL_CASE)
	$(TB_RUNNER) --log-dir $(TB_OUT)/run --wall $(CAPTURE_FULL_WALL) --jobs 1 \
	  -- $(TB_ARGS) -- $(TB_LONG_DIR)/$(CAPTURE_FULL_CASE)

tb-capture-full-stripe: $(call tb_image,$(KNOTS))
	$(PYTHON) model/generate_cases.py --out $(TB_LONG_DIR) --capture-lines $(CAPTURE_FULL_LINES) $(CAPTURE_STRIPE_CASE)
	$(TB_RUNNER) --log-dir $(TB_OUT)/run --wall $(CAPTURE_STRIPE_WALL) --jobs 1 \
	  -- --row-limit 560 $(TB_ARGS) -- $(TB_LONG_DIR)/$(CAPTURE_STRIPE_CASE)

# Broken copies of the host engine against the session cases, outside CI. Each copy must fail
# at least one case, and the run must reach its summary.
TB_SESSION_CASES ?= tests/cases/host_restart $(wildcard tests/cases/session_*)
TB_MUTANT_OUT    := $(BUILD)/tb/host_mutant
TB_COMMA         := ,

define tb_host_mutant
tb-host-mutant-$(1): $(SIM_LIB) $(RTL) $(TB_SV) $(TB_CXX) $(TB_HEADERS)
	@rm -rf $(TB_MUTANT_OUT)/$(1) && mkdir -p $(TB_MUTANT_OUT)/$(1)
	sed -e "$(2)" rtl/host/host_engine.sv > $(TB_MUTANT_OUT)/$(1)/host_engine.sv
	! cmp -s rtl/host/host_engine.sv $(TB_MUTANT_OUT)/$(1)/host_engine.sv
	verilator $(TB_VFLAGS) +define+ASM_KNOTS=17 -Mdir $(TB_MUTANT_OUT)/$(1) -o Vtb_top \
	  $(subst rtl/host/host_engine.sv,$(TB_MUTANT_OUT)/$(1)/host_engine.sv,$(SIM_LIB) $(RTL)) $(TB_SV) \
	  $(abspath $(TB_CXX)) > $(TB_MUTANT_OUT)/$(1)/build.log 2>&1 || { tail -20 $(TB_MUTANT_OUT)/$(1)/build.log; exit 1; }
	! $(PYTHON) tb/run_cases.py --binary $(TB_MUTANT_OUT)/$(1)/Vtb_top --log-dir $(TB_MUTANT_OUT)/$(1)/run \
	  --wall $(TB_WALL) --jobs $(TB_JOBS) -- -- $(TB_SESSION_CASES) > $(TB_MUTANT_OUT)/$(1)/run.log 2>&1
	grep -q "^SUMMARY top-level simulation: .* [1-9][0-9]* failed" $(TB_MUTANT_OUT)/$(1)/run.log
	@echo "RESULT tb host mutant $(1): caught by" \
	  $$$$(grep "^RESULT tb case=.* FAIL" $(TB_MUTANT_OUT)/$(1)/run.log | sed 's/RESULT tb case=\([^ ]*\).*/\1/')
TB_HOST_MUTANTS += tb-host-mutant-$(1)
endef

$(eval $(call tb_host_mutant,session-unchecked,s/end else if (!session_match) begin/end else if (1'b0) begin/))
$(eval $(call tb_host_mutant,session-after-replay,s/end else if (!session_match) begin/end else if (!session_match \&\& !replay_same) begin/))
$(eval $(call tb_host_mutant,open-any-session,s/ && session_match;/;/;s/(open_repeat || session_match)/(1'b1)/))
$(eval $(call tb_host_mutant,open-repeat-refused,s/open_repeat    <= have_open && /open_repeat    <= 1'b0 \&\& /))
$(eval $(call tb_host_mutant,open-keeps-last-sequence,/DECIDE && open_runs/$(TB_COMMA)+2s/last_sequence <= '0/last_sequence <= last_sequence/))
$(eval $(call tb_host_mutant,first-open-session-one,s/? 16'd1 : command_sequence\[15:0\]/? 16'd1 : 16'd1/))

.PHONY: tb-host-mutants $(TB_HOST_MUTANTS)

tb-host-mutants: $(TB_HOST_MUTANTS)
	@echo "RESULT tb host mutants: every copy caught"
