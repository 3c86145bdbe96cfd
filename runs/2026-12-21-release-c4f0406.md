# Release 2.0

Release 2.0 is the 21 x 21 knot image at commit c4f0406, on the pins, banks, I/O standards and
clocks of release 1.0. The LPF is the one of release 1.0, unchanged. We ran `make synth` and
`make release` (seeds 1 to 4, edges floorplan, `--detailed-timing-report`, no allow-fail option)
and then `make release-report` in a fresh clone with an empty `build/`. The simulations ran in a
second fresh clone at commits 0492d88 to 910637c, whose RTL and constraints are those of c4f0406
(later commits change the model's schedule, the testbench, documents and run records), and CI in
a third at c4f0406.

The RTL changes since release 1.0 are the 21-knot build setting, the cut margin paths
(`runs/2026-12-21-margin-paths.md`), the one-shot `eth_rx` reset and the address refusal of the
host port, the RGMII receiver's release into the delimiter search, the four-phase edge clock
restart and the row counters taken from every row made.

## Place and route

All four seeds meet every clock with no hold violation reported, and all four bitstreams pack.
We commit seed 3 (`SEED ?= 3`): it has the largest core margin and, with seed 4, the largest
register hold figure.

| Clock (target, MHz) | Seed 1 | Seed 2 | Seed 3 (committed) | Seed 4 |
|---|---|---|---|---|
| core (90) | 112.52 | 111.45 | 115.98 | 108.99 |
| `sys` (125) | 147.78 | 143.68 | 145.69 | 145.29 |
| `det_a` / `det_b` (80) | 96.59 / 110.95 | 102.64 / 104.41 | 97.87 / 106.30 | 106.42 / 105.64 |
| link A / link B (120) | 175.25 / 165.65 | 167.84 / 173.46 | 155.35 / 169.98 | 150.56 / 171.26 |
| `eth_rx` (125) | 214.09 | 206.10 | 230.84 | 196.66 |
| `sdram_rd` (125) | 184.09 | 189.75 | 173.16 | 195.08 |
| Router time, s | 3,458 | 3,041 | 3,450 | 2,894 |
| Longest routing batch, s | 19.5 | 17.9 | 35.0 | 26.2 |

The worst core paths now lie in the core register block (`copy_address` to `state`, `state` to
the delay taps, the bridge's request to the quarter value) and on seed 1 in the gather's W2 to
W3 need decode (8.89 ns), no longer on the gather request that limited release 1.0. The worst
detector path on every seed is the capture tap's settings synchronizer into the record FIFO's
EBR (9.40 to 10.35 ns), and the worst `sys` paths are in the host engine and the capture
controller to writer.

```
seed 3: met in 75.2 min, bitstream packed
  $glbnet$core_clk                           115.98 MHz  target   90.00  ok
  $glbnet$sys_clk                            145.69 MHz  target  125.00  ok
  worst path posedge $glbnet$core_clk -> posedge $glbnet$core_clk: 8.62 ns, routing 7.51 ns, 11 steps,
    u_core.u_registers.state_TRELLIS_FF_Q_3 -> u_core.u_registers.taps[2]_TRELLIS_FF_Q_3
  hold: none found, no hold line after the timing analysis of the routed design, and the planted violation was caught
```

## Utilisation

| Resource | Release 1.0 (e790bae, 17 knots) | Release 2.0 (c4f0406, 21 knots) |
|---|---|---|
| LUT4 | 32,239 | 32,850 |
| Carry cells (CCU2C) | 6,751 | 6,645 |
| LUT RAM (DPR16X4) | 590 | 590 |
| Flip-flops | 50,065 | 50,347 |
| DP16KD | 97 | 97 |
| MULT18X18D | 92 | 92 |
| Logic cells placed | 53,196 of 83,640 | 53,493 of 83,640 |

The map engine grows by about 110 LUTs and 260 flip-flops with the wider knot rows (6,172 to
6,279 LUTs out of context at 17 and 21 knots). The row engine out of context goes from 10,741 to
11,012 LUT4, 2,194 to 2,059 carry cells and 14,688 to 14,526 flip-flops with the cut paths. The
link transmitter's registered compares and the capture writer's registered pop account for most
of the rest.

## Hold, crossings and interface windows

`scripts/hold_margin.py` on every seed: pad rows 0.34 ns, and the smallest register figure 0.36,
0.31, 0.38 and 0.38 ns on seeds 1 to 4. The 0.31 ns row is the write enable of a capture tap's
holdback LUT RAM on seed 2. Seed 4 has a 0.20 ns row at a DELAYF's LOADN, a held level that is
left out of the bound as in release 1.0 (`doc/hold_timing.rst`).

`scripts/cdc_list.py`: 314 crossing groups under 95 rows of the crossing document, and on each
seed 29 domain pairs in the report with none over its bound. On seed 3 the closest are `det_b`
to core at 6.69 ns against 11.1 ns and the falling `sdram_rd` edge at 2.81 ns against 4.5 ns.

`scripts/io_windows.py`: the SDRAM write data have d from 1.24 to 2.11 ns over the four seeds,
at least 1.44 ns of hold and 3.39 ns of setup margin at the part. The RGMII receive clock reaches
its DCCA in 0.779 ns and the data their IDDRX1F in 0.100 ns on every seed, so the window of
release 1.0 holds (0.61 ns of setup and 0.73 ns of hold margin).

## Simulation and checks

| Check | Result |
|---|---|
| `make tb-long` | `rotation_full`, `rotation_full_k21` (2,800 rows per link), `line_rate`, `line_rate_k21` (2,100 rows per link at 6.4 us) pass bit for bit, worst row 537 core cycles against 560 |
| `make tb-capture-full` on the 21-knot image | 61,680 records in each slot, none missing, all 123,360 matching in the SDRAM model and the first and last five of each slot over Ethernet, 0 SDRAM faults, 85.00 MB/s, 6,726 s |
| `make smoke-netlist` (21-knot netlist, 40 us PHY reset) | `identity_k21` passes in smoke mode, 10 rows |
| `make four-state` (21 knots) | passes, no unknown control output over 400 us |
| `make tb-trace` | 83 of 83 cases within 16 core cycles of the model's row starts |
| CI at c4f0406 | 21 passed, 0 failed, 900 s on 8 cores beside this place and route |
| CI at a59f002 | 21 passed, 0 failed, 929 s on 8 cores beside the full-depth capture |
| CI at d21036e (five more cases: reset writes with the `osc` bit, reverse origin walk) | 21 passed, 0 failed, 931 s; 88 cases and 49 self-tests; coverage 96.1 % of the 21-knot image |
| `make tb-trace` at d21036e | 88 of 88 cases |
| Top-level cases in CI | 83 cases and 49 checker self-tests pass |
| Line coverage, top-level testbench alone | 96.0 % of the 21-knot image, 97.2 % of the 17-knot image, 98.6 % merged with the unit testbenches |
| Relock at 6.4 us, cable pulled 128 bytes into a line | 5 line starts for group A and for group B (limit 16), the other group bit exact and on time |

```
RESULT tb case=rotation_full_k21 PASS rows_checked=5600 mismatched_words=0 mismatched_rows=0 missing=0 ...
  worst_row_cycles=537 sim_us=18551.0 wall_s=357.1
relock a: 5 line starts from the clock's return to the first readable line (model 5, limit 16)
capture bus use: 2097120 write bursts for 123360 records, 85.00 MB/s from the first WRITE to the last,
  against 80 MB/s of pixels and 175 MB/s usable at 125 MHz
RESULT top-level testbench alone, 21-knot image: 3685 of 3837 lines, 96.0% (target 90%): met
```

## What was not checked

Hold rests on nextpnr's zero-skew model, and the register figures bound the skew at 0.31 ns over
the four seeds (0.38 ns on the committed seed). The 17-knot image was not placed and routed
again after the RTL changes. Its release 1.0 figures are of e790bae.
