# Verilog netlist of the image for gate-level simulation
yosys -import

set top assembler_top

# Knot grid from the build setting KNOTS, passed by make
if {![info exists ::env(ASM_KNOTS)] || $::env(ASM_KNOTS) ni {17 21}} {
  error "ASM_KNOTS must be 17 or 21 (make sets it from KNOTS)"
}
set knots $::env(ASM_KNOTS)

set build build/netlist/k$knots
if {[info exists ::env(NETLIST_DIR)]} { set build $::env(NETLIST_DIR) }
set netlist $build/${top}_netlist.v
if {[info exists ::env(NETLIST_OUT)]} { set netlist $::env(NETLIST_OUT) }
file mkdir $build
set package rtl/common/asm_pkg.sv
set sources [lsort [split [string trim [exec find rtl -name *.sv]] "\n"]]
set sources [concat [list $package] [lsearch -all -inline -not -exact $sources $package]]
set library [file join [exec yosys-config --datdir] ecp5 cells_bb.v]

# Synthesis as in flow/synth.tcl, but with the PHY reset cut from 10 ms to 40 us (1,000 osc
# cycles), because a gate-level run that waits 10 ms before the first frame takes about an hour.
# The release synthesis keeps the default of 250,000.
read_slang -v $library {*}$sources --top $top -D ASM_KNOTS=$knots -G PHY_RESET_CYCLES=1000
hierarchy -top $top
synth_ecp5 -nowidelut -top $top -json $build/$top.json
design -reset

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
