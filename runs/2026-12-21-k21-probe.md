# 21-knot image of the release 1.0 RTL, first place and route

Before changing any RTL for the finer grid, we synthesized the RTL of release 1.0 (commit
b545cd6, the same RTL as e790bae) with `ASM_KNOTS=21` and placed and routed seeds 2 and 3 with the
release options (`make release SEEDS="2 3"`, edges floorplan, `--detailed-timing-report`). The
aim was to learn early whether the finer grid moves the critical paths or the routing time.

The machine was shared with six simulation and synthesis jobs during the run, so the routing
times are upper bounds.

## Result

| Figure | Release 1.0, 17 knots, seed 2 | 21 knots, seed 2 |
|---|---|---|
| LUT4 / FF / carry cells after synthesis | 32,239 / 50,065 / 6,751 | 32,405 / 50,321 / 6,750 |
| DP16KD / MULT18X18D | 97 / 92 | 97 / 92 |
| Logic cells placed | 53,196 | 53,364 |
| core (90 MHz) | 94.52 | 91.91 |
| `sys` (125) | 130.28 | 135.65 |
| `det_a` / `det_b` (80) | 95.25 / 98.34 | 94.24 / 86.07 |
| link A / link B (120) | 146.71 / 141.76 | 136.54 / 133.49 |
| Router time | 2,525 s | 3,890 s |

Seed 2 met every clock with no hold violation reported, and the bitstream packed. Its worst core
path is the one of release 1.0, from `u_core.u_rows.g_half[0].u_gather.w3_word_span` to
`w4_multi_request` (10.88 ns, 8.13 ns of it routing), so the finer grid adds no new critical
path. The map engine grows by about 170 LUTs. `scripts/io_windows.py` gives 1.50 ns of SDRAM
write data hold margin and the RGMII window of release 1.0.

Seed 3 was stopped after 3,780 s of routing with 21,000 arcs left, to free a core for the
release run of the changed RTL. Its outcome is unknown.

![placement of seed 2](2026-12-21-k21-probe-seed2.png)

## What followed

The gather path above was cut in the release 2.0 RTL (requests built from registered window
tests, one crossing of the shared grant), together with the line check and scheduler paths. The
routing time of about an hour per seed under load was taken into the release plan.
