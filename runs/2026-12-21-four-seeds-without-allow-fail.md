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

Commit 6b09491 registers which group feeds which slot beside the intake,
which removes the capture settings from the path, and the floorplan now
keeps the two record FIFOs and the writer in a smaller region of their own
(`intake`, x 16 to 52, y 10 to 24), against the routing share of the path.
