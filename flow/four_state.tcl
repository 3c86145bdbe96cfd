# Flattened image for the four-state run in Icarus, written before technology mapping
yosys -import

set top assembler_top

# Knot grid from the build setting KNOTS, passed by make
if {![info exists ::env(ASM_KNOTS)] || $::env(ASM_KNOTS) ni {17 21}} {
  error "ASM_KNOTS must be 17 or 21 (make sets it from KNOTS)"
}
set knots $::env(ASM_KNOTS)

set build build/four_state/k$knots
if {[info exists ::env(FOUR_STATE_OUT)]} { set build $::env(FOUR_STATE_OUT) }
file mkdir $build
set package rtl/common/asm_pkg.sv
set sources [lsort [split [string trim [exec find rtl -name *.sv]] "\n"]]
set sources [concat [list $package] [lsearch -all -inline -not -exact $sources $package]]
set library [file join [exec yosys-config --datdir] ecp5 cells_bb.v]

# The PHY reset is cut from 10 ms to 40 us, as in the top-level testbench
read_slang -v $library {*}$sources --top $top -D ASM_KNOTS=$knots -G PHY_RESET_CYCLES=1000
hierarchy -top $top

# No opt, memory or mapping pass runs, so every flop without a reset or an
# initial value in the RTL stays without one. Icarus has no model of $bwmux.
yosys proc
flatten
bwmuxmap
opt_clean

tee -o $build/cells.txt stat
write_verilog -noattr $build/${top}_flat.v
