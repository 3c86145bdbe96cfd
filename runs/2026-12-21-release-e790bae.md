# Release run of commit e790bae

Commit e790bae differs from a05af54 in one RTL change: the SDRAM write data
and drive enable flops are taken on the falling `sdram_rd` edge instead of
the falling `sys` edge, because the routed seeds of a05af54 left only 0.05
to 0.29 ns of hold margin at the part (`runs/2026-12-21-release-a05af54.md`).
The unit testbench's board corner and bad inputs moved with the window, and
crossing row C8 lists the new paths. Every run below was made from a fresh
clone of e790bae with an empty `build/`. Later commits change only
documents, run records and the clock lines that `scripts/pnr.py` prints for
a seed that fails.

## Place and route

`make release` synthesized the design (32,239 LUT4 of logic, 6,751 carry
cells, 590 LUT RAMs, 50,065 flip-flops, 97 DP16KD, 92 MULT18X18D; 53,196 of
83,640 logic cells placed) and ran nextpnr 0.11.1 on seeds 1 to 4 side by
side with the `edges` floorplan, the static placer, router1 and
`--detailed-timing-report`, without `--timing-allow-fail` or any option that
ignores a clock. CI and the long simulations shared the machine.

| Seed | Placement | Routing | core (90) | det A / det B (80) | link A / link B (120) | sys (125) | eth_rx (125) | sdram_rd (125) | Hold | Outcome |
|---|---|---|---|---|---|---|---|---|---|---|
| 1 | 869 s | 2,713 s | 95.89 | 96.44 / 89.02 | 139.37 / 141.22 | 130.94 | 148.83 | 188.71 | none found, 0.38 ns | **every clock met**, bitstream packed |
| 2 | 651 s | 2,525 s | 94.52 | 95.25 / 98.34 | 146.71 / 141.76 | 130.28 | 148.19 | 195.16 | none found, 0.38 ns | **every clock met**, bitstream packed |
| 3 | 663 s | 2,658 s | 98.43 | 96.70 / 91.68 | 135.37 / 139.76 | 133.60 | 170.68 | 206.19 | none found, 0.37 ns | **every clock met**, bitstream packed |
| 4 | 595 s | 2,347 s | 104.21 | 95.60 / 92.75 | 123.05 / 152.81 | **124.89** | 157.48 | 195.43 | none found, 0.37 ns | `sys` fails by 0.09 % |

The committed seed, 2, and seeds 1 and 3 meet every clock, so the release
target (the committed seed and one other of four) is met. No seed had a
routing batch of 1,000 arcs over 30 s (the slowest took 15.5 s).

Seed 4 misses `sys` by 0.01 ns on the read side of group B's capture record
FIFO. The head register's data reach the writer's take decision, placed 38
tiles away, and the take comes back as the FIFO's `move`, the clock enable
of the 36 head flops:

```
ERROR: Max frequency for clock '$glbnet$sys_clk': 124.89 MHz (FAIL at 125.00 MHz)
Info:   clk-to-q  0.40  0.40 Source u_capture.g_group[1].u_fifo.head_data_TRELLIS_FF_Q_33.Q
Info:    routing  1.46  1.85 Net u_capture.head[69] (61,17) -> (35,16)
Info:    routing  1.71  5.55 Net u_capture.u_writer.take (23,13) -> (51,16)
Info:    routing  1.28  8.01 Net u_capture.g_group[1].u_fifo.move (60,16) -> (50,11)
Info: 1.29 ns logic, 6.71 ns routing
```

The path is the same logic as in a05af54, where it met on every seed. A
registered take, or a second head register so that the take does not reach
the head's clock enable in the same cycle, would shorten it. That needs the
four seeds routed again and was not done.

`scripts/pnr.py` printed only "nextpnr failed (exit 1)" for seed 4, so its
clocks above come from its report. The script now prints the clocks and
worst paths of a seed that fails as well (checked on the report of seed 4).
The hold outcome of every seed:

```
hold check: passed
seed 1: met in 68.4 min, bitstream packed
seed 2: met in 62.0 min, bitstream packed
seed 3: met in 64.5 min, bitstream packed
seed 4: nextpnr failed (exit 1) after 57.7 min
  hold: none found, no hold line after the timing analysis of the routed design, and the planted violation was caught
```

