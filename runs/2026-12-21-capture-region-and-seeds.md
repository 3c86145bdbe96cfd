# The capture region, and every clock met on one seed

The first routed design (record *First routed design*) met every clock but
`sys`, whose worst path ran between the capture writer and the two record
FIFOs, placed far apart. We gave the capture unit a region beside the SDRAM
bank in two steps, and routed the netlist of commit baa933b (the RTL with
the row time, line error and crossing fixes) on three and then two seeds.
All runs used the static placer, router1 and `--timing-allow-fail`, so
that a run with a failing clock still reports.

| Run | Capture region | Seed | Routing | core | det A | det B | link A | link B | sys |
|---|---|---|---|---|---|---|---|---|---|
| f1 | writer, readout, controller | 1 | 2,185 s | **89.71** | 122.00 | 111.72 | 140.57 | 148.32 | **96.83** |
| f2 | writer, readout, controller | 2 | 1,960 s | 92.03 | 121.79 | 122.34 | 134.32 | 145.48 | **100.17** |
| f3 | writer, readout, controller | 3 | 2,535 s | 95.50 | 125.82 | 119.59 | 147.89 | 130.34 | **102.49** |
| g1 | also both record FIFOs | 1 | 3,281 s | 90.98 | 99.77 | 104.77 | 142.19 | 147.19 | 133.26 |
| g2 | also both record FIFOs | 2 | 1,814 s | 90.11 | 93.41 | 101.69 | 136.97 | 155.30 | 133.78 |

Targets are 90 MHz for the core, 80 for the detector clocks, 120 for the
links and 125 for `sys`. Bold figures miss. `eth_rx`, `sdram_rd` and the
oscillator met by more than 38 % in every run (172.9, 202.3 and 205.0 MHz
on g2, 173.8, 181.8 and 218.8 MHz on g1).

## First step: the writer alone

Putting the writer, the readout, the SDRAM controller and the capture
control beside the SDRAM bank, with the record FIFOs still free, did not
help: `sys` reached 96.8 to 102.5 MHz. The FIFOs stayed where their
detector-side writes pulled them, and the path now ran from a FIFO head
near the middle of the die to the writer at the top and back to the other
FIFO's EBR:

```
Info:    routing  2.13  2.52 Net u_capture.head[33] (31,53) -> (40,24)
Info:    routing  1.06  5.55 Net u_capture.u_writer.take (40,23) -> (40,33)
Info:    routing  2.34  9.73 Net u_capture.g_group[1].u_fifo.fetch (71,33) -> (75,70)
Info:      setup  0.26  9.98 Source u_capture.g_group[1].u_fifo.storage.0.0.CEB
Info: 1.73 ns logic, 8.25 ns routing
```

## Second step: the FIFOs with the writer

With both record FIFOs in the same region (`flow/floorplan.py`, region
`sdram`), seeds 1 and 2 both met every clock. On seed 2 `sys` went from
100.17 to 133.78 MHz, and its worst path is now in the SDRAM read path,
7.48 ns with 5.17 ns of routing. The record FIFOs' detector-side writes now cross the die, and the
detector clocks lost margin (det A from 121.8 to 93.4 MHz), but both keep
more than 16 %:

```
Info: Max frequency for clock '$glbnet$det_clk[0]': 93.41 MHz (PASS at 80.00 MHz)
Info: Max frequency for clock '$glbnet$sys_clk': 133.78 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock '$glbnet$core_clk': 90.11 MHz (PASS at 90.00 MHz)
```

The placement picture of g2 is `2026-12-21-all-clocks-met-seed2.png`, and
those of f1 to f3 and g1 are `2026-12-21-capture-baa933b-seedN.png` and
`2026-12-21-fifo-region-baa933b-seed1.png`.

## The core

The core passes on four of these five runs, by 0.1 to 6 %, and its worst
path is in the core register block on four of them: from the held request
through the read multiplexers or the write decode, with over 9 ns of
routing, because the registers sit beside the units that use them all over
the die.

```
f1: 11.15 ns, routing 9.31 ns, u_core.u_registers.request -> u_core.u_registers.group_value
g1: 10.99 ns, routing 9.34 ns, u_core.u_registers.request -> u_core.u_registers.taps[6]
g2: 11.10 ns, routing 9.44 ns, u_core.u_registers.request -> u_core.u_registers.taps[0]
```

Commit b2a836d takes the read values and the address compares a cycle
ahead of the decode, so both start from flops. Its runs, on four seeds and
without `--timing-allow-fail`, are recorded separately.

## What failed or went unchecked

These runs used `--timing-allow-fail`. Seeds 3 and 4 were not run with the
FIFO region on this netlist. Hold is not analysed by nextpnr 0.11.1. The
core's margin is 1.1 % on g1 and 0.1 % on g2.
