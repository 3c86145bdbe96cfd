# Smoke test on the synthesized netlist

The whole image was synthesized with `flow/synth.tcl` and written out as a
flat Verilog netlist by `flow/netlist.tcl`. The netlist then ran in the
top-level Verilator testbench (`TB_DUT=netlist`, C++ at `-O0`) on the
`identity` case in smoke mode, which compares the first two rows of each link
with the NumPy model. The target is `make smoke-netlist`. The fix and the
failing runs below are from the RTL of commit a47b344, and the last passing
run from that of commit baa933b.

```
SYNTH_OUT=build/netlist/synth3 yosys -c flow/synth.tcl
make smoke-netlist NETLIST_JSON=build/netlist/synth3/assembler_top.json NETLIST_DIR=build/netlist/final4
```

## Cause of the earlier failure

An earlier trial had every register access and both receivers working, but
no packet left either link, because the start marker of each link's row FIFO
(bit 32, in an x9 EBR) read back 0. The cause lies in the simulation library,
not in the mapping. The `DP16KD` in yosys' `cells_sim.v` is an empty black
box that declares the ports and parameters and drives no output. Verilator
reads those outputs as 0 and Icarus as `z`, so all 97 EBRs of the netlist
read 0. The marker was simply the first lost bit that stopped the output,
because the link transmitter discards words until it sees one.

We found it by synthesizing `link_row_fifo` alone and running its RTL and
its netlist side by side on the same writes, pops and a reset in mid-traffic.
With `cells_sim.v` every head word of the netlist read 0 in Verilator and `z`
in Icarus, while the control outputs matched. With a block RAM model written
from the documented behaviour, the two agreed on every sample in Verilator,
in Icarus, and with random initial values under three seeds. Neither the
initial values nor an RTL construct is involved.

```
cells_sim.v:    words written 8077, read 8070, markers read 4620, mismatching samples 17314
                netlist full 0 valid 1 head 000000000   (Icarus: zzzzzzzzz)
sim/ecp5 model: words written 8077, read 8070, markers read 4620, mismatching samples 0
```

## Fix

The project now has its own `DP16KD` and `MULT18X18D` models in `sim/ecp5`.
They cover the settings that yosys uses in this netlist: 68 EBRs in the
36-bit pseudo dual-port mode, 17 at 18 bits with both ports writing, 10 at 9
bits, 2 at 4 bits, and 92 unregistered multipliers (76 signed, 16 unsigned).
Every other setting stops the simulation with a fatal error, which was seen
for a 1-bit width, an inverted clock, a multiplier register and a rising
shift chain input. The netlist build now takes only the logic cell models
from yosys (`common_sim.vh`, `ccu2c_sim.vh`).

Each RAM shape was also checked alone, as RTL against netlist: a probe RAM of
each width and the true dual-port histogram memory, 13,475 reads of each
shape and 33,401 histogram samples, none different. The same check with one
36-bit lane of the model wired to the wrong data input gave 13,440
mismatches. The multiplier model matched SystemVerilog arithmetic on 200,000
random operand pairs, and failed on all of them with product bit 16
inverted.

A second fault showed up on the way. After the JSON round trip, yosys named
the register request net after the bridge's input (`u_regbus.master_req`),
and `u_host.reg_req`, which the testbench forces, became an alias that no
cell reads. `flow/netlist.tcl` therefore makes the forced nets the names
that the cells connect to.

In netlist mode the testbench instantiates the top without the PHY reset
parameter, which a netlist no longer has, and a smoke run does not fail on
the PHY reset, which stays asserted for its 10 ms.

## Results

| Run | Change from the final setup | Result |
|---|---|---|
| earlier trial | RTL of 18:00, yosys `cells_sim.v` for the EBRs | fail, 0 packets on either link |
| before | yosys `cells_sim.v` for the EBRs | fail, 0 packets, 4 rows missing, 38 SDRAM commands |
| alias | forced nets left as aliases | fail, ID reads FFFFFFFF, 114 register errors, wall time-out |
| planted bug | product bit 16 inverted in the multiplier model | fail, 3,879 mismatching words in 6 rows |
| after | none | pass, 4 rows exact, 0 mismatching words |
| after, commit baa933b | none | pass, 4 rows exact, 0 mismatching words |

```
link A: 2 packets, 2 rows checked (2 exact, 0 as their INVALID packet), 0 mismatching words in 0 rows
link B: 2 packets, 2 rows checked (2 exact, 0 as their INVALID packet), 0 mismatching words in 0 rows
RESULT tb case=identity PASS rows_checked=4 mismatched_words=0 ... worst_row_cycles=524 sim_us=167.0 wall_s=54.7 mode=smoke
```

The Verilator build of the netlist took 8 to 9 minutes on three or four
cores, about 6 of them in single-threaded conversion, and the run about a
minute.

## Not checked

The models follow the documented behaviour, and yosys' mapping agrees with
them, but neither was compared with the vendor's simulation library or a
device. Mixed port widths, the 1 and 2-bit widths, registered multipliers
and the shift chains are not modelled. The smoke test covers two rows a link
of one case at zero delay. The run ends before the SDRAM controller issues a
command and before the 10 ms PHY reset of the release build ends, so the
PHY reset check is left to the RTL runs. The four-state Icarus run of the
full netlist was not done.

## In the committed tree

With the testbench changes that the netlist build needs (the top without
the shortened PHY reset parameter, and no PHY reset check in smoke mode)
and `tb/netlist.mk` included by the Makefile, `make smoke-netlist` on the
synthesis of commit baa933b passed:

```
RESULT tb case=identity PASS rows_checked=4 mismatched_words=0 mismatched_rows=0 missing=0 allowed_missing=42 ... worst_row_cycles=524 sim_us=167.0 wall_s=64.4 mode=smoke
SUMMARY top-level simulation: 1 passed, 0 failed
```

A four-state run of the same netlist in Icarus (`tb/four_state/`) was
tried and did not get past elaboration: `iverilog -g2012` on the 51 MB
netlist with the primitive models was stopped after 30 minutes. The first
attempt stopped at once on two PLL parameters that our model declared as
strings and the netlist gives as integers, which the model now declares as
integers. The four-state run stays open.
