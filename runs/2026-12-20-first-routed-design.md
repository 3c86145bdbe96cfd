# First routed design: the core clock back on a global network

The whole image was placed and routed to the end for the first time, on the
LFE5U-85F-8 in CABGA756 with `constraints/assembler.lpf`. Every clock but
`sys` meets its target on the routed design, the core at 92.96 MHz against
90. Two things made the difference against the earlier runs that never
finished routing: the core clock is on a global network again, and the
units tied to I/O banks and the line buffers have regions.

## The core clock on general routing

The first placements of this session, of a netlist that had gained the
capture unit, gave no useful core figure. The log showed why. nextpnr
promoted nine clocks, but its "Routing globals" step listed only eight, and
`core_clk` was not among them:

```
Info:     routing clock net $glbnet$sys_clk using global 5
Info:     routing clock net $glbnet$det_clk[1] using global 6
Info:     routing clock net $glbnet$det_clk[0] using global 7
Info:     trying dedicated routing for edge clock source u_clock_reset.link_b_pll_clk
```

From nextpnr's source (`ecp5/globals.cc` of the public repository, read,
not checked line by line against the installed 0.11.1), a clock that reaches
anything but a flop, distributed RAM or I/O clock pin (an EBR, a PLL input)
can only use global networks 0 to 7. The DCCAs are taken in the order in
which nextpnr keeps its cells, newest first, so the clocks it promoted
itself come smallest first, and each takes the lowest free network. A clock
that then finds networks 0 to 7 taken is skipped without a message and
routed on general routing. With nine clocks, the small `sdram_rd` (flops and
I/O only) took network 2, and the core clock, the largest and the last,
found none.

The fix is a DCCA on `sdram_rd` in the clock block (design review R26). A
DCCA in the netlist is older than the promoted ones, so it is routed after
them and, reaching only clock pins, takes network 8. `flow/global_check.py`
repeats nextpnr's assignment before every placement and in `make pack`. It
reproduced the lost core clock on the earlier netlist and passes on the
fixed one:

```
global_check: $glbnet$core_clk     left on general routing (reaches DP16KD.CLKA, DP16KD.CLKB)
RuntimeError: global_check: clocks without a global network: $glbnet$core_clk
...
global_check: $glbnet$core_clk     network  7  users  37648  fabric: DP16KD.CLKA, DP16KD.CLKB
global_check: sdram_rd_clk         network  8  users     65  clock pins only
global_check: PASS, every promoted clock has a global network
```

The runs of the previous session (records *First place and route of the
whole design* and *First floorplan attempt*) had eight clocks and the core
on network 7, so this does not explain why they did not finish.

## Runs

All runs used the netlist of commit a47b344 (the DCCA fix), nextpnr 0.11.1
with the static placer, and `--timing-allow-fail`, so that a run with a
failing clock still routes to the end and reports. The floorplan is
`flow/floorplan.py`: `edges` keeps the regions of the receivers, the links,
the host port and the line buffer EBRs, and leaves the engines free; `full`
adds the regions of the half engines and the row control.

| Run | Floorplan | Seed | Router | Outcome |
|---|---|---|---|---|
| q1 | none | 1 | router1 | 164,677 arcs left after 910 s, batches slowing to 57 s; stopped |
| q2 | edges | 1 | router1 | routed in 3,374 s, 79 minutes for the whole run |
| q3 | edges | 2 | router2 | overuse rising from 7,711 to 8,602 wires over iterations 15 to 19; stopped |
| q5 | full | 1 | router1 | 235,944 arcs left after 407 s, batches of 96 s; stopped |
| q6 | none | 2 | router2 | overuse rising from 10,625 to 11,310 wires; stopped |

Router1 on the edges floorplan went through the arcs at a steady pace and
finished with no overuse:

```
Info:     343000 |    78479     260841 |  366   634 |     63758|       8.66    1313.67|
Info:     473000 |   125745     340837 |  526   473 |     27149|      12.44    2730.61|
Info:     557330 |   156884     391786 |   16   273 |         0|       2.25    3374.31|
Info: Routing complete.
```

router2's congestion map of q3 put the overused wires in the middle band of the
die, around the line buffer EBR rows and the multiplier rows, and the
most congested nets were the gathers' beamlet selects (`c_select`, fanout
144 each), which gate the line buffer read data into the two ports.

## Routed figures (q2)

