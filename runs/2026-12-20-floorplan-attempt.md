# First floorplan attempt

The unconstrained place and route of the whole image (First place and route
of the whole design) spread every unit evenly over the die. The core, both
detector clocks on seed 1 and both link clocks failed the placer's estimate,
and neither router converged. We gave nextpnr the floorplan of the
architecture (section Floorplan) as region constraints and placed the same
netlist again.

## Floorplan

The regions are set in `flow/floorplan.py`, which nextpnr runs before
placement. Cells are matched by their hierarchical names. The line buffer's
read data registers carry no beamlet in their names, so the script follows
each register's D input back to its EBR. The grid is 127 x 96 tiles with
y = 0 at the top. EBR rows lie at y = 22, 46, 70 and 82 and MULT18X18D rows
at y = 10, 34 and 58 (Trellis database for the LFE5U-85F), so the line
buffer band covers the two EBR rows 46 and 70.

| Region | x | y | Contents | EBR used/available | MULT used/available |
|---|---|---|---|---|---|
| buffer_left | 16-62 | 40-74 | line buffer beamlets 0-6 and their read registers | 28/42 | 0/21 |
| buffer_centre | 40-86 | 40-74 | line buffer beamlets 7 and 8 | 8/40 | 0/20 |
| buffer_right | 64-110 | 40-74 | line buffer beamlets 9-15 | 28/40 | 0/20 |
| half_a | 2-66 | 26-78 | half engine A (row engine and coordinate half) | 0/56 | 36/56 |
| half_b | 60-124 | 26-78 | half engine B | 0/54 | 36/52 |
| row_control | 34-92 | 24-80 | line window, line check, scheduler, row and stripe setup | 0/50 | 4/52 |
| receiver_a | 0-50 | 56-94 | detector A PHY and receiver, except its write pipeline | 0/42 | 8/22 |
| receiver_b | 76-126 | 56-94 | detector B PHY and receiver, except its write pipeline | 0/40 | 8/20 |
| link_a | 0-42 | 2-38 | link A transmitter with its row and header FIFOs | 4/18 | 0/36 |
| link_b | 84-126 | 2-38 | link B transmitter | 4/17 | 0/32 |
| system | 34-92 | 0-32 | host port and register bus bridge | 4/25 | 0/26 |

The receivers' write pipelines (`write_pipe`) are left free so that they
can span from the bank to the buffers. The core register block, the
statistics and the clock and reset block are not constrained. The netlist
has no capture unit or SDRAM controller, so no region for them was
exercised. The script prints the region table above at start-up, and all
80,602 constrained cells found a legal place.

Two runs went side by side from the netlist of the unconstrained run
(`build/pnr_run1/assembler_top.json`).

```
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json assembler_top.json \
  --lpf constraints/assembler.lpf --pre-place flow/floorplan.py --seed 1 \
  --placer static                      # run 1, router1
  --placer heap --router router2       # run 2
```

## Timing estimated after placement

The figures are the placer's estimates before routing, from the same
'Max frequency for clock' lines as in the unconstrained record.

| Clock | Required | Unconstrained seed 1 | Unconstrained seed 2 | Floorplan, static, seed 1 |
|---|---|---|---|---|
| core | 90 MHz | 63.5 | 72.1 | 52.6 |
| det_clk A | 80 MHz | 63.8 | 83.6 | 80.7 |
| det_clk B | 80 MHz | 75.8 | 100.5 | 85.0 |
| link_clk A | 120 MHz | 92.2 | 89.7 | 161.8 |
| link_clk B | 120 MHz | 110.6 | 110.5 | 172.0 |
| sys | 125 MHz | 129.4 | 131.5 | 108.5 |
| eth_rx | 125 MHz | 204.7 | 202.1 | 216.5 |
| osc | 25 MHz | 156.3 | 241.8 | 167.9 |

```
Info: Max frequency for clock            '$glbnet$det_clk[1]': 84.98 MHz (PASS at 80.00 MHz)
Info: Max frequency for clock            '$glbnet$det_clk[0]': 80.73 MHz (PASS at 80.00 MHz)
Info: Max frequency for clock               '$glbnet$sys_clk': 108.47 MHz (FAIL at 125.00 MHz)
Info: Max frequency for clock           '$glbnet$link_clk[1]': 171.97 MHz (PASS at 120.02 MHz)
Info: Max frequency for clock           '$glbnet$link_clk[0]': 161.79 MHz (PASS at 120.02 MHz)
Info: Max frequency for clock              '$glbnet$core_clk': 52.59 MHz (FAIL at 90.00 MHz)
```

