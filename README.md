# Assembler image

SystemVerilog image of the assembler board of a 16-beamlet mask and wafer
inspector, for an LFE5U-85F-8 in CABGA756. Two detector front ends send
sixteen LVDS beamlet streams (eight each, 320 Mb/s per pair). The image
corrects each beamlet's gain and offset, keeps 32 lines per beamlet in EBR,
maps every pixel of the 3,840-pixel design raster back into beamlet
coordinates, interpolates, blends the seams and rounds, and sends the rows
over two LVDS comparator links (six pairs each at 480 Mb/s). Every output bit
is defined by the NumPy model in `model/`. Beside the main path, raw lines of
up to two beamlets go to an SDR SDRAM, and an RGMII Ethernet port carries the
register bus, calibration loads and the capture readout.

The documents in `doc/` describe the design:

| Document | Content |
|---|---|
| `doc/datapath.rst` | every bit from the detector pins to the links: frame lane, gain and offset, line buffer, the fixed-point map, seams, flags, planner, link framing |
| `doc/specification.rst` | stripes, row scheduling, line window, group loss and relock, resets, links, capture, statistics, host port, clocks and crossings |
| `doc/interface.rst` | ports, registers and host commands, with the outcome wherever requests meet |
| `doc/pins.rst` | pin and bank plan (generated table) |
| `doc/sdram_timing.rst` | SDRAM interface timing budget |
| `doc/interface_timing.rst` | timing budgets of the detector inputs, the comparator links and RGMII |
| `doc/clock_crossings.rst` | every clock crossing, its synchronizer and its bound |
| `doc/hold_timing.rst` | how hold is checked, where nextpnr's check falls short, and the skew bound |
| `doc/protocol_models.rst` | rules settled by the Murphi models |
| `doc/design_review.rst` | plan review findings, fixes and the tests that cover them |
| `doc/verification.rst` | test plan |

## Running

The test command is

```
make ci
```

which runs the lint of all RTL, the model unit tests, the document check,
every unit testbench, the top-level simulation of the committed cases, line
coverage, synthesis of the whole design, nextpnr packing with the LPF, the
global clock and pin rule checks, the clock crossing list, the hold check
on a planted violation and the planted bugs. The checks run side by side
within `CI_JOBS` cores (8 by default), and a check that cannot run, times
out or waits on a failed one counts as failed. It ends with one line `N passed, N failed`. `.ci/run` installs what
the checks use and calls it.

Outside CI:

| Command | What it runs |
|---|---|
| `make release` | place and route on seeds 1 to 4 side by side, bitstreams packed, every clock and the hold outcome of each seed summarised |
| `make pnr SEED=n` | one place and route, with the floorplan `FLOORPLAN` (`edges` by default) and extra nextpnr arguments in `PNR_ARGS` |
| `make coverage` | line coverage of `rtl/` from the CI cases and the unit testbenches |
| `make hold-check` | nextpnr must stop on a planted hold violation and pass its control (also in CI) |
| `make unit-timing` | out-of-context timing of the core register block, row engine, line window and statistics at 120 MHz |
| `make smoke-netlist` | the synthesized netlist in the top-level testbench, first rows of `identity` |
| `make model` | the three Murphi models and their broken copies (needs the rumur package) |
| `make tb-run CASE=tests/cases/NAME` | one top-level case |
| `make tb-long` | the three long cases (2,800 rows at full rotation, 2,100 rows at 6.4 us for 17 and 21 knots) |
| `python3 model/generate_cases.py --build --out build/model/cases` | the committed cases and the long ones |

Stages rerun when the content of their inputs changes (`scripts/stage.py`).
`build/` holds every product and is never committed.


## Status

Each figure below names the commit or the run record that made it.

### Met

* The datapath, scheduling, relock, reset, capture, statistics and host
  protocol rules are specified, with the main sizes derived
  (`doc/specification.rst`, `doc/datapath.rst`, `doc/interface.rst`).
* The NumPy model defines every output bit, and 135 unit tests written
  from the specification pass (`make model-test`).
* The three Murphi models (line window, gather pipeline, host replay) run
  to the end and pass, and each design rule has a broken copy that fails
  (`runs/2026-12-20-murphi-models.md`).
