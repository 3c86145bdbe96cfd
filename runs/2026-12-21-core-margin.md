# Core margin, hold and the RGMII receive delay

Seed 1 of commit 6b09491 missed the core by 0.4 % (89.61 MHz) on the core
register block's read multiplexers. The gains, offsets and delay taps sit
beside the two receivers at opposite edges of the die, and one 16-way
multiplexer gathered them into `beamlet_read` in a single cycle, with 9.7 ns
of routing:

```
ERROR: Max frequency for clock '$glbnet$core_clk': 89.61 MHz (FAIL at 90.00 MHz)
Info:    routing  3.64  9.10 Net u_core.u_registers.beamlet_value_LUT4_Z_7_D_LUT4_Z_1_D[3] (18,65) -> (88,56)
Info: 1.48 ns logic, 9.69 ns routing
```

The next core paths on seeds 1 to 4 were the gather's shared grant (the
request of one half engine crossing to the row engine and back, 9.4 to
10.5 ns), the line window's `readable` mask after a 32-bit compare of the
end event's line (9.8 to 10.2 ns), the statistics' request decode into
`hist_start` (9.1 to 9.7 ns) and the counter store's visit (9.4 to 9.7 ns).

## Fix

Each change keeps every output in the same cycle as before.

| Unit | Change |
|---|---|
| `rtl/map/core_registers.sv` | Each quarter of the beamlets and each group's taps is narrowed to one value in the sampling cycle, near its registers, and the gather cycle only picks one of four or two. The stripe register index is decoded with the request. |
| `rtl/gather/gather.sv` | The shared requests for each outcome of the grant are kept in flops (`w4_request`, `issue_request`, `issue_multi_request`), so the grant only selects one. |
| `rtl/window/line_window.sv` | The end event's line is compared with the due line as the event is taken (`end_match`). |
| `rtl/stats/statistics.sv` | The request decode is registered with the request. |
| `rtl/stats/counter_store.sv` | The visit index is registered a cycle early (commit 482b010, routed only in the run of e5fd932). |

Each old and new module was simulated side by side in Verilator on random
stimulus with every output compared in every cycle: the register block for
2,000,000 cycles (351,484 accesses), each gather half for 3,000,000 cycles
(929,148 with a shared request), the line window for 3,000,000 core cycles
on three clocks and the counter store for 4,000,000 cycles. All were equal,
and a planted change in each new module made its comparison fail. The unit
testbenches (`map-unit`, `gather-unit`, `receive-unit`, `unit-stats`,
`unit-host`) and `make sim-ci` (41 passed, 0 failed, at commits 7bb864b,
482b010 and e5fd932) pass.

Out of context, at 120 MHz (`make unit-timing`, core clock):

| Unit | Before (0b5dc8b) | After |
|---|---|---|
| Core register block | 146.95 MHz | 160.62 MHz |
| Line window | 128.39 MHz | 155.88 MHz |
| Statistics | 140.98 MHz | 180.70 MHz (130.62 with only the decode change) |
| Row engine | 110.47 MHz | 104.21 MHz |

The row engine misses the one-third goal before and after, both times on the
line check's stage of line LAST (`u_line_check.last_stage`, 9.1 and 9.6 ns),
which was not changed. Its difference is placement.

The RGMII receive pins also got a DELAYG of 38 taps (`doc/interface_timing.rst`).

## Runs

The netlist of commit 7bb864b was placed and routed on seeds 1 and 4 side by
side, and that of commit e5fd932 (the register block's reads through the
packed copies and the counter store change) on seed 1, each with the `edges`
floorplan and without `--timing-allow-fail`:

```
python3 scripts/pnr.py --json <netlist> --lpf constraints/assembler.lpf --seeds 1 4 \
  --floorplan edges --out <dir> -- --detailed-timing-report
python3 scripts/pnr.py --json <netlist> --lpf constraints/assembler.lpf --seed 1 \
  --floorplan edges --out <dir> -- --detailed-timing-report
```

| Run | Routing | core | det A | det B | link A | link B | sys | eth_rx | sdram_rd | osc | Hold |
|---|---|---|---|---|---|---|---|---|---|---|---|
| 6b09491 seed 1 | 2,901 s | **89.61** | 105.32 | 102.62 | 147.93 | 145.12 | 135.85 | 200.52 | 200.96 | 216.92 | no line |
| 6b09491 seed 4 | 2,498 s | 94.18 | 96.00 | 98.59 | 150.33 | 153.63 | 133.46 | 185.46 | 173.13 | 221.04 | no line |
| 7bb864b seed 1 | 2,911 s | 95.84 | 95.47 | 104.25 | 145.07 | 141.28 | **121.14** | 160.00 | 178.54 | 226.50 | none found |
| 7bb864b seed 4 | 5,624 s | 98.15 | 94.31 | 94.70 | 133.76 | 138.77 | **122.96** | 146.41 | 186.19 | 225.07 | none found |
| e5fd932 seed 1 | 4,148 s | 96.63 | 102.30 | 92.02 | 135.94 | 133.78 | 132.78 | 151.68 | 178.79 | 231.80 | none found |

Targets are 90 MHz for the core, 80 for the detector clocks, 120 for the
links and 125 for `sys`, `eth_rx` and `sdram_rd`. Bold figures miss.

The core passes on both seeds, by 6.5 % and 9.1 %, and the changed paths
left the top of the list. Taken at the register inputs (arrival, ns):

