# Line coverage of rtl/ from the CI cases of the top-level testbench and the unit testbenches

COVERAGE_BUILD   ?= $(BUILD)/coverage
COVERAGE_DATA    := $(COVERAGE_BUILD)/data
COVERAGE_MINIMUM ?= 90
COVERAGE_TOP_TARGET ?= 90
COVERAGE_FLAGS   := --coverage-line

# Testbench tops the unit hook is bound into, and the unit targets that run them
COVERAGE_TOPS := capture_tb interp_lane_tb gather_row_tb host_tb link_tx_tb map_engine_tb \
                 det_receiver_tb line_buffer_tb line_window_tb stats_tb
COVERAGE_UNITS := capture-nominal capture-corners interp-unit gather-cases unit-host unit-link \
                  map-unit-17 map-unit-21 receive-tests stats-run
COVERAGE_UNIT_BUILDS := capture gather host link map receive stats

# Every run writes its own file, named after its process, because several runs of one binary
# share a working folder. The hook also writes the file at the end, which the top-level
# testbench's own main does not do. $(1) is the folder of the files.
define coverage_hook
module coverage_hook;
  initial $$c("Verilated::threadContextp()->coverageFilename(\"$(abspath $(1))/run_\" + std::to_string(getpid()) + \"_\" + std::to_string(time(nullptr)) + \".dat\");");
  final $$c("Verilated::threadContextp()->coveragep()->write();");
endmodule
$(foreach top,$(COVERAGE_TOPS),
bind $(top) coverage_hook coverage_hook_instance();)
endef

# The top-level hook writes to one folder per knot grid (k17, k21) below $(1), or below
# TB_COVERAGE_DIR where a run sets it, which keeps the self-tests' runs out of the figures.
define coverage_top_hook
module coverage_hook;
  initial $$c("{ const char* folder = std::getenv(\"TB_COVERAGE_DIR\"); Verilated::threadContextp()->coverageFilename(std::string(folder ? folder : \"$(abspath $(1))\") + \"/k\" + std::to_string(", asm_pkg::KNOTS, ") + \"/run_\" + std::to_string(getpid()) + \"_\" + std::to_string(time(nullptr)) + \".dat\"); }");
  final $$c("Verilated::threadContextp()->coveragep()->write();");
endmodule
bind tb_top coverage_hook coverage_hook_instance();
endef

.PHONY: coverage coverage-top coverage-sim coverage-units coverage-report

# The folder is made within the expansion, because make expands the whole recipe before it runs
$(COVERAGE_BUILD)/hook_top.sv: tb/coverage.mk
	$(shell mkdir -p $(@D))$(file >$@,$(call coverage_top_hook,$(COVERAGE_DATA)/top))

$(COVERAGE_BUILD)/hook_unit.sv: tb/coverage.mk
	$(shell mkdir -p $(@D))$(file >$@,$(call coverage_hook,$(COVERAGE_DATA)/unit))

# Top level: the images of both knot grids built with coverage
COVERAGE_TOP_ARGS = TB_DUT=coverage TB_DUT_SRC="$(SIM_LIB) $(RTL) $(COVERAGE_BUILD)/hook_top.sv" \
  TB_DEFINES="$(COVERAGE_FLAGS)" TB_OUT=$(COVERAGE_BUILD)/top
COVERAGE_TOP_CLEAR = rm -rf $(COVERAGE_DATA)/top $(COVERAGE_DATA)/selftest && \
  mkdir -p $(COVERAGE_DATA)/top/k17 $(COVERAGE_DATA)/top/k21 $(COVERAGE_DATA)/selftest/k17 $(COVERAGE_DATA)/selftest/k21

# The CI cases alone. A failing case still counts its lines, because the top-level simulation
# check reports it.
coverage-top: $(COVERAGE_BUILD)/hook_top.sv
	$(COVERAGE_TOP_CLEAR)
	$(MAKE) --no-print-directory tb-run $(COVERAGE_TOP_ARGS) CASE="$(TB_CASES)" \
	  || echo "coverage: top-level cases failed, their lines still count"

