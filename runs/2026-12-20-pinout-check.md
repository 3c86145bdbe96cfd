# Pinout check: first place and route of the pin and clock plan

The top level was synthesized with a stand-in core and a stand-in link
transmitter, both holding only enough logic to keep every pin, deserializer,
serializer and clock in use, and placed and routed on the LFE5U-85F-8 in
CABGA756 with `constraints/assembler.lpf`. The question was whether the
detector forwarded clocks reach their edge clocks from the PCLK pins, whether
the link edge clocks reach banks 7 and 2 from the upper corner PLLs, and
whether the four CLKDIVF blocks can all be used.

```
yosys: read_slang --blackboxed-module <each ECP5 primitive> sim/ecp5/*.sv rtl/... ; synth_ecp5 -nowidelut -top assembler_top
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --lpf constraints/assembler.lpf --placer static --json top_stub.json
```

## First run

```
Info: Promoted 'link_eclk[0]' to bank 7 ECLK0.
Info: Promoted 'link_eclk[1]' to bank 2 ECLK0.
Info: Promoted 'det_eclk[0]' to bank 6 ECLK0.
Info: Promoted 'det_eclk[1]' to bank 3 ECLK0.
ERROR: failed to route bank 3 ECLK0 to X126/Y46/CLKDIV0.CLKI
```

nextpnr gives the first edge clock it meets in a bank index 0 and ignores any
placement given to the ECLKSYNCB. Every bank has only one edge clock here, so
all four became ECLK0, while CLKDIV_L0 and CLKDIV_R0 are the only dividers that
take index 0. The plan needs the detector and the link of one side on
different indices, and the tool could not be told so directly.

## Fix

On the left, link A's PLL output now passes through the left ECLKBRIDGECS.
Its synchronizer (BRGECLKSYNC1) drives edge clock 1, and nextpnr assigns the
index from the bridge side, so link A lands on bank 7 ECLK1 and CLKDIV_L1
whatever the cell order. The first try tied the bridge's unused input to
ground and failed with `Unable to route edge clock source '$PACKER_GND_NET'
to pin ...u_bridge.CLK1 using dedicated routing`, so both bridge inputs now
take the PLL output.

The right bridge can only drive edge clock 0, so it cannot help there. Link
B's frame pair moved to bank 3 (R27/T27, PR50A), next to bank 2, which gives
bank 3 two edge clocks. nextpnr promotes the link clocks before the detector
clocks, so link B takes ECLK0 in banks 2 and 3 (bank 3 by the neighbour
connection) and detector B takes bank 3 ECLK1 and CLKDIV_R1. Detector B's
data lanes shifted down one pair to make room.

| Item | First run | Final |
|---|---|---|
| Detector A edge clock | PCLKT6_1, ECLKSYNC0_BK6, bank 6 ECLK0 | same, CLKDIV_L0 |
| Link A edge clock | UL PLL CLKOP, bank 7 ECLK0 | UL PLL CLKOP, ECLKBRIDGECS1, BRGECLKSYNC1, bank 7 ECLK1, CLKDIV_L1 |
| Link B edge clock | UR PLL CLKOP, bank 2 ECLK0 | UR PLL CLKOP, ECLKSYNC0_BK2, banks 2 and 3 ECLK0, CLKDIV_R0 |
| Detector B edge clock | PCLKT3_1, bank 3 ECLK0 | PCLKT3_1, ECLKSYNC1_BK3, bank 3 ECLK1, CLKDIV_R1 |
| Link B frame pair | bank 2, H27/H28 | bank 3, R27/T27 |
| Result | packing failed | routed, no warnings |

## Final run

```
Info:     Derived frequency constraint of 90.0 MHz for net core_clk
Info:     Derived frequency constraint of 240.0 MHz for net link_eclk[0]
Info:     Derived frequency constraint of 120.0 MHz for net link_clk[0]
Info:     Derived frequency constraint of 80.0 MHz for net det_clk[0]
Info:     Derived frequency constraint of 125.0 MHz for net sdram_rd_clk
Info: 	             EHXPLLL:       3/      4    75%
Info: 	             CLKDIVF:       4/      4   100%
Info: 	        ECLKBRIDGECS:       1/      2    50%
Info: Max frequency for clock           '$glbnet$link_clk[0]': 229.94 MHz (PASS at 120.02 MHz)
```

The PLLs sit at EHXPLL_UL, EHXPLL_UR and EHXPLL_LL as constrained. The
bitstream configuration shows `PIOA.DIFFRESISTOR 100` on all 20 detector
pins and `BANK.DIFF_REF ON` and `BANK.LVDSO ON` on banks 2, 3, 6 and 7. All
109 ports took their balls.

## Run with the link transmitter

The same flow was repeated with the real link transmitter in place of its
stand-in (8 DP16KD for the two row FIFOs), the SDRAM data pins as released
tristate buffers, and ODDRX1F blocks forwarding `sys_clk` to `sdram_clk` and
`eth_txc`. The edge clocks were promoted exactly as above, and routing
finished with no warnings.

```
Info: Promoted 'link_eclk[1]' to bank 3 ECLK0.
Info: Promoted 'det_eclk[1]' to bank 3 ECLK1.
Info: 	          TRELLIS_IO:     109/    365    29%
Info: 	              DP16KD:       8/    208     3%
Info: 	            SIOLOGIC:       2/    141     1%
Info: Max frequency for clock           '$glbnet$link_clk[1]': 166.64 MHz (PASS at 120.02 MHz)
Info: Max frequency for clock           '$glbnet$link_clk[0]': 170.82 MHz (PASS at 120.02 MHz)
```

An earlier build of this run had `assign sdram_dq = 'z`, which yosys read as
undefined and turned into 16 driven outputs. The data pins now go through a
tristate buffer with its enable held low, and the configuration shows them as
`BIDIR_LVCMOS33`.

## What this proved and what it did not

It proved that every ball exists and is placeable with its I/O standard, that
both forwarded clocks reach their ECLKSYNCB over dedicated PCLK routing, that
the upper-left and upper-right PLLs reach banks 7 and 2 (and 3), that all four
dividers are used with the detector and the link of each side on different
indices, and that the three PLLs derive 240, 90, 240, 125 and 125 MHz from
the 25 MHz constraint.

It did not prove anything about timing of the real design. The stand-in core
holds a few hundred LUTs, and no input or output delay constraints exist yet
for the detector, link, SDRAM or RGMII pins. Clock-to-clock paths were not
examined. The right-side fix depends on nextpnr promoting link B's edge
clock before detector B's. If a later netlist reverses the order, packing
stops with `failed to route bank 3 ECLK..`, so it cannot pass silently, but it
must be watched. nextpnr accepts the `BANK n VCCIO` lines without using or
checking them (a deliberate 3.3 V on bank 7 passed), and bank 6, which has
only inputs, gets no `BANK.VCCIO` setting in the configuration. The bank
voltages are therefore checked only by `scripts/pinplan.py`. The 25 MHz
oscillator reaches the upper-left and lower-left PLLs over the primary clock
network, not a dedicated input.
