# Release run of commit a05af54

Commit a05af54 holds the RTL of commit f0f8c02, which carries the three
fixes drawn from the release run of c2fc02e: the core reset in eight copies
of its synchronizer's last stage (`runs/2026-12-21-reset-fanout.md`), the
record FIFO's full and empty flags compared on the Gray pointers, and the
host register decode registered one cycle ahead of its reply. a05af54 adds
only a comment in `rtl/clock/clock_reset.sv` and one row of the
specification's crossing table, so its netlist is that of f0f8c02 (same
cell counts below). Every run below was made from a fresh clone of a05af54
with an empty `build/`, on a new machine (15 cores). The commit after it,
e790bae, moves the SDRAM write data flops for the reason given below.

## Place and route

`make release` synthesized the design (32,354 LUT4 of logic, 6,760 carry
cells, 590 LUT RAMs, 50,065 flip-flops, 97 DP16KD, 92 MULT18X18D) and ran
nextpnr 0.11.1 on seeds 1 to 4 side by side with the `edges` floorplan, the
static placer, router1 and `--detailed-timing-report`, without
`--timing-allow-fail` or any option that ignores a clock. CI and the long
simulations shared the machine for the first 90 minutes.

| Seed | Placement | Routing | core (90) | det A / det B (80) | link A / link B (120) | sys (125) | eth_rx (125) | sdram_rd (125) | Hold | Outcome |
|---|---|---|---|---|---|---|---|---|---|---|
| 1 | 565 s | 3,585 s | 94.08 | 96.43 / 95.27 | 140.63 / 148.52 | 131.68 | 168.52 | 185.87 | none found, 0.38 ns | **every clock met**, bitstream packed |
| 2 | 553 s | 2,978 s | 102.72 | 101.72 / 91.96 | 139.37 / 145.99 | 144.47 | 152.25 | 188.96 | none found, 0.38 ns | **every clock met**, bitstream packed |
| 3 | 672 s | 3,893 s | 96.31 | 102.59 / 95.80 | 141.98 / 142.69 | 139.33 | 155.71 | 195.66 | none found, 0.40 ns | **every clock met**, bitstream packed |
| 4 | 512 s | 2,784 s | 98.00 | 102.52 / 97.69 | 149.79 / 150.29 | 126.73 | 155.01 | 201.61 | none found, 0.38 ns | **every clock met**, bitstream packed |

All four seeds meet every clock, so the release target (the committed seed,
2, and one other of four) is met. Placement is the simulated annealing time
that nextpnr prints, routing the router1 time. The figures in MHz are those
of the timing analysis after routing. The post-placement estimates were far
lower (core 72.3 to 75.7 MHz on the four seeds) and are not a guide.

`scripts/pnr.py` ran the planted hold violation through the same nextpnr
first, then read each seed:

```
hold check: passed
  planted: nextpnr exit 1, hold violations 1 (reported by nextpnr)
  control: nextpnr exit 0, hold violations 0 (no hold line after routing)
seed 1: met in 78.2 min, bitstream packed
seed 2: met in 67.8 min, bitstream packed
seed 3: met in 84.8 min, bitstream packed
seed 4: met in 64.0 min, bitstream packed
  hold: none found, no hold line after the timing analysis of the routed design, and the planted violation was caught
```

The hold column gives the smallest margin of a register input against its
hold time from `scripts/hold_margin.py` on each seed's detailed report. On
every seed the three smallest rows (0.34 ns) are the detector frame and
RGMII data pads, which `doc/hold_timing.rst` explains are not register
paths; the figure in the table is the next row. Seeds 1, 2 and 4 reach
0.38 ns at block RAM address inputs (for example the line buffer of beamlet
10 on seed 2), seed 3 0.40 ns at a flop clock enable of the statistics
counters. The smallest gearbox data figure is 0.46 ns on seed 4 (an ODDRX2F
of link A), against a hold time of 0 ns.

## Routing time against c2fc02e

The core reset was one net of 7,671 flop inputs in c2fc02e. In this netlist
its largest copy drives 1,478.

| | c2fc02e | a05af54 |
|---|---|---|
| Seeds routed to the end | 2 of 4 (seeds 1 and 4 stopped after 6,187 s and 7,212 s) | 4 of 4 |
| Router1 time of seed 2 | 5,694 s | 2,978 s |
| Router1 time of seed 3 | 5,271 s | 3,893 s |
| Batches of 1,000 arcs over 30 s | 13 to 33 per seed (23 on seed 2) | 0 on seeds 1, 2 and 4, 4 on seed 3 |
| Slowest batch | 650 s | 126 s (seed 3) |
| Seeds meeting every clock | 1 (seed 2) | 4 |

Seed 3 had four batches of 32 to 126 s (317 s in all), at 39,335, 38,955,
27,752 and 10,345 arcs left. Which nets they spent their time on was not
looked at, because no `--debug-router` run was made of this netlist.

## Worst paths

Per clock, the worst path of the committed seed (seed 2) and its source:

