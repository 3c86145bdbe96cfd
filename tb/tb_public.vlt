`verilator_config
// Heartbeat counters that the testbench loads close to their toggle over VPI
public_flat_rw -module "assembler_core" -var "heartbeat"
public_flat_rw -module "assembler_top" -var "sys_heartbeat"
