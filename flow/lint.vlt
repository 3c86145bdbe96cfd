`verilator_config
// Primitive models are behavioural and not held to the RTL rules
lint_off -file "*/sim/ecp5/*"
