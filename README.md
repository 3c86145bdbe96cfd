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
global clock and pin rule checks, the clock crossing list and the planted
bugs. The checks run side by side within `CI_JOBS` cores (8 by default),
and a check that cannot run, times out or waits on a failed one counts as
failed. It ends with one line `N passed, N failed`. `.ci/run` installs what
the checks use and calls it.

Outside CI:

| Command | What it runs |
|---|---|
| `make release` | place and route on seeds 1 to 4 side by side, bitstreams packed, every clock summarised |
| `make pnr SEED=n` | one place and route, with the floorplan `FLOORPLAN` (`edges` by default) and extra nextpnr arguments in `PNR_ARGS` |
| `make coverage` | line coverage of `rtl/` from the CI cases and the unit testbenches |
| `make smoke-netlist` | a netlist synthesized with a 40 us PHY reset in the top-level testbench, first rows of `identity` with its registers over RGMII |
| `make coverage` | line coverage of `rtl/`, from the top-level testbench alone per unit and merged with the unit testbenches per file |
| `make smoke-netlist` | the synthesized netlist in the top-level testbench, first rows of `identity` |
| `make four-state` | the image flattened before technology mapping, in Icarus from power-on, checked for unknown control outputs after reset |
| `make model` | the three Murphi models and their broken copies (needs the rumur package) |
| `make tb-run CASE=tests/cases/NAME` | one top-level case |
| `make tb-trace` | the K = 17 cases on a build that traces the row scheduler, each row's start compared with the model's schedule |
| `make tb-host-mutants` | six broken copies of the host engine, each built into the top-level testbench, against `host_restart` and the `session_` cases |
| `make tb-long` | the three long cases (2,800 rows at full rotation, 2,100 rows at 6.4 us for 17 and 21 knots) |
| `make tb-capture-full` | a capture of 61,680 lines for each of two beamlets at 6.4 us in the top-level testbench (`CAPTURE_FULL_LINES` sets the depth) |
| `make unit-capture-full` | the same depth in the capture unit's own testbench, with the SDRAM bus use |
| `python3 model/generate_cases.py --build --out build/model/cases` | the committed cases and the long ones |

Stages rerun when the content of their inputs changes (`scripts/stage.py`).
`build/` holds every product and is never committed.


## Status

Each figure below names the commit or the run record that made it.

### Met

* The datapath, scheduling, relock, reset, capture, statistics and host
  protocol rules are specified, with the main sizes derived
  (`doc/specification.rst`, `doc/datapath.rst`, `doc/interface.rst`).
* The NumPy model defines every output bit, and 148 unit tests written
  from the specification pass (`make model-test`).
* The three Murphi models (line window, gather pipeline, host replay) run
  to the end and pass, and each design rule has a broken copy that fails
  (`runs/2026-12-20-murphi-models.md`). The host replay model covers
  sessions, with a host that restarts and a board switched off and on while
  the host works (`runs/2026-12-21-host-sessions-model.md`).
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
* The histograms, saturation counts and line and header error counts read
  over Ethernet match the model bit for bit, including a group loss during
  an accumulation, and a pulled cable relocks its group in 4 and 5 line
  starts from the clock's return against the specification's 16, with no
  row of the other group flagged, missing or late (`histogram`,
  `relock_a`, `relock_b` at commit a198ac9,
  `runs/2026-12-21-statistics-and-relock.md`).
* The register bus is also reached over RGMII in the top-level testbench,
  through a host model that resolves the board by ARP and checks every
  frame it receives. `identity`, `rotation` and `reset_sdram_rd_ethernet`
  run over it, and `repeat_reset`, `repeat_capture_start` and `sys_reset`
  show that a repeated command runs once and gets the stored reply.
  A copy of the RTL that runs repeats again fails all three replay cases
  (`runs/2026-12-21-host-port-over-rgmii.md`).
* Host sessions work on the whole image over RGMII. The testbench host opens
  sessions as the specification's host does, and `host_restart` and the five
  `session_` cases cover a restarted host, a lost open reply, stale commands
  of an old session, a second host taking the board over and a power cycle
  through `reset_n`. `make sim-ci` at commit 8892a89: all 40 cases and 35
  self-test copies pass, and broken copies of the host engine fail the
  session cases (`runs/2026-12-21-session-cases.md`).
* Every row with source lines in every CI case ends within 64 us of the last
  pixel of its `LAST`, with no allowance in the testbench, and arrives exactly
  as the model's row schedule predicts, `INVALID` rows included (`make sim-ci`
  at commit ed582fd, worst 62.0 us in `fetch_window`,
  `runs/2026-12-21-send-limit-and-row-schedule.md`). A row that cannot leave
  in time is skipped at its send limit and counted. The later cases
  `clipped_rows_skipped` and `stripe_taken_late` show rows that the RTL sends
  past their send limit and later than 64 us (twelfth known issue).
