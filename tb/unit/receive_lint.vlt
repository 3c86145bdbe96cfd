`verilator_config
// The reset synchronizer's chain starts from its configuration value
lint_off -rule PROCASSINIT -file "*/rtl/common/reset_sync.sv"
