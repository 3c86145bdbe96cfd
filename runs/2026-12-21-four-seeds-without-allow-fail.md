# Four seeds without --timing-allow-fail

The release asks nextpnr to meet every clock on the committed seed and on
one of three others, all four reported, with no allow-fail option. We ran
`make release`-style place and route on seeds 1 to 4 side by side, without
`--timing-allow-fail`, first on the netlist of commit b2a836d (the core
register block pipelined) and then on that of commit 6b09491 (the capture
intake decision starting from flops). nextpnr stops with an error when a
clock fails, after printing every clock's routed figure, and writes no
bitstream then.

```
python3 scripts/pnr.py --json <netlist> --lpf constraints/assembler.lpf --seed N \
  --floorplan edges --out <dir> -- --detailed-timing-report
```

## Commit b2a836d

| Seed | Routing | core | det A | det B | link A | link B | sys | Outcome |
|---|---|---|---|---|---|---|---|---|
| 1 | stopped after 4,014 s, 18,652 arcs left | | | | | | | batches of over 270 s |
| 2 | 2,750 s | 96.26 | 89.83 | 99.33 | 148.70 | 151.08 | **119.49** | sys fails |
| 3 | 4,137 s | 97.62 | 93.27 | 93.72 | 154.44 | 149.61 | **112.37** | sys fails |
| 4 | 2,444 s | 93.07 | 95.00 | 98.95 | 144.09 | 159.44 | **118.69** | sys fails |

`eth_rx` (176.5 to 197.5 MHz), `sdram_rd` and the oscillator passed on every
seed. The pipelined register block took the core from 90.11 and 90.98 MHz
(record *The capture region, and every clock met on one seed*) to 93.1 to
97.6 MHz, and the core's worst path left the register block:

```
seed 2: 10.39 ns, routing 8.55 ns, u_core.u_rows.g_half[1].u_gather.issue_valid -> u_core.u_rows.g_half[0].u_gather.shared_grant
seed 3: 10.24 ns, routing 7.94 ns, u_core.u_statistics.request_q -> u_core.u_statistics.hist_start
seed 4: 10.75 ns, routing 8.73 ns, u_core.u_window.g_group[0].end_due -> u_core.u_window.readable
```

`sys` failed on all three routed seeds, each time on the capture intake:
from the capture settings (seeds 2 and 4) or from a FIFO head (seed 3)
through the writer's decision to the other FIFO's EBR read enable, 8.4 to
8.9 ns with 6.3 to 7.0 ns of routing. Seed 1's route stalled, as seed 1
of the unconstrained netlist did in the first session, and was stopped.

```
ERROR: Max frequency for clock '$glbnet$sys_clk': 119.49 MHz (FAIL at 125.00 MHz)
seed 2: 8.37 ns, routing 6.28 ns, u_capture.u_control.slot_beamlet -> u_capture.g_group[1].u_fifo.storage.0.0
seed 3: 8.90 ns, routing 6.99 ns, u_capture.g_group[1].u_fifo.head_data -> u_capture.g_group[1].u_fifo.storage.0.0
```

## Commit 6b09491

Commit 6b09491 registers which group feeds which slot beside the intake,
which removes the capture settings from the path. Its netlist was routed on
seeds 1 to 4 with the floorplan of that commit.

| Seed | Routing | core | det A | det B | link A | link B | sys | Outcome |
|---|---|---|---|---|---|---|---|---|
| 1 | 2,901 s | **89.61** | 105.32 | 102.62 | 147.93 | 145.12 | 135.85 | core fails by 0.4 % |
| 2 | 4,121 s | 98.42 | 97.27 | 105.67 | 149.25 | 153.26 | 132.21 | **every clock met** |
| 3 | 3,005 s | 100.75 | 98.38 | 98.97 | 136.95 | 145.60 | 134.79 | **every clock met** |
| 4 | 2,498 s | 94.18 | 96.00 | 98.59 | 150.33 | 153.63 | 133.46 | **every clock met** |

Seeds 2, 3 and 4 met every clock without `--timing-allow-fail`, and
nextpnr ended normally and packed the bitstream on each. On seed 2 the core
reached 98.42 MHz and `sys` 132.21 MHz. On seed 3, `eth_rx`
reached 174.61 MHz, `sdram_rd` 181.98 MHz and the oscillator 225.78 MHz,
and the core's worst path (9.93 ns) is in the line window. On seed 4
`eth_rx` reached 185.46 MHz, `sdram_rd` 173.13 MHz and the oscillator
221.04 MHz. The placement pictures are
`2026-12-21-all-clocks-met-seed4-release.png` and
`2026-12-21-release-6b09491-seed3.png`, and those of the other finished
runs of this record are named after their commit and seed.

```
Info: Max frequency for clock '$glbnet$sys_clk': 133.46 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock '$glbnet$core_clk': 94.18 MHz (PASS at 90.00 MHz)
Info: Program finished normally.
```

`sys` now passes on all four seeds (132.2 to 135.9 MHz), and its
worst paths have moved out of the intake decision's loop through the other
FIFO. Seed 1 missed the core by 0.4 %, on the core register block's new
gather stage, a 16-way read multiplexer of the offset registers, which sit
beside the two receivers at opposite edges:

```
ERROR: Max frequency for clock '$glbnet$core_clk': 89.61 MHz (FAIL at 90.00 MHz)
seed 1: 11.16 ns, routing 9.68 ns, u_core.u_registers.offset_value[13] -> u_core.u_registers.beamlet_read
seed 4: 10.62 ns, routing 8.68 ns, u_core.u_registers.request -> u_core.u_registers.stripe_read
```

`scripts/cdc_list.py` on the routed logs of seeds 2, 3 and 4: 29 domain
pairs each, none over its bound (`sys` to `sdram_rd` on the falling edge, 0.94 ns against 4.5 ns).

A smaller region for the record FIFOs and the writer alone (`intake`, x 16
to 52, y 10 to 24) was also tried on the same netlist. Only seed 1 got
through the static placer's strict legalisation. Seeds 2 to 4 were still in
it after more than 60 minutes, so all four runs were stopped and the
region was taken out again.

## What failed or went unchecked

The release asks for the committed seed and one other to meet every
clock, all four reported. Seed 4, now the committed seed of `make pnr`, and
seeds 2 and 3 did, and seed 1 missed the core by 0.4 %. The timing part of
the release check is met for setup only. Hold is not analysed by
nextpnr 0.11.1. The next fix for the core is to split the register block's
16-way read multiplexers over two cycles or keep a read copy of the
offsets beside the block.