* The smoke test on the synthesized netlist passes: the gate-level image
  takes its registers over RGMII, initializes the SDRAM and sends its first
  rows on both links bit for bit (`make smoke-netlist` at commit 06222fe,
  `runs/2026-12-21-host-port-over-rgmii.md`).
* Every clock meets its target on the routed design of commit 6b09491 on
  seeds 2, 3 and 4 of four, without `--timing-allow-fail`, with the
  bitstreams packed. Seed 4, the committed seed of `make pnr`: core 94.18 MHz (90),
  detector clocks 96.0 and 98.6 MHz (80), links 150.3 and 153.6 MHz (120),
  `sys` 133.5 MHz (125), `eth_rx` 185.5 and `sdram_rd` 173.1 MHz (125).
  Seed 2: core 98.42, `sys` 132.2 MHz. Seed 3: core 100.75, `sys`
  134.8 MHz. Setup only: hold is not analysed
  (`runs/2026-12-21-four-seeds-without-allow-fail.md`).
* Every clock crossing is listed with its synchronizer and bound, and the
  list is derived from the netlist and checked in CI (301 crossing groups at
  commit baa933b). The routed delays of the run above stay within every
  bound (`doc/clock_crossings.rst`).
* No running domain decides on a reset level that rises asynchronously, and
  after a link reset `ROWS_SENT` and `ROWS_NOT_SENT` equal the packets
  decoded and the rows missing, a packet cut on the wire included. All 27
  CI cases and the 15 checker self-tests pass, `link_reset_on_wire` among
  them, and the crossing list of the netlist has 303 groups, all listed
  (commits 88f621a and d69ffc3, `runs/2026-12-21-resets-as-data-and-row-counts.md`).
  The routed delays of that netlist are not measured.
* The detector, link and RGMII interfaces have timing budgets with every
  assumed figure marked (`doc/interface_timing.rst`), beside the SDRAM
  budget (`doc/sdram_timing.rst`).
* Line coverage of the RTL's covered lines is 98.6 % with the CI cases and
  the unit testbenches merged (`make coverage` at commit 6e4f502,
  `runs/2026-12-21-top-level-coverage.md`).
* The four-state run in Icarus shows no unknown value on the link, SDRAM
  command, PHY and LED pins, any domain reset or the inputs of the reset
  synchronizers once each domain has left reset, over 400 us from power-on
  with every domain reset once from the register (`make four-state` at
  commit f04e8f3, `runs/2026-12-21-four-state-run.md`). It found the reset
  request logic of the oscillator domain without a reset, which was fixed.
* Every unit meets its clock alone with the margin asked for, except the
  capture unit, which meets 125 MHz but not the 167 MHz goal
  (`runs/2026-12-20-unit-timing.md`). The host port with sessions reaches
  173.2 MHz on `sys` (`runs/2026-12-21-host-sessions-rtl.md`).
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

* Hold time (second known issue).
* The release runs: four seeds without `--timing-allow-fail`, hold and the
  four-state Icarus run.
* Top-level cases for capture and readout over Ethernet.
* A host that restarts its numbering is locked out until the session change
  of the replay rule is in the RTL (fifteenth known issue).
* A row armed past its send limit can leave `INVALID` later than 64 us
  instead of being skipped (twelfth known issue).
* The release runs: four seeds without `--timing-allow-fail` and hold.
* Top-level cases for capture and readout over Ethernet, histograms and
  host replay.

## Known issues

Each item is open, with its reason.

1. **Seed 1 of four misses the core by 0.4 %** (89.61 MHz) on the core
   register block's 16-way read multiplexer of the offset registers, while
   seeds 2 to 4 meet every clock
   (`runs/2026-12-21-four-seeds-without-allow-fail.md`).
2. **Hold is not checked.** nextpnr 0.11.1 does not analyse hold time for
   the ECP5, and no other tool here reads its routed delays.
3. **Top-level cases not written yet:** the `session_` cases of
   `doc/verification.rst`. The rules are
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
6. **The smoke test on the netlist covers little:** the register load and
   reads of `identity` over RGMII, the SDRAM initialization and the first
   rows on each link, on a netlist whose PHY reset is cut to 40 us by a
   top-level parameter (`flow/netlist.tcl`), so it is not the release
   netlist. No capture, readout or reset runs at gate level.