The hold column is the smallest margin of a register input against its hold
time from `scripts/hold_margin.py`, leaving out the 0.34 ns pad rows that
`doc/hold_timing.rst` explains. On seed 1 one further row is lower, 0.20 ns at
the LOADN input of a detector DELAYF, which the delay stepper changes once
after reset and then holds. It decides no sample, so it is not counted.

## SDRAM write data window

With the launch on the falling `sdram_rd` edge, d (the route from a DQ flop
to its pad less the clock's path through the ODDRX1F, as in the a05af54
record) must lie between -0.2 and 5.5 ns:

| Seed | DQ net, shortest / longest | d, least / most | Hold margin (d + 0.2) | Setup margin (5.5 - d) |
|---|---|---|---|---|
| 1 | 1.707 / 2.515 ns | 1.292 / 2.171 ns | 1.49 ns | 3.33 ns |
| 2 | 1.442 / 2.471 ns | 1.027 / 2.127 ns | 1.23 ns | 3.37 ns |
| 3 | 1.584 / 2.161 ns | 1.169 / 1.817 ns | 1.37 ns | 3.68 ns |
| 4 | 1.385 / 2.331 ns | 0.970 / 1.987 ns | 1.17 ns | 3.51 ns |

The hold margin at the part grows from 0.05 to 0.29 ns (a05af54) to 1.17 to
1.49 ns. The paths from the `sys` logic into these flops (C8) are routed at
2.70 to 2.98 ns against their 4.5 ns bound on the four seeds.

## Routed crossings

`scripts/cdc_list.py --report`: 313 crossing groups, 94 document rows, none
unlisted, and on each of seeds 1 to 4 29 domain pairs, none over its bound.
The table of seed 2 is in `doc/clock_crossings_routed.inc`. Since C8 shares
its pair with the read tag, the posedge paths from `sys` to `sdram_rd` are
now held to the same 4.5 ns, which they meet at 2.14 ns.

```
det_b     core      posedge      7.16  11.10  ok
sys       det_b     posedge      3.97   8.00  ok
sys       sdram_rd  negedge      2.80   4.50  ok
sys       sdram_rd  posedge      2.14   4.50  ok
29 domain pairs in the report, 0 failing
```

The placement pictures are `2026-12-21-release-e790bae-seed1.png` to
`-seed4.png` (legend in `doc/floorplan.rst`, which shows seed 2).

## Simulations and checks at the same commit

| Run | Result |
|---|---|
| `.ci/run` in a fresh clone, empty HOME | 20 passed, 0 failed, 2,025 s on 8 cores beside place and route |
| `make sim-ci` (in that CI run) | 94 passed: 50 cases bit for bit on both links and 44 checker self-tests |
| `make coverage` (in that CI run) | top-level testbench alone 3,640 of 3,751 lines, 97.0 %; merged 3,700 of 3,751, 98.6 % |
| Planted bugs (in that CI run) | M1 to M4 caught (M3 in 1,132 s) |
| `make unit-capture` (in that CI run) | nominal, both board corners and eight bad inputs, among them a write data route of 6.0 ns (setup fault) and the launch on the SDRAM clock's own edge (hold fault) |
| `make tb-long` | `rotation_full` 2,800 rows per link, `line_rate` and `line_rate_k21` 2,100 rows per link at 6.4 us, all bit for bit, worst row 537 core cycles against 560 |
| `make tb-capture-full` | passes: 61,680 records per slot (beamlets 3 and 12), all 123,360 equal to the model in the SDRAM model's memory, no setup or hold fault at the SDRAM model in 5,370,689 commands, 20 read back over Ethernet and equal, 85.00 MB/s written against 175 MB/s usable, 6,247 s |
| `make smoke-netlist` | passes: 374 registers written over RGMII, SDRAM initialized, 10 rows exact on the netlist synthesized with a 40 us PHY reset |
| `make four-state` | passes: no unknown control output over 400 us from power-on, each domain reset once from the register |

## Not checked

The clock skew of the primary networks (taken as zero by nextpnr) and
between the I/O logic and fabric clocks, which both the hold bound and the
SDRAM write window need, is not available here. The SDRAM board traces are
assumed. The bitstreams were packed and not loaded into a device.