* The whole image, at full size (16 beamlets, 8 lanes, 3,840 columns, 32
  lines, 17 and 21 knots, both links, host port, capture, statistics),
  matches the model bit for bit on both links in the bit-level top-level
  testbench: all 26 CI cases, including a reset of every clock domain alone
  in mid-traffic with an access in the first cycle after it, both links
  reset mid-row, both groups down, relock, skew beyond the limit and a slow
  trigger (commit baa933b, `runs/2026-12-20-reset-and-relock-cases.md`),
  and the long runs of 2,800 rows per link at full rotation and 2,100 rows
  per link at the 6.4 us line period for 17 and 21 knots, with a worst row
  of 537 cycles against the specification's 560 (`make tb-long` at commit
  baa933b, `runs/2026-12-20-top-level-simulation.md` for the method).
* The smoke test on the synthesized netlist passes: the gate-level image
  sends its first rows on both links bit for bit (`make smoke-netlist` at
  commit baa933b, `runs/2026-12-20-netlist-smoke-test.md`).
* Every clock meets its target on the routed design of commit 6b09491 on
  seeds 2, 3 and 4 of four, without `--timing-allow-fail`, with the
  bitstreams packed. Seed 4, the committed seed of `make pnr`: core 94.18 MHz (90),
  detector clocks 96.0 and 98.6 MHz (80), links 150.3 and 153.6 MHz (120),
  `sys` 133.5 MHz (125), `eth_rx` 185.5 and `sdram_rd` 173.1 MHz (125).
  Seed 2: core 98.42, `sys` 132.2 MHz. Seed 3: core 100.75, `sys`
  134.8 MHz (`runs/2026-12-21-four-seeds-without-allow-fail.md`). None of
  the four logs has a hold line.
* With the core register reads, the gather's shared requests, the line
  window's end match and the statistics decode shortened (commit 7bb864b),
  the core meets 90 MHz on seed 1 at 95.84 MHz, where it had missed at
  89.61 MHz, and on seed 4 at 98.15 MHz (`runs/2026-12-21-core-margin.md`).
  `sys` missed on both seeds (first known issue). Seed 1 of commit e5fd932,
  which adds the counter store change and reads the register arrays through
  their packed copies, meets every clock without `--timing-allow-fail`:
  core 96.63 MHz, `sys` 132.78 MHz, with the bitstream packed.
* Hold is analysed by nextpnr after routing and reported for every seed by
  `scripts/pnr.py`, which first checks that nextpnr stops on a planted hold
  violation (`make hold-check`, also in CI). None was found on seeds 1 and
  4 of commit 7bb864b and seed 1 of e5fd932. With the primary clock network's skew taken as zero, every
  register input of the routed designs has at least 0.36 ns beyond its hold
  time (`doc/hold_timing.rst`).
* The RGMII receive pins have a DELAYG of 38 taps, and the receive budget
  shows 0.61 ns of setup and 0.73 ns of hold margin, with the primary network
  delay of `eth_rxc` assumed (`doc/interface_timing.rst`).
* Every clock crossing is listed with its synchronizer and bound, and the
  list is derived from the netlist and checked in CI (301 crossing groups at
  commit baa933b). The routed delays of the run above stay within every
  bound (`doc/clock_crossings.rst`).
* The detector, link and RGMII interfaces have timing budgets with every
  assumed figure marked (`doc/interface_timing.rst`), beside the SDRAM
  budget (`doc/sdram_timing.rst`).
* Line coverage of the RTL's covered lines is 98.2 % with the CI cases and
  the unit testbenches merged (`make coverage`,
  `runs/2026-12-20-ci-time-and-coverage.md`).
* Every unit meets its clock alone with the margin asked for, except the
  capture unit, which meets 125 MHz but not the 167 MHz goal
  (`runs/2026-12-20-unit-timing.md`).
* The pin plan places and routes, and every port has its pin and I/O
  standard, checked by `scripts/check_pins.py` in CI
  (`runs/2026-12-20-pinout-check.md`).
* The whole design synthesizes (`make synth` at commit baa933b): 32,098
  LUT4, 97 DP16KD, 92 MULT18X18D, 3 PLLs and 4 CLKDIVF, against 83,640
  LUT4s, 208 EBRs and 156 multipliers in the device.
* CI's planted bugs (table `tests/mutants/table.tsv`, drawn before any run)
  are all caught (`runs/2026-12-20-ci-planted-bugs.md`).
