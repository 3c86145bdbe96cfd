# Verilog netlist of the release synthesis for gate-level simulation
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
set json build/synth/k$knots/$top.json
if {[info exists ::env(NETLIST_JSON)]} { set json $::env(NETLIST_JSON) }
file mkdir $build

# The JSON that place and route reads, written out as it is. Nothing is synthesized again,
# and the PHY reset keeps its release length of 10 ms.
read_json $json
hierarchy -top $top
read_verilog -lib -overwrite +/ecp5/cells_sim.v +/ecp5/cells_bb.v
hierarchy -top $top

proc cell_count {file} {
  tee -q -o $file select -count t:*
  set text [read [set channel [open $file]]]
  close $channel
  if {![regexp {(\d+) objects} $text -> count]} { error "no cell count in $file" }
  return $count
}
set cells_in [cell_count $build/cells_json.txt]

# The testbench forces the register request at the host port's outputs, and a
# force on a net that is only an alias never reaches the logic that reads it.
# Every public net is kept and carries no other attribute, and the forced ones
# get one more, so that opt_clean makes them the names the cells connect to.
setattr -unset force_downto -unset abc9_carry -unset single_bit_vector -unset async_reg \
  -unset onehot -unset syn_useioff w:*
setattr -set keep 1 w:*
setattr -set testbench_forced 1 w:u_host.reg_req w:u_host.reg_request
opt_clean -purge

# Renaming nets must leave every cell of the JSON in place
set cells_out [cell_count $build/cells_netlist.txt]
if {$cells_out != $cells_in} {
  error "the netlist has $cells_out cells, the JSON $json has $cells_in"
}
log "netlist cells: $cells_out, the same as in $json"

tee -o [file rootname $netlist]_cells.txt stat
write_verilog -noattr -selected $netlist
