# Release 2.1

Release 2.1 is commit eb21603, the 21 x 21 knot image of release 2.0 with four RTL changes and
the LPF of releases 1.0 and 2.0 unchanged. We ran `make synth`, `make release` (seeds 1 to 4,
edges floorplan, `--detailed-timing-report`, no allow-fail option), `make release-report` and
`make tb-netlist` in one fresh clone of eb21603 with an empty `build/`, the long runs, the row
trace, the four-state run and the full-depth capture beside a stripe in a second, and CI in a
third with an empty HOME. The machine carried all three at once, at a load of 10 to 19 on 15
cores, so the wall times below are longer than on a quiet machine.

The RTL changes since release 2.0 (c4f0406):

| File | Change | Why |
|---|---|---|
| `rtl/window/line_window.sv` | a `receiver_hold` flop per group, set while the group is stale, drives the receiver's window reset through a synchronizer of its own (crossing D13) | returning bytes were taken as the rest of a cut line (design review R39, R40) |
| `rtl/det/det_receiver.sv` | `corrected_valid` and `header_error` start from 0 | the statistics added them at the first det edge, before the reset acted, and the four-state run read unknown counts |
| `rtl/gather/gather.sv` | `hold_pixel`, `d_capture` and `c_step` start from 0 | an unused port's held pixels reached the blend with weight 0 and carried unknowns into the first row in four-state simulation |
| `rtl/clock/clock_reset.sv` | comments only | |

## Place and route

All four seeds meet every clock with no hold violation reported, and all four bitstreams pack.
The committed seed stays 3 (`SEED ?= 3`). It meets every clock, but on this run its core
margin is the smallest of the four: its worst core path is a packer path of 10.41 ns of which
8.83 ns is routing, in a unit that the changes did not touch. Seed 1 has the largest core
figure.

| Clock (target, MHz) | Seed 1 | Seed 2 | Seed 3 (committed) | Seed 4 |
|---|---|---|---|---|
| core (90) | 109.15 | 105.00 | 96.02 | 104.38 |
| `sys` (125) | 149.21 | 137.53 | 144.55 | 138.43 |
| `det_a` / `det_b` (80) | 105.20 / 96.42 | 99.52 / 103.57 | 94.36 / 101.12 | 94.35 / 98.61 |
| link A / link B (120) | 154.27 / 177.94 | 173.34 / 169.03 | 152.58 / 165.43 | 162.42 / 175.04 |
| `eth_rx` (125) | 203.71 | 201.90 | 210.88 | 215.05 |
| `sdram_rd` (125) | 178.38 | 184.43 | 184.43 | 190.19 |
| Router time, s | 2,872 | 3,134 | 3,108 | 3,418 |
| Longest routing batch, s | 24.7 | 28.0 | 73.7 | 26.8 |

```
seed 3: met in 71.8 min, bitstream packed
  $glbnet$core_clk                            96.02 MHz  target   90.00  ok
  $glbnet$sys_clk                            144.55 MHz  target  125.00  ok
  worst path posedge $glbnet$core_clk -> posedge $glbnet$core_clk: 10.41 ns, routing 8.83 ns, 13 steps,
    u_core.u_rows.g_half[0].u_packer.row_complete_TRELLIS_FF_Q -> u_core.u_rows.g_half[0].u_packer.header_TRELLIS_FF_Q
  hold: none found, no hold line after the timing analysis of the routed design, and the planted violation was caught
```

The worst core paths of the other seeds are the gather's W2 to W3 need decode (seed 1, 9.16 ns),
the core register block's arm to the delay taps (seed 2, 9.52 ns) and the line window's quiet
count (seed 4, 9.58 ns). The worst detector paths are again the capture taps' settings
synchronizers into the record FIFOs' EBR (9.51 and 10.37 ns on seed 1).

![Placement of seed 3](2026-12-22-release-eb21603-seed3.png)

## Utilisation

| Resource | Release 2.0 (c4f0406) | Release 2.1 (eb21603) |
|---|---|---|
| LUT4 | 32,850 | 32,883 |
| Carry cells (CCU2C) | 6,645 | 6,645 |
| LUT RAM (DPR16X4) | 590 | 590 |
| Flip-flops | 50,347 | 50,355 |
| DP16KD | 97 | 97 |
| MULT18X18D | 92 | 92 |
| Logic cells placed | 53,493 of 83,640 | 53,538 of 83,640 |