The floorplan fixes the edge domains. Both link clocks now pass with 35 to
43 % margin, and both detector clocks pass, detector A only just. The core
is worse than either unconstrained seed, and `sys` now fails. The annealer's
refinement started at a timing cost of 3,145 against 5,712 unconstrained
and ended at 2,537 against 4,557, and it took 858 s against 381 s.

The placement picture (`2026-12-20-floorplan-seed1.png`, drawn like the
unconstrained one) shows the intended shape. The band from y = 26 to 78 is
dense from edge to edge, the link corners and the top middle hold their
units, and the bottom middle between the receivers and the top corners
outside the link regions are nearly empty.

## Why the core got worse

In the nextpnr source we read (`common/place/placer_static.cc` of the
public repository, not checked against the installed 0.11.1), the static
placer's analytical phase has no term for regions. Regions are applied only
in the strict legaliser, which searches outward from each cell's solved
position until it finds a bel inside the cell's region, and afterwards in
the annealing refinement at zero temperature. Every constrained cell whose
solved position lay outside its region was therefore put on the first free
bels found inside the region, near its edge, with no regard for the nets
that had pulled it away, and the refinement only swaps locally. We think
that is why the core lost while the small units near the edges gained. The
core units are large, the half engine and row control regions overlap
across the middle, and many core nets cross between regions. We did not get a critical path for the
estimate, because nextpnr prints critical paths only after routing, so the
core path that sets 52.6 MHz is not known. The `sys` loss is not explained
either. The host port and the register bus bridge were pulled into the top
middle, while the core register block, which the bridge talks to, and the
clock and reset block were left free.

The second run uses the HeAP placer, whose legaliser limits its search to
each cell's region (from the same source). It is meant to show whether the
core loss comes from the placer or from the floorplan itself.

The HeAP run gave no estimate in time. Its analytical placement took
1,352 s, of which 1,047 s went to strict legalisation, and its annealing
refinement started from a longer wirelength than the static one (684,683
against 539,854). The refinement printed iteration 10 (timing cost 2,530,
wirelength 572,402) at 19:02 UTC and nothing more up to 19:27, while the
process kept one processor busy. It was left running.

## Routing

Router1 on the static placement was still routing when this record was
written, and it is not known whether it converges. It works through the
arcs much faster than on the unconstrained placement. At the same
iteration counts as the unconstrained seed 1 run it has fewer arcs left,
in a fraction of the time (both runs shared the machine with other
nextpnr jobs, so the times are only a guide):

| Iterations | Arcs left, unconstrained seed 1 | Time | Arcs left, floorplan | Time |
|---|---|---|---|---|
| 100,000 | 185,387 | 1,821 s | 157,949 | 259 s |
| 200,000 | 150,856 | 6,431 s | 109,264 | 858 s |
| 256,000 | 135,128 | 9,269 s | 89,805 | 1,411 s |

```
Info:     IterCnt |  w/ripup   wo/ripup |  w/r  wo/r |      arcs| batch(sec) total(sec)|
Info:     250000 |    51431     196649 |  188   812 |     91462|       3.32    1372.13|
Info:     302000 |    68518     230703 |  298   700 |     76646|       7.87    2020.56|
```

The arcs left fell by about 400 per 1,000 iterations between 150,000 and
200,000 and by under 300 after 250,000, while the rip-ups rose to between a
quarter and a third of each batch. The run is slowing down, but it did not
look divergent, so it was not stopped. Its last report, at 308,000
iterations and 2,064 s, had 74,241 arcs left, and the process ended there
without finishing the route:

```
Info:     308000 |    70340     234726 |  283   703 |     74241|       5.76    2063.76|
```

The router2 run on the heap placement printed nothing after its tenth
refinement iteration and ended the same way, with no estimate.

## Next step

The edge units gain as the architecture expects, so their regions (links,
receivers, line buffer EBRs) should stay. For the core we would next either
leave the half engines and row control free and constrain only the edge
units and the buffers, or run the full floorplan under a placer that
honours regions while it spreads. The core register block and the clock and
reset block should go into the system region with the bridge, which may
recover `sys`. A core critical path is needed first, from a routed run or
from a timing report of this placement.

## What failed or went unchecked

No clock is met on a routed design and no routed figure exists. Seed 2 and
router2 were not run on the static placement. Hold and the cross-domain
paths were not looked at. The installed nextpnr's handling of regions in
the static placer was inferred from the public source, not checked against
0.11.1. That every constrained cell ended inside its region was not checked
cell by cell. The placement picture shows density only, and nextpnr would
have stopped on a cell without a legal bel in its region.