# The top-level simulation of CI on the coverage images: the cases, whose lines count, then the
# checker's self-tests, whose runs write their counts apart. Either failing fails the target.
coverage-sim: $(COVERAGE_BUILD)/hook_top.sv
	$(COVERAGE_TOP_CLEAR)
	$(MAKE) --no-print-directory tb-selfcheck
	status=0; \
	$(MAKE) --no-print-directory tb-run $(COVERAGE_TOP_ARGS) CASE="$(TB_CASES)" || status=1; \
	TB_COVERAGE_DIR=$(abspath $(COVERAGE_DATA)/selftest) \
	  $(MAKE) --no-print-directory tb-selftest $(COVERAGE_TOP_ARGS) || status=1; \
	exit $$status

# Unit testbenches in their own build folders, without their planted bugs, built again each time
# because the fragments' rules do not know the hook. A failing unit testbench fails the target but
# leaves the others to run (-k), so that their counts still reach the report.
coverage-units: $(COVERAGE_BUILD)/hook_unit.sv
	rm -rf $(COVERAGE_DATA)/unit $(addprefix $(COVERAGE_BUILD)/,$(COVERAGE_UNIT_BUILDS))
	mkdir -p $(COVERAGE_DATA)/unit
	$(MAKE) -k --no-print-directory $(COVERAGE_UNITS) \
	  UNIT_VFLAGS="$(COVERAGE_FLAGS) $(abspath $(COVERAGE_BUILD)/hook_unit.sv)" \
	  CAPTURE_BUILD=$(COVERAGE_BUILD)/capture GATHER_BUILD=$(COVERAGE_BUILD)/gather \
	  HOST_BUILD=$(COVERAGE_BUILD)/host LINK_BUILD=$(COVERAGE_BUILD)/link MAP_BUILD=$(COVERAGE_BUILD)/map \
	  RECEIVE_BUILD=$(COVERAGE_BUILD)/receive STATS_BUILD=$(COVERAGE_BUILD)/stats

# Tables of rtl/ from a merged LCOV file, worst first: per file, or per unit (folder of rtl/) with
# by_unit set. A line counts once however many instances and runs reach it, and a file without any
# coverage point is listed apart. With target set, the total is compared with it but the exit
# status is left alone.
define COVERAGE_REPORT_TEXT
BEGIN { count = split(rtl, names, " "); for (i = 1; i <= count; i++) wanted[names[i]] = 1 }
/^SF:/ { file = substr($$0, 4); if (index(file, root) == 1) file = substr(file, length(root) + 1); next }
/^DA:/ && (file in wanted) {
  split(substr($$0, 4), field, ",")
  key = file SUBSEP field[1]
  if (!(key in seen)) { seen[key] = 1; lines[file]++ }
  if (field[2] > 0 && !(key in hit)) { hit[key] = 1; covered[file]++ }
}
END {
  listed = 0
  for (i = 1; i <= count; i++) {
    name = names[i]
    if (!(name in lines)) { missing = missing "  " name "\n"; continue }
    group = name
    if (by_unit) { split(name, part, "/"); group = part[2] }
    if (!(group in group_lines)) { listed++; order[listed] = group }
    group_lines[group] += lines[name]; group_covered[group] += covered[name]
    all_lines += lines[name]; all_covered += covered[name]
  }
  for (i = 1; i <= listed; i++) share[order[i]] = 100 * group_covered[order[i]] / group_lines[order[i]]
  total = all_lines ? 100 * all_covered / all_lines : 0
  for (i = 2; i <= listed; i++)
    for (j = i; j > 1 && share[order[j]] < share[order[j - 1]]; j--) { t = order[j]; order[j] = order[j - 1]; order[j - 1] = t }
  printf "%s\n", label
  printf "%-40s %7s %7s %9s %7s\n", by_unit ? "unit" : "file", "lines", "covered", "uncovered", "percent"
  for (i = 1; i <= listed; i++) {
    name = order[i]
    printf "%-40s %7d %7d %9d %6.1f%%\n", name, group_lines[name], group_covered[name],
           group_lines[name] - group_covered[name], share[name]
  }
  if (missing != "") printf "files without coverage points:\n%s", missing
  if (target != "") {
    printf "RESULT %s: %d of %d lines, %.1f%% (target %s%%): %s\n", label, all_covered, all_lines, total, target,
           (total >= target ? "met" : "not met")
    exit 0
  }
  printf "RESULT %s: %d of %d lines, %.1f%% (minimum %s%%): %s\n", label, all_covered, all_lines, total, minimum,
         (total >= minimum ? "PASS" : "FAIL")
  exit (total >= minimum ? 0 : 1)
}
endef

