# Release 2.2

Release 2.2 is commit 6928e8e, the 21 x 21 knot image of release 2.1 (eb21603) with the status
LEDs and the histogram update mended and `eth_rxc` constrained at 139 MHz. We ran `make synth`,
`make release` (seeds 1 to 4, edges floorplan, `--detailed-timing-report`, no allow-fail option),
`make release-report`, `make tb-netlist` and `make tb-long` in one fresh clone of 6928e8e with
an empty `build/`. The four-state run and the row trace ran on the same RTL in the working tree,
with the testbench of d19781b, which adds the LED and histogram cut cases, and the row trace's
nine cases without a stripe again at 853eb01. CI ran in a fresh clone of d19781b with an empty HOME. The machine carried up to 15 jobs on 15 cores.

The changes since release 2.1:

| File | Change | Why |
|---|---|---|
| `rtl/core/assembler_core.sv` | LEDs 0 to 5 from the groups, the links and the stripe flags, LED 13 from a core heartbeat, LED 15 from a flop cleared by a core power-on reset | the LEDs did not follow the interface table (design review R41) |
| `rtl/clock/clock_reset.sv`, `rtl/top/assembler_top.sv`, `rtl/map/core_registers.sv` | the core power-on reset synchronizer, its port, and the active and armed flags as outputs | the same |
| `rtl/stats/histogram_group.sv`, `rtl/stats/statistics.sv`, `rtl/det/det_receiver.sv` | the bin read one cycle ahead at the receiver's `early_raw` and written on the sample's own edge, a `det` reset taken through a two-flop copy | a clock stop or a reset left an update in flight (design review R42) |
| `constraints/assembler.lpf`, `scripts/pinplan.py`, `scripts/check_pins.py` | `eth_rxc` at 139 MHz | the shortest receive cycle is 7.2 ns (design review R43) |

## Place and route

All four seeds meet every clock with no hold violation reported, and all four bitstreams pack.
The committed seed stays 3 (`SEED ?= 3`). Every seed took 32 to 38 minutes, about half the time
of release 2.1, on a quieter machine.

| Clock (target, MHz) | Seed 1 | Seed 2 | Seed 3 (committed) | Seed 4 |
|---|---|---|---|---|
| core (90) | 111.54 | 108.07 | 112.33 | 116.02 |
| `sys` (125) | 144.97 | 140.75 | 149.95 | 151.88 |
| `det_a` / `det_b` (80) | 91.89 / 110.40 | 101.77 / 103.24 | 94.49 / 114.43 | 88.87 / 106.37 |
| link A / link B (120) | 166.36 / 163.75 | 170.47 / 160.26 | 162.87 / 161.92 | 167.64 / 157.28 |
| `eth_rx` (139, was 125) | 222.72 | 209.42 | 237.30 | 197.90 |
| `sdram_rd` (125) | 184.30 | 189.83 | 183.59 | 174.03 |
| Placement, s | 307 | 304 | 375 | 291 |
| Router time, s | 1,383 | 1,629 | 1,670 | 1,707 |
| Longest routing batch, s | 13.9 | 10.7 | 10.4 | 12.8 |

```
seed 3: met in 38.0 min, bitstream packed
  $glbnet$core_clk                           112.33 MHz  target   90.00  ok
  $glbnet$eth_rxc$TRELLIS_IO_IN              237.30 MHz  target  139.00  ok
  worst path posedge $glbnet$core_clk -> posedge $glbnet$core_clk: 8.90 ns, routing 7.79 ns, 11 steps,
    u_core.u_registers.is_arm_TRELLIS_FF_Q -> u_core.u_registers.taps[13]_TRELLIS_FF_Q
  hold: none found, no hold line after the timing analysis of the routed design, and the planted violation was caught
```

The worst core paths are routing-dominated on every seed: the core register block's arm decode
to the delay taps (seeds 2 and 3), the bridge's request into the register block (seed 1) and the
gathers' shared grant (seed 4). The worst detector paths are again the capture taps' settings
synchronizers and slot state into the record FIFOs' EBR, 9.83 to 11.25 ns on `det_a`, in a unit
that the changes did not touch. Seed 4's `det_a` at 88.87 MHz is the smallest margin of the run.

![Placement of seed 3](2026-12-23-release-6928e8e-seed3.png)

## Utilisation

| Resource | Release 2.1 (eb21603) | Release 2.2 (6928e8e) |
|---|---|---|
| LUT4 | 32,883 | 32,938 |
| Carry cells (CCU2C) | 6,645 | 6,660 |
| LUT RAM (DPR16X4) | 590 | 590 |
| Flip-flops | 50,355 | 50,128 |
| DP16KD | 97 | 97 |
| MULT18X18D | 92 | 92 |
| Logic cells placed | 53,538 of 83,640 | 53,619 of 83,640 |

The two histogram update stages go (two stages of eight 8-bit addresses and their valid flags
per group), and the heartbeat and the power-on synchronizer come in.