```
core      9.74 ns (6.98 routing)  u_core.u_rows.g_half[1].u_gather.w3_word_span[0] -> w4_multi_request
sys       6.92 ns (5.27 routing)  u_host.u_transmit.fetch_index -> header_held
det_b    10.87 ns (9.09 routing)  u_capture.g_group[1].u_tap.u_settings_sync.q -> u_fifo.storage (EBR)
link_a    7.18 ns (4.98 routing)  g_link[0].u_tx.words_left -> state
```

The least margin of the four seeds is `sys` on seed 4, 126.73 MHz against
125 MHz (1.4 %), on the host receiver's ARP compare (`at` to `arp_ok`,
7.89 ns, 5.70 ns of it routing). The core keeps at least 4.5 % (seed 1,
94.08 MHz), on the gather's `w4_request`. The record FIFO empty compare and
the host register decode, the worst `sys` paths of c2fc02e, are no longer
among the worst paths of any seed.

## SDRAM write data window

*SDRAM interface timing* leaves the write data's extra delay d (the route
from a DQ flop to its pad, less the clock's path through the ODDRX1F) to be
taken from the release run, and asks 0.8 ns <= d <= 6.5 ns. From the
detailed reports, with the Trellis figures at speed grade 8 for the flop's
clock to output (0.328 to 0.395 ns) and the ODDRX1F's clock to output
(0.739 to 0.743 ns):

| Seed | DQ net, flop to pad, shortest / longest | d, least / most | Hold margin at the part (d - 0.8) |
|---|---|---|---|
| 1 | 1.480 / 2.696 ns | 1.065 / 2.352 ns | 0.27 ns |
| 2 | 1.367 / 2.340 ns | 0.952 / 1.996 ns | 0.15 ns |
| 3 | 1.267 / 2.359 ns | 0.852 / 2.015 ns | 0.05 ns |
| 4 | 1.501 / 2.598 ns | 1.086 / 2.254 ns | 0.29 ns |

d falls inside the range on every seed, so the budget holds as written, but
the hold side is nearly used up, while setup keeps more than 4 ns. The word
leaves on the falling `sys` edge, the same edge that makes the SDRAM clock
rise, so the hold margin is the route alone, and the clock skew between the
I/O logic and the fabric flops (taken as zero) and the board's DQ to clock
trace mismatch both come out of it. The window is centred by taking the
flops on the falling `sdram_rd` edge, 1 ns later, which commit e790bae
does.

## Routed crossings

`scripts/cdc_list.py --report` on seed 2: 310 crossing groups, 91 document
rows, none unlisted, 29 domain pairs routed, none over its bound. The table
is in `doc/clock_crossings_routed.inc`. Excerpt:

```
core      det_a     posedge      3.69  11.10  ok
det_b     core      posedge      7.16  11.10  ok
sys       det_b     posedge      3.70   8.00  ok
sys       sdram_rd  negedge      0.97   4.50  ok
29 domain pairs in the report, 0 failing
```

The placement pictures are `2026-12-21-release-a05af54-seed1.png` to
`-seed4.png`, each tile in the colour of its main unit (legend in
`doc/floorplan.rst`, which shows seed 2).

## Simulations and checks at the same commit

| Run | Result |
|---|---|
| `.ci/run` in a fresh clone, empty HOME | 20 passed, 0 failed, 2,021 s on 8 cores beside place and route |
| `make sim-ci` (in that CI run) | 94 passed: 50 cases bit for bit on both links and 44 checker self-tests |
| `make coverage` (in that CI run) | top-level testbench alone 3,640 of 3,751 lines, 97.0 %; merged with the unit testbenches 3,700 of 3,751, 98.6 % |
| Planted bugs (in that CI run) | M1 to M4 caught, M3 at `rtl/clock/clock_reset.sv:175` by the 50 cases (1,117 s) |
| `make tb-long` | `rotation_full` 2,800 rows per link, `line_rate` and `line_rate_k21` 2,100 rows per link at 6.4 us, all bit for bit, worst row 537 core cycles against 560 |
| `make tb-capture-full` | passes: 61,680 records per slot (beamlets 3 and 12), all 123,360 equal to the model in the SDRAM model's memory, 20 read back over Ethernet and equal, 85.00 MB/s written against 175 MB/s usable, 7,405 s |
| `make smoke-netlist` | passes: registers over RGMII, SDRAM initialized, 10 rows exact on the netlist synthesized with a 40 us PHY reset (139 s of simulation wall time) |
| `make four-state` | passes: no unknown on link, SDRAM command, PHY or LED pins, any domain reset or reset synchronizer input over 400 us from power-on, each domain reset once from the register |

## Not checked

The clock skew of the primary networks, which nextpnr takes as zero, is
bounded only by the arithmetic of `doc/hold_timing.rst`: hold holds on
these four routed designs while that skew stays below 0.38 ns, and the data
sheet figure is not available here. The netlist of the smoke test differs
from the release netlist in its PHY reset parameter. No reset, capture or
readout runs at gate level. The bitstreams were packed and not loaded into
a device.