* CI passes in a fresh clone with an empty HOME: 19 passed, 0 failed, in
  801 s on 8 cores while place and route ran beside it (commit 6b09491,
  `runs/2026-12-20-ci-time-and-coverage.md` for the method).

### Open

* The skew of the primary clock network (second known issue).
* The release runs: four seeds without `--timing-allow-fail`, hold and the
  four-state Icarus run.
* Top-level cases for capture and readout over Ethernet, histograms and
  host replay.

## Known issues

Each item is open, with its reason.

1. **Both seeds of commit 7bb864b miss `sys`**, at 121.14 and 122.96 MHz,
   on register decodes of ten to twelve LUTs in the capture control and the
   host engine, which met 132 to 136 MHz on the four seeds of 6b09491. The
   cause was not found (`runs/2026-12-21-core-margin.md`). Seed 1 of
   e5fd932 meets `sys` at 132.78 MHz, and its other seeds were not run. The core passes
   on both, and its worst paths are now the line check's `last_stage` and
   the gather's W4 request flops, at 10.1 to 10.4 ns. The row engine out of
   context reaches 104 to 110 MHz against its 120 MHz goal, on the same line
   check path.
2. **Hold relies on nextpnr 0.11.1 and an unchecked skew.** nextpnr takes
   the skew of the primary clock network as zero, and it applies the
   clock-to-clock delay of related clocks with the wrong sign. The image has
   no related clocks through logic, and the routed designs hold for a skew
   below 0.36 ns, but the data sheet's skew is not available here
   (`doc/hold_timing.rst`).
3. **Top-level cases not written yet:** the capture cases through the
   Ethernet port, `histogram`, `capture_relock`, `repeat_reset`,
   `repeat_capture_start` and `sys_reset` by host command. The rules are
   specified and have unit-level coverage (`doc/design_review.rst` says
   which).
4. **Line coverage from the top-level testbench alone is 79.6 %**; the
   host engine, the host receive parser and the capture control and readout
   are reached mostly by their unit testbenches.
5. **The four-state Icarus run has not been done.** Icarus cannot compile
   the row engine RTL (writes to a variable-indexed packed array, and it
   drops writes to fields of nested packed structs), and on the synthesized
   netlist `iverilog` did not finish elaborating in 30 minutes
   (`tb/four_state/`, `runs/2026-12-20-netlist-smoke-test.md`).
6. **The smoke test on the netlist covers little:** two rows per link of
   `identity`, ending before the SDRAM controller issues a command and
   with the PHY still in reset.
7. **Column origin walk in one direction only.** `rotation_full` moves the
   origin by 17 columns, from -17 to 0.
8. **Units over their LUT estimates:** the row engine uses 18,048 LUTs
    against about 15,100 for gather, interpolators and packers, and the map
    engine 13,004 against 11,200. The whole design fits the device.
9. **The edge clock assignment depends on nextpnr promoting the link edge
    clocks before the detector ones**, and the global network assignment
    on nextpnr's cell order (design review R23 and R26). A change in the
    first stops packing with a routing error, and `flow/global_check.py`
    stops a run on the second.
10. **Assumed figures not checked here:** the detector interface figures
    marked in the datapath document, the ECP5 I/O delays and board traces
    of the SDRAM and interface budgets, the DELAYF step and direction.
11. **The RGMII receive margin rests on an assumed delay.** The primary
    network's delay of `eth_rxc` is in neither nextpnr's timing nor the
    Trellis database, and 0.3 ns is assumed. The 38-tap DELAYG keeps both
    margins positive up to 1.02 ns of it (`doc/interface_timing.rst`).
12. **The model's estimate of rows that may leave INVALID** ignores the
    group skew and assumes 40 cycles of row turnaround where the RTL takes
    44 cycles. It holds for the committed cases by a whole row of slack,
    not in general.
13. **Late rows at a stripe end beyond the host limit.** In
    `stripe_boundary` eleven rows share the stripe's last line, beyond the
    four clipped rows the host may ask for (design review R14), and rows
    after the fourth leave up to 69.5 us after their last line. The case
    allows it, and the specification's "later ones leave INVALID, on time"
    holds only up to about ten such rows.
14. **Resets used as data in a running domain** (`link_ready`, the capture
    writer's and readout's FIFO resets, the host receive parser's stream
    reset) can each give one mixed decision at the edge where they rise
    (`doc/clock_crossings.rst`, open problems). The one that could stop the
    host port was not reachable from commands.
