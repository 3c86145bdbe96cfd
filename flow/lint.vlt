`verilator_config
// Primitive models are behavioural and not held to the RTL rules
lint_off -file "*sim/ecp5/*"
// Shared package constants are used by some units only
lint_off -rule UNUSEDPARAM -file "*rtl/common/asm_pkg.sv"
// Power-up value of the reset chain, as the FPGA's flip-flops start
lint_off -rule PROCASSINIT -file "*rtl/common/reset_sync.sv"
// Each map stage takes only its fields of the stripe record and the bits of
// its wide products that the datapath keeps
lint_off -rule UNUSEDSIGNAL -file "*rtl/map/stripe_setup.sv"
lint_off -rule UNUSEDSIGNAL -file "*rtl/map/row_setup.sv"
lint_off -rule UNUSEDSIGNAL -file "*rtl/map/coord_lane.sv"
