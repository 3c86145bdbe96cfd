# Synthesis of the whole image for the LFE5U-85F
yosys -import

set top assembler_top
set build build/synth
if {[info exists ::env(SYNTH_OUT)]} { set build $::env(SYNTH_OUT) }
file mkdir $build
set package rtl/common/asm_pkg.sv
set sources [lsort [split [string trim [exec find rtl -name *.sv]] "\n"]]
set sources [concat [list $package] [lsearch -all -inline -not -exact $sources $package]]
set library [file join [exec yosys-config --datdir] ecp5 cells_bb.v]

read_slang -v $library {*}$sources --top $top
hierarchy -top $top
synth_ecp5 -nowidelut -top $top -json $build/$top.json
tee -o $build/utilisation.txt stat
