# Verilog netlist of the synthesized image for gate-level simulation
yosys -import

set top assembler_top
set build build/synth
if {[info exists ::env(SYNTH_OUT)]} { set build $::env(SYNTH_OUT) }
set netlist $build/${top}_netlist.v
if {[info exists ::env(NETLIST_OUT)]} { set netlist $::env(NETLIST_OUT) }

read_json $build/$top.json
hierarchy -top $top
read_verilog -lib -overwrite +/ecp5/cells_sim.v +/ecp5/cells_bb.v
hierarchy -top $top

# The testbench forces the register request at the host port's outputs, and a
# force on a net that is only an alias never reaches the logic that reads it.
# Every public net is kept and carries no other attribute, and the forced ones
# get one more, so that opt_clean makes them the names the cells connect to.
setattr -unset force_downto -unset abc9_carry -unset single_bit_vector -unset async_reg \
  -unset onehot -unset syn_useioff w:*
setattr -set keep 1 w:*
setattr -set testbench_forced 1 w:u_host.reg_req w:u_host.reg_request
opt_clean -purge

tee -o [file rootname $netlist]_cells.txt stat
write_verilog -noattr -selected $netlist