4. **Line coverage from the top-level testbench alone is 87.3 %** against
   the 90 % asked for (3,197 of 3,662 lines at commit 6e4f502). The host
   port lacks 317 lines and the capture readout and histograms 70 more,
   which only the Ethernet cases of the third item can reach
   (`runs/2026-12-21-top-level-coverage.md`).
5. **The four-state run covers an idle image.** Apart from the reset
   register it runs without detector lines, register accesses or Ethernet
   frames, on the image before technology mapping, because Icarus 13 does
   not compile the RTL. The SDRAM bank address is unknown under NOP until
   the first readout, where the part ignores it
   (`runs/2026-12-21-four-state-run.md`).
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
11. **RGMII receive has no demonstrated margin.** The data go into IDDRX1F
    with no input delay while `eth_rxc` comes over a global network whose
    insertion delay nextpnr does not report (`doc/interface_timing.rst`).
12. **A row armed past its send limit can leave `INVALID`, later than
    64 us, so `clipped_rows_skipped` and `stripe_taken_late` fail.** The
    scheduler takes its send limit compare from a register, so in the first
    cycle after a row is armed with an age already past 3,600 cycles it sees
    only the start limit, and a link credit that is free in that cycle
    starts the row `INVALID` instead of skipping it. In
    `clipped_rows_skipped`, rows 14, 21 and 29 of the 22 rows to be skipped
    leave that way and end 64.4, 69.8 and 75.3 us after their `LAST`, and
    `ROWS_SKIPPED` reads 19 against 22. In `stripe_taken_late`, a stripe
    taken after its first lines have passed, rows 0 to 3 leave 87.9 to
    91.0 us after their `LAST`, and their packets hold the links long enough
    that rows 10 to 15 leave `INVALID` instead of valid. The specification
    and the model skip such rows, and the RTL is unchanged
    (`runs/2026-12-21-clipped-rows-and-skew-cases.md`). `skew_allowance`,
    at 1.95 line periods of skew, passes.
15. **Host sessions are checked at unit level only.** The host engine
    implements sessions, open session (0x04) and the `SESSION` register,
    and the host port unit testbench replays every counterexample of the
    host replay model and of design review R27 to R30, with eight broken
    copies of the engine caught (`make host-mutants`, outside CI,
    `runs/2026-12-21-host-sessions-rtl.md`). The top-level `session_` cases
    over Ethernet are not written, and the whole design has not been placed
    and routed again since sessions went in.
12. **No top-level case beyond the limit of clipped rows or at the full
    skew allowance.** Rows skipped at their send limit are covered by the
    row engine unit case `send_limit` only, and the skew allowance by
    `skew_drift` (0.9 line periods) and `skew_beyond` (2.5).
15. **Host sessions are not placed and routed, and two of their situations
    are checked at unit level only.** The whole design has not been placed
    and routed again since sessions went in. At the top level the two hosts
    share one host model that sends one command at a time, so an open that
    arrives while a command runs is covered only by the host port unit
    testbench (`runs/2026-12-21-host-sessions-rtl.md`). The power cycle of
    `session_power_cycle` holds `reset_n` low and does not reload the
    configuration, so registers that have an initial value and no reset
    are not set again as they would be on a real board.
16. **A held `eth_rx` reset written over Ethernet cannot be released over
    Ethernet.** While `eth_rx` is in reset no frame is received, so neither
    the write that clears the bit nor a `sys` reset, which would release it,
    can arrive, and only a power-on reset recovers the port. The
    specification does not forbid the write, and no case makes it.
17. **No capture record is written at line periods above about 7 us.** The
    capture tap gives up on a record's header 96 `det` cycles after its
    last pixel, but the header that carries the line CRC comes only after
    the gap and the next line's first 32 bytes. `capture_slow_trigger`
    (12 us) fails with both counts at 0 and the capture never done. Runs at
    6.7 and 6.9 us pass and one at 7.2 us fails
    (`runs/2026-12-21-capture-full-depth.md`).
18. **A capture can start before the SDRAM is initialized.** Arm and start
    are accepted during the 200 us initialization after a `sys` reset, and a
    trigger in that time overflows both record FIFOs. The specification
    does not say whether the host must wait for `SYS_STATUS` bit 3 or the
    capture should. The capture cases trigger after it.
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
15. **`core_error_codes` fails, so CI's top-level simulation check fails.**
    The core register block answers a refused write or an unknown address
    with `error` 1 and `rdata` 0, where `doc/interface.rst` gives 1 for
    refused and 2 for no register. The other slaves give the codes
    (`runs/2026-12-21-top-level-coverage.md`). Planted bugs leave the case
    out (`tests/mutants/failing_cases.tsv`), so that it catches none.