$(COVERAGE_BUILD)/report.awk: tb/coverage.mk
	$(shell mkdir -p $(@D))$(file >$@,$(COVERAGE_REPORT_TEXT))

COVERAGE_AWK = awk -v root="$(CURDIR)/" -v minimum=$(COVERAGE_MINIMUM) -v rtl="$(RTL)" -f $(COVERAGE_BUILD)/report.awk

# Lines of rtl/ with a coverage point from the data that coverage-top (or coverage-sim) and
# coverage-units wrote: the top-level testbench alone for each image and for both, against
# the release target, and merged with the unit testbenches, against the minimum
coverage-report: $(COVERAGE_BUILD)/report.awk
	@for folder in top/k17 top/k21 unit; do \
	  test -n "$$(ls $(COVERAGE_DATA)/$$folder 2>/dev/null)" \
	    || { echo "coverage: no data in $(COVERAGE_DATA)/$$folder"; exit 1; }; \
	done
	verilator_coverage --write $(COVERAGE_BUILD)/top_k17.dat $(COVERAGE_DATA)/top/k17/*.dat
	verilator_coverage --write-info $(COVERAGE_BUILD)/top_k17.info $(COVERAGE_BUILD)/top_k17.dat
	verilator_coverage --write $(COVERAGE_BUILD)/top_k21.dat $(COVERAGE_DATA)/top/k21/*.dat
	verilator_coverage --write-info $(COVERAGE_BUILD)/top_k21.info $(COVERAGE_BUILD)/top_k21.dat
	verilator_coverage --write $(COVERAGE_BUILD)/top.dat $(COVERAGE_DATA)/top/k*/*.dat
	verilator_coverage --write-info $(COVERAGE_BUILD)/top.info $(COVERAGE_BUILD)/top.dat
	verilator_coverage --write $(COVERAGE_BUILD)/merged.dat $(COVERAGE_DATA)/top/k*/*.dat $(COVERAGE_DATA)/unit/*.dat
	verilator_coverage --write-info $(COVERAGE_BUILD)/merged.info $(COVERAGE_BUILD)/merged.dat
	verilator_coverage --annotate $(COVERAGE_BUILD)/annotated --annotate-min 1 $(COVERAGE_BUILD)/merged.dat \
	  > $(COVERAGE_BUILD)/annotate.log
	verilator_coverage --annotate $(COVERAGE_BUILD)/annotated_top --annotate-min 1 $(COVERAGE_BUILD)/top.dat \
	  > $(COVERAGE_BUILD)/annotate_top.log
	verilator_coverage --annotate $(COVERAGE_BUILD)/annotated_top_k21 --annotate-min 1 $(COVERAGE_BUILD)/top_k21.dat \
	  > $(COVERAGE_BUILD)/annotate_top_k21.log
	@$(COVERAGE_AWK) -v by_unit=1 -v target=$(COVERAGE_TOP_TARGET) -v label="top-level testbench alone, 21-knot image" \
	  $(COVERAGE_BUILD)/top_k21.info > $(COVERAGE_BUILD)/report.txt
	@$(COVERAGE_AWK) -v by_unit=1 -v target=$(COVERAGE_TOP_TARGET) -v label="top-level testbench alone, 17-knot image" \
	  $(COVERAGE_BUILD)/top_k17.info >> $(COVERAGE_BUILD)/report.txt
	@$(COVERAGE_AWK) -v by_unit=1 -v target=$(COVERAGE_TOP_TARGET) -v label="top-level testbench alone, both images" \
	  $(COVERAGE_BUILD)/top.info >> $(COVERAGE_BUILD)/report.txt
	@$(COVERAGE_AWK) -v label="line coverage of rtl/, top level and unit testbenches merged" \
	  $(COVERAGE_BUILD)/merged.info >> $(COVERAGE_BUILD)/report.txt; status=$$?; cat $(COVERAGE_BUILD)/report.txt; \
	  exit $$status

# Everything from scratch: the images and unit testbenches built with coverage, the CI cases run
coverage:
	rm -rf $(COVERAGE_BUILD)
	$(MAKE) --no-print-directory coverage-top coverage-units
	$(MAKE) --no-print-directory coverage-report