## Hold, crossings and interface windows

`scripts/hold_margin.py` on every seed: pad rows 0.34 ns, and the smallest register figure 0.36,
0.37, 0.38 and 0.38 ns on seeds 1 to 4. Seed 1 has a 0.20 ns row at a DELAYF's LOADN, a held
level that is left out of the bound as before (`doc/hold_timing.rst`).

`scripts/cdc_list.py`: 318 crossing groups under 98 rows of the crossing document (the core
power-on reset adds two rows to R7), and on each seed 29 domain pairs in the report with none
over its bound. On seed 3 the closest are `det_a` to core at 6.80 ns and `det_b` to core at
6.70 ns against 11.1 ns, and the falling `sdram_rd` edge at 2.81 ns against 4.5 ns. `eth_rx` to
`sys` is 2.12 ns against its bound, now 7.2 ns.

`scripts/io_windows.py`:

```
build/pnr/k21/seed3: SDRAM write data d 1.39 to 2.05 ns, hold margin 1.59, setup margin 3.45; RGMII eth_rxc 0.779 ns, data 0.100 ns, setup margin 0.608, hold margin 0.725
RESULT worst margins: sdram_hold 1.40 ns, sdram_setup 3.10 ns, rgmii_setup 0.61 ns, rgmii_hold 0.73 ns: PASS
```

## Simulation and checks

| Check | Result |
|---|---|
| CI at d19781b (RTL of 6928e8e), fresh clone, empty HOME | 25 passed, 0 failed, 552 s on 8 cores beside the gate-level runs; 117 cases and 55 self-tests; coverage 96.3 % of the 21-knot image and 97.3 % of the 17-knot image from the top-level testbench alone, 98.6 % merged; planted bugs M1 to M3 and M5 to M8 caught, M4 equivalent and not run |
| `make tb-netlist` on the release netlist, 10 ms PHY reset | `identity_k21`, `relock_a_line_rate_k21`, `capture_two_groups_k21`, `reset_core_k21`, `reset_sys_k21`, `rotation_k21` pass in full; 8 min build, 16 min of runs on four cores |
| `make tb-netlist` with `NETLIST_CASES` set to three of the new cases, testbench of 0530048, same netlist | `histogram_cut_57_k21` and `histogram_det_reset_k21` pass. `status_leds_k21` fails: every LED step and the `sys` heartbeat match the table, but the testbench finds no `u_core.heartbeat` in the flattened netlist, so LED 13 is not checked and the case fails on it |
| CI at 0530048 (documents, run records and `tb/row_trace.py` since d19781b), fresh clone, empty HOME | 25 passed, 0 failed, 546 s on 8 cores; 117 cases and 55 self-tests, coverage as at d19781b |
| `make four-state` and `make four-state-planted` | pass, 131,092 output changes equal to Verilator's, no unknown in any checked group, the LEDs among them; the planted unknown caught |
| `make tb-long` | `rotation_full`, `rotation_full_reverse` (2,800 rows per link) and `line_rate` (2,100 rows per link at 6.4 us), each at 17 and 21 knots, pass bit for bit, worst row 537 core cycles against 560 |
| `make tb-trace` | 108 of the 117 cases within 16 core cycles of the model's row starts, largest difference 10.2 cycles. The nine histogram cut cases arm no stripe. The run reported them as failures for want of a trace, and `tb/row_trace.py` now reports such a case as not traced when it passes with no row in the trace |

```
RESULT tb case=relock_a_line_rate_k21 PASS rows_checked=60 mismatched_words=0 ... worst_row_cycles=524 sim_us=10502.1 wall_s=897.0
relock a: 5 line starts from the clock's return to the first readable line (model 5, limit 16)
capture records: 40 checked in the SDRAM model, 0 mismatching, 0 written past the count; 40 read back over Ethernet in 8 commands, 0 mismatching, 0 readouts short or refused
RESULT tb case=rotation_full_k21 PASS rows_checked=5600 mismatched_words=0 ... worst_row_cycles=537 wall_s=173.8
RESULT four_state: PASS
RESULT four_state planted unknown: caught
SUMMARY row trace: 108 passed, 9 failed
SUMMARY row trace: 1 passed, 0 failed, 9 not traced (no stripe)
```

The status LED and histogram cut cases are in *Status LEDs and histograms across a cut*.

## What was not checked

Hold rests on nextpnr's zero-skew model, and the register figures bound the skew at 0.36 ns over
the four seeds (0.38 ns on the committed seed). The gate-level runs used the testbench of
6928e8e, which has no LED or histogram cut case. Three of those cases ran at gate level afterwards
with the later testbench, and `status_leds_k21` fails there for want of the core heartbeat's
name, as the table says. The full-depth
capture beside a stripe was not run again, because the capture and row paths did not change. The
17-knot image was not placed and routed again, and its figures are those of e790bae.