| Path end | 6b09491 s1 | 6b09491 s4 | 7bb864b s1 | 7bb864b s4 |
|---|---|---|---|---|
| `u_registers.beamlet_read` | 11.16 | 9.24 | 4.73 | 4.68 |
| `u_registers.stripe_read` | 10.52 | 10.33 | 7.99 | 8.25 |
| `u_gather.shared_grant` | 9.80 | 10.49 | 9.00 | 9.07 |
| `u_window.readable` | 10.17 | 9.93 | 8.10 | 7.94 |
| `u_statistics.hist_start` | 9.11 | 9.66 | 5.21 | 5.72 |

The core's worst paths are now the line check's `last_stage` (10.43 ns on
seed 1), the gather's new request flops, which take the fetch window rule
and the block need of the W4 stage in one cycle (10.06 and 10.19 ns), and on
seed 4 the counter store's visit (10.11 ns), which commit 482b010 shortens:

```
Info: Max frequency for clock '$glbnet$core_clk': 95.84 MHz (PASS at 90.00 MHz)   (seed 1)
Info: Max frequency for clock '$glbnet$core_clk': 98.15 MHz (PASS at 90.00 MHz)   (seed 4)
Info:   clk-to-q  0.40  0.40 Source u_core.u_rows.g_half[0].u_gather.w3_word_span[0]_TRELLIS_FF_Q_25.Q
Info:      setup  0.00  10.19 Source u_core.u_rows.g_half[0].u_gather.w4_multi_request_TRELLIS_FF_Q.DI
```

`sys` missed on both seeds, at 121.14 and 122.96 MHz, on register decodes
of ten to twelve LUTs in units not changed here: the capture control's
reply on seed 1 (8.26 ns, 6.06 ns of routing) and the host engine's state
on seed 4 (8.13 ns, 5.94 ns of routing). The same units met 132 to 136 MHz
on the four seeds of 6b09491. We did not find why they moved.

```
ERROR: Max frequency for clock '$glbnet$sys_clk': 121.14 MHz (FAIL at 125.00 MHz)
Info:   clk-to-q  0.40  0.40 Source u_regbus.capture_request_TRELLIS_FF_Q_43.Q
Info:      setup  0.00  8.26 Source u_capture.u_control.reg_reply_TRELLIS_FF_Q_2.DI
ERROR: Max frequency for clock '$glbnet$sys_clk': 122.96 MHz (FAIL at 125.00 MHz)
Info:   clk-to-q  0.40  0.40 Source u_host.u_engine.sequence_distance_TRELLIS_FF_Q_17.Q
Info:      setup  0.00  8.13 Source u_host.u_engine.state_TRELLIS_FF_Q_8.DI
```

Hold: the planted violation of `flow/hold_check` was caught before the runs,
and neither seed's log has a hold line or a path between related clocks
(`hold: none found` in `summary.txt`). Apart from the input delay loops of
the I/O logic, `scripts/hold_margin.py` gives 0.38 and 0.37 ns as the
smallest figures of a register input (`doc/hold_timing.rst`). The routed
delay of `eth_rxc` into its DCCA is 0.779 ns and of each RGMII data pin into
its I/O logic 0.100 ns (`routed_delays.txt`), the figures of the receive
budget.

The crossing check on the netlist of 7bb864b found two groups of core flops
that the list did not know. Synthesis had turned the new quarter reads of
the register arrays into memory read ports and pulled the register bridge's
request flops into them as address registers, so the copies sampled the
`sys` side of the request crossing under the same handshake as the bridge's
own flop. Commit e5fd932 reads the packed copies of the arrays instead, and
its netlist has 301 crossing groups, all in the list. The crossing check
also needed DELAYG, new in the RGMII pins, as a pass-through cell.

Seed 1 of e5fd932 met every clock, with the core at 96.63 MHz and `sys` at
132.78 MHz, and packed its bitstream. Its core paths end at the same places
as in 7bb864b, the line check first (10.35 ns), then the W4 request flops
(10.26 ns), and the counter store's `added` fell from 10.11 to 7.47 ns. Its
log has no hold line, the smallest register input figure is 0.37 ns, and
`scripts/cdc_list.py` on its routed report finds 29 domain pairs, none over
its bound.

```
seed 1: met in 85.8 min, bitstream packed
  $glbnet$core_clk                            96.63 MHz  target   90.00  ok
  $glbnet$sys_clk                            132.78 MHz  target  125.00  ok
  hold: none found, no hold line after the timing analysis of the routed design, and the planted violation was caught
```

The placements are `2026-12-21-core-margin-7bb864b-seed1.png`,
`2026-12-21-core-margin-7bb864b-seed4.png` and
`2026-12-21-core-margin-e5fd932-seed1.png`.

## What failed or went unchecked

Both seeds of 7bb864b miss `sys` by 3.1 and 1.6 % on register decodes of
the capture control and the host engine, which were not changed, and the
cause was not found. Seed 1 of e5fd932 met `sys` at 132.78 MHz, but one
seed does not show that the miss is gone. e5fd932 was not run on seed 4, the
committed seed, nor on seeds 2 and 3, and 7bb864b not on seeds 2 and 3. The line
check's `last_stage` and the gather's new W4 request flops are now the
longest core paths and were left as they are. The skew of the primary clock
network, which nextpnr takes as zero, is bounded only by the figures above,
and the primary network delay in the RGMII budget is assumed. CI was not run
as a whole. Its parts were run one by one on the final RTL of e5fd932: lint,
the documents, the model tests (135 passed), every unit testbench,
`make sim-ci`, synthesis, packing and pins, the crossing list, the hold
check and the four planted bugs (all caught). Line coverage was not rerun.
