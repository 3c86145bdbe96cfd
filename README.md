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
| `doc/protocol_models.rst` | rules settled by the Murphi models |
| `doc/design_review.rst` | plan review findings, fixes and the tests that cover them |
| `doc/verification.rst` | test plan |

## Running

The test command is

```
make ci
```

which runs, in order, the lint of all RTL, the model unit tests, the
document check, every unit testbench, the top-level simulation of the
committed cases, synthesis of the whole design, nextpnr packing with the LPF
and the pin rule check, and the planted bugs. It ends with one line
`N passed, N failed`. `.ci/run` installs what the checks use and calls it.

Outside CI:

| Command | What it runs |
|---|---|
| `make release` | place and route on seeds 1 to 4 side by side, bitstreams packed, every clock summarised |
| `make pnr SEED=n` | one place and route |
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
  from the specification pass (`make model-test`, in the CI run of commit
  1ceb971).
* The three Murphi models (line window, gather pipeline, host replay) run
  to the end and pass, and each design rule has a broken copy that fails
  (`runs/2026-12-20-murphi-models.md`).
* The whole image, at full size (16 beamlets, 8 lanes, 3,840 columns, 32
  lines, 17 and 21 knots, both links, host port, capture, statistics),
  matches the model bit for bit on both links in the bit-level top-level
  testbench: all 12 CI cases, 2,800 rows at full rotation and 2,100 rows at
  the 6.4 us line period for 17 and for 21 knots
  (`runs/2026-12-20-top-level-simulation.md`).
* Every unit meets its clock alone with the margin asked for, except the
  capture unit, which meets 125 MHz but not the 167 MHz goal
  (`runs/2026-12-20-unit-timing.md`).
* The pin plan places and routes: both forwarded detector clocks reach
  their edge clocks, the link edge clocks reach banks 7 and 2, all four
  CLKDIVF are used (`runs/2026-12-20-pinout-check.md`). Every port has its
  pin and I/O standard, checked by `scripts/check_pins.py` in CI.
* The whole design synthesizes (`make synth` at commit 1ceb971): 31,673
  LUT4, 6,727 CCU2C, 590 TRELLIS_DPR16X4, 49,293 flip-flops, 97 DP16KD, 92
  MULT18X18D, 3 PLLs and 4 CLKDIVF, against 83,640 LUT4s, 208 EBRs and 156
  multipliers in the device.
* CI's planted bugs (table `tests/mutants/table.tsv`, drawn before any run)
  are all caught: an I/O standard by the pin check, a PLL divider and a PHY
  reset counter by the top-level simulation, a product width by the lint.
  The PLL divider and the PHY reset counter each escaped the final
  testbench once, and the VCO range check, the link clock check and the PHY
  reset check that now catch them were added for that
  (`runs/2026-12-20-ci-planted-bugs.md`).

### Open

* Timing closure of the full design is not reached. No full place and route
  finished routing within the session (first of the known issues below).
* The release runs: four seeds, coverage, the gate-level smoke test, the
  four-state Icarus run and the bitstream from a routed design.
* Top-level cases for group loss and relock, link and domain resets, capture
  and readout over Ethernet, histograms and host replay.

## Known issues

Each item is open, with its reason.

1. **Timing not met in the full design.** After placement nextpnr estimated
   63.5 to 72.1 MHz for `core` (90 required), 63.8 to 100.5 MHz for the
   detector clocks (80), 89.7 to 110.6 MHz for the link clocks (120), while
   `sys`, `eth_rx` and the oscillator passed. Routing of the same placement
   did not converge with either nextpnr router within the session (about 400
   to 800 overused wires left with router1 after 90 minutes, and a growing
   overuse with router2). The placement spreads the design evenly over the
   whole die, so the line buffer read data, the tag tables and the gather
   multiplexers run across the chip. A first floorplan in
   `flow/floorplan.py` (regions for the line
   buffers, half engines, row control, receivers, links and the host port)
   brought both link clocks (162 and 172 MHz estimated) and both detector
   clocks (81 and 85 MHz) inside their targets, but the core fell to 52.6
   MHz and `sys` to 108.5 MHz, and its routing had not converged when the
   session ended. Records: `runs/2026-12-20-full-pnr.md`,
   `runs/2026-12-20-floorplan-attempt.md`.
2. **Worst row not measured in the sustained runs.** WORST_ROW counts a row
   only when the next row was already waiting, which never happened at the
   6.4 us line period. The runs bound every row below 576 cycles; figures
   of 525 to 528 cycles come from cases with queued rows.
3. **Top-level cases not written yet:** `relock_restart_count`,
   `both_groups_down`, `link_reset_midrow`, each domain reset alone in
   mid-traffic with an access in the first cycle after it, `skew_beyond`,
   `slow_trigger`, `histogram`, the capture cases through the Ethernet port,
   and `repeat_reset`, `repeat_capture_start`, `sys_reset` at the top. The
   rules are specified and most have unit-level or Murphi coverage
   (`doc/design_review.rst` says which).
4. **Column origin walk in one direction only.** `rotation_full` moves the
   origin by 17 columns, from -17 to 0.
5. **Release checks not run:** place and route on four seeds, 90 % line
   coverage, the smoke test on the synthesized netlist, the four-state
   Icarus run, the listing of every clock crossing with its routed delay,
   the interface timing budgets of the detector, link and RGMII ports (the
   SDRAM budget exists, with its assumed figures marked), and the bitstream
   of a routed design.
6. **The smoke test on the synthesized netlist fails.** In a trial on a flat
   netlist, every register access went through the host port and the
   bridge, both receivers locked and the SDRAM model saw its commands, but
   no packet left either link: the start marker (bit 32) of each link's row
   FIFO, held in one x9 EBR, read back 0, so the transmitter dropped every
   word. Whether yosys maps that EBR wrongly or its simulation model of it is
   at fault was not found out, and it has to be before any hardware run. The
   smoke test also needs a MULT18X18D model in `sim/ecp5`, which does not
   exist yet.
7. **Icarus cannot compile the row engine RTL** (writes to a
   variable-indexed packed array, and it drops writes to fields of nested
   packed structs), so the four-state run has to use the synthesized
   netlist.
8. **Gain and offset cross into the detector domains through a two-flop bus
   synchronizer**, sampled at line start. A write during traffic can give
   one line a mix of old and new bits. The testbench writes them before
   traffic.
9. **Units over their LUT estimates:** the row engine uses 18,048 LUTs
   against about 15,100 for gather, interpolators and packers, and the map
   engine 13,004 against 11,200. The whole design fits the device.
10. **The edge clock assignment depends on nextpnr promoting the link edge
    clocks before the detector ones.** A change there stops packing with a
    routing error rather than giving a wrong design.
11. **Assumed figures not checked here:** the detector interface figures
    marked in the datapath document, the ECP5 I/O delays and board traces
    of the SDRAM budget, the DELAYF step direction.
12. **CI takes about 50 minutes against its twenty-minute aim**, mostly in
    the unit testbenches (17 minutes side by side), synthesis (9 minutes)
    and the planted bugs, which rebuild for every mutant
    (`runs/2026-12-20-ci-planted-bugs.md`).
13. **The model's estimate of rows that may leave INVALID** ignores the
    group skew and assumes 40 cycles of row turnaround against the RTL's
    44. It holds for the committed cases by a whole row of slack, not in
    general.
