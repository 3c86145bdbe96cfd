# First place and route of the whole design

The whole image, synthesized with `flow/synth.tcl` (commit 74f4815 with the
host port in the top, before the capture unit was added), was placed and
routed on the LFE5U-85F-8 in CABGA756 with `constraints/assembler.lpf` and
`--placer static`, two seeds side by side with each of nextpnr's routers
(`scripts/pnr.py`). No region constraints were given. The question was how
far the full device takes back the margin that every unit has alone.

```
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json assembler_top.json \
  --lpf constraints/assembler.lpf --seed N --placer static [--router router2] ...
```

## Utilisation

```
Info:     Total LUT4s:     45700/83640    54%
Info:         logic LUTs:  29540/83640    35%
Info:         carry LUTs:  12908/83640    15%
Info:           RAM LUTs:   2168/10455    20%
Info:      Total DFFs:     46662/83640    55%
Info: 	              DP16KD:      94/    208    45%
Info: 	          MULT18X18D:      92/    156    58%
Info: 	             EHXPLLL:       3/      4    75%
Info: 	             CLKDIVF:       4/      4   100%
```

The static placer took 12 minutes per seed.

## Timing estimated after placement

| Clock | Required | Seed 1 | Seed 2 |
|---|---|---|---|
| core | 90 MHz | 63.5 | 72.1 |
| det_clk A | 80 MHz | 63.8 | 83.6 |
| det_clk B | 80 MHz | 75.8 | 100.5 |
| link_clk A | 120 MHz | 92.2 | 89.7 |
| link_clk B | 120 MHz | 110.6 | 110.5 |
| sys | 125 MHz | 129.4 | 131.5 |
| eth_rx | 125 MHz | 204.7 | 202.1 |
| osc | 25 MHz | 156.3 | 241.8 |

These are the placer's estimates, before routing. The core, both detector
clocks on seed 1 and both link clocks fail by a wide margin, although every
unit alone met its clock by 6 to 60 % (`runs/2026-12-20-unit-timing.md`).

## Routing

Routing did not converge. With the default router (router1) both seeds
were still ripping up after more than 100 minutes, with 400 to 800 wires
overused from one report to the next. Seed 2 was stopped after 12,154 s of
routing with 200,707 arcs still to route. Seed 1 was left running until the
end of the session, and its last report had 75,992 arcs left after
16,734 s of routing (75,587 at 12,502 s):

```
Info:     163000 |    34466     128533 |  225   775 |    166536|       5.46    6098.21|
Info:      69000 |    24267      44732 |  566   434 |    214749|     368.96    6016.28|
```

A second pair of runs with router2 on seeds 1 and 3 from the same netlist
did not converge either. Its overuse fell to about 4,400 wires by the 13th
iteration on seed 3 and then grew again, and both runs were stopped after
about 40 minutes of routing, at iteration 30 (seed 3, 9,477 wires overused)
and 14 (seed 1, 22,115):

```
Info:     iter=13 wires=1124222 overused=4423 overuse=4446 archfail=NA
Info:     iter=27 wires=1158347 overused=7645 overuse=7713 archfail=NA
Info:     iter=30 wires=1168300 overused=9477 overuse=9626 archfail=NA
```

The placement picture (`2026-12-20-full-pnr-seed1-router1.png`, one square
per tile, redder with more bels used) shows the design spread evenly over
the whole die at about 60 % use, with no grouping by unit.

## Cause and next step

The placer has no reason to keep the line buffers, the tag tables and the
two gathers together, so the 2,304 bits of line buffer read data, the
4,600 bits of slot tags, readable masks and stages, and the gather's pixel
multiplexers span the chip. Both the long core paths and the congestion
come from there. The detector and link clocks fail for the same reason on a
smaller scale: their logic is placed far from their I/O banks and from the
EBRs they write or read.

The fix the plan calls for is the floorplan: the line buffer EBRs near the
centre with beamlets 0 to 8 left and 7 to 15 right of it, each half engine
beside its beamlets, each receiver's output pipeline spanning from its bank
to the buffers, and each row FIFO at the upper corner of its link, given to
nextpnr as region constraints. Within the logic, the slot tags can be
compared in the line window and sent as one readable bit per slot and
beamlet, and the stage per slot kept in distributed RAM, which removes most
of the 4,600-bit bus. Neither was tried in this session.

## What failed or went unchecked

No clock was met and no routed figure exists. Hold was not reported. No
bitstream of a routed design was packed. The cross-domain paths, which
nextpnr reports separately, were not looked at. The capture unit was not in
this netlist.