| Clock | Target | Placement estimate | Routed |
|---|---|---|---|
| core | 90 MHz | 65.1 | 92.96 |
| det_clk A | 80 MHz | 105.6 | 127.80 |
| det_clk B | 80 MHz | 88.7 | 113.65 |
| link_clk A | 120 MHz | 139.3 | 157.36 |
| link_clk B | 120 MHz | 127.2 | 152.51 |
| sys | 125 MHz | 69.9 | **91.86** |
| sdram_rd | 125 MHz | 214.8 | 188.15 |
| eth_rx | 125 MHz | 195.5 | 185.46 |
| osc | 25 MHz | 197.4 | 230.95 |

The placer's estimates were far below the routed figures for the core and
`sys`, so an estimate alone is a poor guide to whether a floorplan helps.

| Resource | Used | Available |
|---|---|---|
| TRELLIS_COMB (LUT4, carry, RAM) | 52,915 | 83,640 |
| TRELLIS_FF | 49,257 | 83,640 |
| DP16KD | 97 | 208 |
| MULT18X18D | 92 | 156 |
| EHXPLLL | 3 | 4 |
| CLKDIVF | 4 | 4 |
| DCCA | 9 | 56 |

The bitstream packed (`ecppack`). The placement picture is
`2026-12-20-routed-edges-seed1.png`.

## Worst paths

The core's worst path (10.76 ns, 1.48 ns of it logic) runs through the
core register block, from the held request's address through the decode
of the shadow set to the clock enable of the shadow write data. Its cells
lie spread between y = 16 and y = 57, so nearly all of it is routing.

```
Info:   clk-to-q  0.40  0.40 Source u_core.u_registers.request_TRELLIS_FF_Q_41.Q
Info:    routing  1.61  5.33 Net ..._CE_LUT4_Z_D_LUT4_Z_D[2] (70,31) -> (71,57)
Info:    routing  1.83  7.34 Net ..._LUT4_D_1_Z[2] (71,57) -> (71,27)
Info:      setup  0.00  10.76 Source u_core.u_registers.shadow_write_data_TRELLIS_FF_Q_29.CE
Info: 1.48 ns logic, 9.28 ns routing
```

`sys` fails on the capture unit's intake (10.89 ns against 8 ns). The
writer decides from both record FIFOs' heads which one to take and pops
them in the same cycle, and the two FIFOs and the writer were placed far
apart (y = 15, 65 and 75), with 9.23 ns of routing:

```
Info:   clk-to-q  0.40  0.40 Source u_capture.u_control.slot_beamlet_TRELLIS_FF_Q_7.Q
Info:    routing  3.09  3.48 Net u_capture.slot_beamlet[7] (51,15) -> (38,65)
Info:    routing  1.95  9.61 Net u_capture.g_group[1].u_fifo.fetch_LUT4_Z_D[1] (35,66) -> (64,65)
Info:      setup  0.00  10.89 Source u_capture.g_group[1].u_fifo.head_data_TRELLIS_FF_Q_1.CE
Info: 1.65 ns logic, 9.23 ns routing
```

The other clocks' worst paths are the capture tap's settings into the
detector B domain (6.97 ns routing), receiver A's line start, and each
link transmitter's word count, all with more than 20 % margin.

## Clock crossings

`scripts/cdc_list.py` read the routed log and compared the longest path of
every domain pair with the smallest bound of its crossings in
`doc/clock_crossings.rst`: 29 domain pairs, none over its bound. The
closest were `sys` to `det_a` (6.02 ns against 8 ns) and `det_b` to `core`
(6.23 ns against 11.1 ns). The pairs that leave the oscillator domain carry
only resets and have no bound.

## Next step

The fix for `sys` is to keep the capture writer and both record FIFOs
together beside the SDRAM bank, which the floorplan now does, and, if that
is not enough, to register the writer's pop. Runs of the current netlist
with that region are recorded separately once they finish.

## What failed or went unchecked

`sys` misses its target by 27 %. The run used `--timing-allow-fail`, which a
release may not, and one seed only. nextpnr 0.11.1 does not analyse hold
time for the ECP5, so hold is not checked at all. The netlist is that of
commit a47b344. The later RTL changes of commit baa933b (row time, line
error count and three crossing fixes) are not in it. The per-bit skew of
the Gray-coded pointers was not measured apart from the longest path of
each domain pair.
