`verilator_config
// Primitive models are behavioural and not held to the RTL rules
lint_off -file "*/sim/ecp5/*"
// Shared package constants are used by some units only
lint_off -rule UNUSEDPARAM -file "*/rtl/common/asm_pkg.sv"
