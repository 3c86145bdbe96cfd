# Synthesis of the whole image for the LFE5U-85F
yosys -import

set top assembler_top

# Knot grid from the build setting KNOTS, passed by make
if {![info exists ::env(ASM_KNOTS)] || $::env(ASM_KNOTS) ni {17 21}} {
  error "ASM_KNOTS must be 17 or 21 (make sets it from KNOTS)"
}
set knots $::env(ASM_KNOTS)

set build build/synth/k$knots
if {[info exists ::env(SYNTH_OUT)]} { set build $::env(SYNTH_OUT) }
file mkdir $build
set package rtl/common/asm_pkg.sv
set sources [lsort [split [string trim [exec find rtl -name *.sv]] "\n"]]
set sources [concat [list $package] [lsearch -all -inline -not -exact $sources $package]]
set library [file join [exec yosys-config --datdir] ecp5 cells_bb.v]

read_slang -v $library {*}$sources --top $top -D ASM_KNOTS=$knots
hierarchy -top $top
synth_ecp5 -nowidelut -top $top -json $build/$top.json
tee -o $build/utilisation.txt stat
