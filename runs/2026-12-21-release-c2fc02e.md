# Release run of commit c2fc02e

Commit c2fc02e holds every RTL change of this round: the top-level cases over
Ethernet and what they found (host sessions, the row send limit, exact row
counts, resets used as data, capture at slow triggers and during the SDRAM's
initialization, the core register error codes), the core margin work and
the RGMII receive delay. Every release run below was made from a fresh clone
of that commit with an empty `build/`. Later commits change only documents
and run records.

## Place and route

`make release` synthesized the design (32,141 LUT4 of logic, 6,768 carry
cells, 590 LUT RAMs, 50,047 flip-flops, 97 DP16KD, 92 MULT18X18D) and ran
nextpnr on seeds 1 to 4 side by side with the `edges` floorplan, the static
placer and router1, without `--timing-allow-fail` or any option that
ignores a clock. Placement took about 18 minutes. CI, the long simulations
and other runs shared the machine, so the routing times are longer than an
idle machine would give.

| Seed | Routing | core (90) | det A / det B (80) | link A / link B (120) | sys (125) | eth_rx (125) | sdram_rd (125) | Hold | Outcome |
|---|---|---|---|---|---|---|---|---|---|
| 1 | stopped after 6,187 s, 39,089 arcs left | | | | | | | | did not finish |
| 2 | 5,694 s | 100.29 | 89.17 / 99.78 | 131.34 / 142.43 | 129.10 | 149.03 | 200.88 | none found | **every clock met**, bitstream packed |
| 3 | 5,271 s | 92.29 | 88.53 / 103.27 | 141.64 / 139.10 | **117.83** | 155.71 | 193.46 | none found | `sys` fails |
| 4 | stopped after 7,212 s, 6,575 arcs left | | | | | | | | did not finish |

Only seed 2 meets every clock, so the release target (the committed seed
and one other of four) is not met. `make pnr` now takes seed 2 by default.
Seed 3 misses `sys` on the capture record FIFO of group A. Its empty flag
converts the synchronized Gray write pointer to binary and compares it with
the read pointer, and the fetch decision then reaches the clock enable of
the read pointer:

```
ERROR: Max frequency for clock '$glbnet$sys_clk': 117.83 MHz (FAIL at 125.00 MHz)
Info:   clk-to-q  0.40  0.40 Source u_capture.g_group[0].u_fifo.read_bin_TRELLIS_FF_Q_1.Q
Info:      setup  0.00  8.49 Source u_capture.g_group[0].u_fifo.read_gray_TRELLIS_FF_Q_5.CE
Info: 2.19 ns logic, 6.29 ns routing
```

On seed 2 the worst `sys` path is the host register block's reply, from the
bridge's request through its decode (7.75 ns), and the earlier runs of the
timing work missed `sys` in the capture and host register decodes
(`runs/2026-12-21-core-margin.md`). The capture register decode was
registered before this run. The core passes on every routed seed, and its
worst path on seed 3 is the gather's `w4_request` (10.84 ns, 8.08 ns of
routing). Routing stalled on seeds 1 and 4, as it had on seed 1 of earlier
netlists, with batches of 300 to 650 s that removed no arcs, and both were
stopped so that the run could be recorded. `scripts/pnr.py` reports them as
failed with the hold outcome "cannot tell":

```
seed 1: nextpnr failed (exit -15) after 127.2 min
  hold: cannot tell, routing did not complete
seed 2: met in 111.7 min, bitstream packed
  hold: none found, no hold line after the timing analysis of the routed design, and the planted violation was caught
seed 4: nextpnr failed (exit -15) after 140.5 min
  hold: cannot tell, routing did not complete
```

The fix for the next run is to compare the Gray pointers directly for the
empty flag of both record FIFOs, and to register the address decodes of the
host and capture register blocks as was done for the capture registers.
Neither was done here, because any RTL change needs the four seeds routed
again, which takes about 100 minutes.

The hold outcome comes from `scripts/pnr.py`, which first runs the planted
hold violation through the same nextpnr (`make hold-check`) and then reads
each seed's log (`doc/hold_timing.rst`). The planted violation was caught, and no routed seed printed a hold
violation. The release target does not pass `--detailed-timing-report`, so
the margin of every register input against its hold time
(`scripts/hold_margin.py`) was not computed for this run. The runs of the
timing work gave at least 0.36 ns.

The routed cross-domain paths of the committed seed all stay below their
bounds (`scripts/cdc_list.py --report`, table in `doc/clock_crossings.rst`):

```
from      to        edge      longest  bound
core      det_a     posedge      6.28  11.10  ok
det_a     core      posedge      6.83  11.10  ok
det_b     core      posedge      6.67  11.10  ok
sys       det_a     posedge      4.52   8.00  ok
sys       sdram_rd  negedge      0.97   4.50  ok
29 domain pairs in the report, 0 failing
```

The placement pictures are `2026-12-21-release-c2fc02e-seed1.png` to
`-seed4.png`, each tile in the colour of its main unit (legend in
`doc/floorplan.rst`).

## Simulations and checks at the same commit

| Run | Result |
|---|---|
| `.ci/run` in a fresh clone, empty HOME (commit b3e9f55, same RTL and testbench) | 20 passed, 0 failed, 1,899 s on 8 cores beside place and route |
| `make sim-ci` (in that CI run) | 94 passed: 50 cases bit for bit on both links and 44 checker self-tests |
| `make coverage` (in that CI run) | top-level testbench alone 3,640 of 3,752 lines, 97.0 %; merged with the unit testbenches 98.6 % |
| `make tb-long` | `rotation_full` 2,800 rows per link, `line_rate` and `line_rate_k21` 2,100 rows per link at 6.4 us, all bit for bit, worst row 537 core cycles against 560 |
| `make tb-capture-full` | passes: 61,680 records per slot, all 123,360 equal to the model in the SDRAM model's memory, the first and last five of each slot equal over Ethernet, 85.00 MB/s written against 175 MB/s usable, 7,053 s |
| `make smoke-netlist` | passes: registers over RGMII, SDRAM initialized, 10 rows exact on the netlist synthesized with a 40 us PHY reset |
| `make four-state` | passes: no unknown on link, SDRAM command, PHY or LED pins, any domain reset or reset synchronizer input over 400 us from power-on, each domain reset once from the register |

## Not checked

The clock skew of the primary networks, which nextpnr takes as zero, is
bounded only by the arithmetic of `doc/hold_timing.rst`. The netlist of the
smoke test differs from the release netlist in its PHY reset parameter. No
reset, capture or readout runs at gate level.