The receiver hold adds a flop and a three-flop synchronizer per group and the OR in front of it.

## Hold, crossings and interface windows

`scripts/hold_margin.py` on every seed: pad rows 0.34 ns, and the smallest register figure 0.36,
0.36, 0.38 and 0.38 ns on seeds 1 to 4. Seeds 1 and 2 have a 0.20 ns row at a DELAYF's LOADN,
a held level that is left out of the bound as before (`doc/hold_timing.rst`).

`scripts/cdc_list.py`: 316 crossing groups under 96 rows of the crossing document (the receiver
hold adds D13), and on each seed 29 domain pairs in the report with none over its bound. On
seed 3 the closest are `det_a` to core at 6.58 ns and `det_b` to core at 6.51 ns against
11.1 ns, and the falling `sdram_rd` edge at 2.88 ns against 4.5 ns.

`scripts/io_windows.py`:

```
build/pnr/k21/seed3: SDRAM write data d 1.19 to 1.91 ns, hold margin 1.39, setup margin 3.59; RGMII eth_rxc 0.779 ns, data 0.100 ns, setup margin 0.608, hold margin 0.725
RESULT worst margins: sdram_hold 1.39 ns, sdram_setup 3.37 ns, rgmii_setup 0.61 ns, rgmii_hold 0.73 ns: PASS
```

## Simulation and checks

| Check | Result |
|---|---|
| CI at eb21603, fresh clone, empty HOME | 23 passed, 0 failed, 956 s on 8 cores beside this place and route; 106 cases and 51 self-tests; coverage 96.3 % of the 21-knot image and 97.3 % of the 17-knot image from the top-level testbench alone, 98.6 % merged |
| CI at e4c34c9 (documents and run records only since eb21603) | 23 passed, 0 failed, 1,120 s on 8 cores beside the full-depth capture |
| `make tb-netlist` on the release netlist, 10 ms PHY reset | `identity_k21`, `relock_a_line_rate_k21`, `capture_two_groups_k21`, `reset_core_k21`, `reset_sys_k21`, `rotation_k21` pass in full; 15 min build, 23 min of runs on four cores |
| `make four-state` and `make four-state-planted` | pass, 131,092 output changes equal to Verilator's, no unknown in any checked group; the planted unknown caught |
| `make tb-long` | `rotation_full`, `rotation_full_reverse` (2,800 rows per link) and `line_rate` (2,100 rows per link at 6.4 us), each at 17 and 21 knots, pass bit for bit, worst row 537 core cycles against 560 |
| `make tb-trace` | 106 of 106 cases within 16 core cycles of the model's row starts, largest difference 10.2 cycles |
| `make tb-capture-full-stripe` | 61,680 records per slot beside a stripe of 61,688 rows: every row bit for bit and within 64 us (worst 14.59 us, worst row 527), all 123,360 records matching in the SDRAM model and 142 over Ethernet, 85.00 MB/s; 7,220 s of simulation, 2 h 19 min with writing the case |

```
RESULT tb case=rotation_full_k21 PASS rows_checked=5600 mismatched_words=0 ... worst_row_cycles=537 sim_us=18551.0 wall_s=400.6
RESULT tb case=line_rate_k21 PASS rows_checked=4200 mismatched_words=0 ... worst_row_cycles=537 sim_us=13787.8 wall_s=312.7
RESULT tb case=relock_a_line_rate_k21 PASS rows_checked=60 mismatched_words=0 ... worst_row_cycles=524 sim_us=10502.1 wall_s=1313.0
SUMMARY row trace: 106 passed, 0 failed
RESULT top-level testbench alone, 21-knot image: 3701 of 3843 lines, 96.3% (target 90%): met
```

## What was not checked

Hold rests on nextpnr's zero-skew model, and the register figures bound the skew at 0.36 ns over
the four seeds (0.38 ns on the committed seed). The 17-knot image was not placed and routed
again, and its figures are those of e790bae. The wall times are those of a loaded machine.
