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
| `doc/specification.rst` | stripes, row scheduling, line window, group loss and relock, resets, links, capture, statistics, host port and sessions, clocks (with their global networks) and the reset plan |
| `doc/interface.rst` | ports, registers and host commands, with the outcome wherever requests meet |
| `doc/pins.rst` | pin and bank plan (generated table) |
| `doc/sdram_timing.rst` | SDRAM interface timing budget |
| `doc/interface_timing.rst` | timing budgets of the detector inputs, the comparator links and RGMII |
| `doc/clock_crossings.rst` | every clock crossing, its synchronizer and its bound, with the routed delays of the release run |
| `doc/hold_timing.rst` | what nextpnr checks of hold, the planted violation and the bound on clock skew |
| `doc/floorplan.rst` | placement regions, why each sits where it does, and the placement of the release run |
| `doc/protocol_models.rst` | rules settled by the Murphi models |
| `doc/design_review.rst` | plan review findings, fixes and the tests that cover them |
| `doc/verification.rst` | test plan |

## Running

The test command is

```
make ci
```

which runs the lint of all RTL for both knot grids, the model unit tests,
the document check, every unit testbench, the top-level simulation of the
committed cases of both knot grids with the checker's self-tests on images
built with line coverage (`make coverage-sim`), line coverage from those
runs and the unit testbenches, synthesis of the 21-knot image, nextpnr
packing with the LPF, the global clock and pin rule checks and the clock
crossing list on that netlist, the planted hold violation and the planted
bugs, each RTL bug on the cases that its row of `tests/mutants/notes.tsv`
names or else on every passing case. The checks run side by side within
`CI_JOBS` cores (8 by default), and a check that cannot run, times out or
waits on a failed one counts as failed. It ends with one line
`N passed, N failed`. `.ci/run` installs what the checks use and calls it.

The knot grid is the build setting `KNOTS`: 21 (the default) for release
2.0, 17 for the image of release 1.0. Synthesis, packing, place and route,
the netlist smoke test and the four-state run write to folders of their
knot count (`build/synth/k21`, `build/pnr/k17/seed2`), and the testbench
builds one image per knot count (`build/tb/rtl/k17`, `k21`) and runs each
case on the one that its `knots` names.

Outside CI:

| Command | What it runs |
|---|---|
| `make release` | place and route of the `KNOTS` image on seeds 1 to 4 side by side without allow-fail options, bitstreams packed, every clock and the hold outcome summarised |
| `make release-report` | after `make release`: hold margin of every register input, routed crossings against their bounds and the placement picture of each seed, and the SDRAM and RGMII windows (`scripts/io_windows.py`) |
| `make pnr SEED=n` | one place and route, with the floorplan `FLOORPLAN` (`edges` by default) and extra nextpnr arguments in `PNR_ARGS` |
| `make synth KNOTS=17`, `make pack KNOTS=17` | synthesis and packing of the 17-knot image, which CI no longer builds |
| `make hold-check` | the planted hold violation and its control through nextpnr (also in CI) |
| `make unit-timing` | out-of-context timing of the core register block, row engine, line window, statistics, capture unit and link transmitter (`make timing-NAME` for one), at 17 knots |
| `make sim-ci` | the committed cases and self-tests on images without coverage |
| `make coverage` | from scratch, line coverage of `rtl/` from the top-level testbench alone per unit for the 21-knot image, the 17-knot image and both, and merged with the unit testbenches per file |
| `make planted-bugs-every-case` | every planted bug on every passing case |
| `make smoke-netlist` | a `KNOTS` netlist synthesized with a 40 us PHY reset in the top-level testbench: registers over RGMII, SDRAM initialization, first rows of `identity` or `identity_k21` |
| `make four-state` | the `KNOTS` image flattened before technology mapping, in Icarus from power-on, checked for unknown control outputs after reset |
| `make model` | the three Murphi models and their broken copies (needs the rumur package) |
| `make tb-run CASE=tests/cases/NAME` | one top-level case |
| `make tb-long` | the four long cases: 2,800 rows at full rotation and 2,100 rows at 6.4 us, each for 17 and 21 knots |
| `make tb-capture-full` | a capture of 61,680 lines for each of two beamlets at 6.4 us in the top-level testbench on the `KNOTS` image (`CAPTURE_FULL_LINES` sets the depth) |
| `make unit-capture-full` | the same depth in the capture unit's own testbench, with the SDRAM bus use |
| `make tb-trace` | every case on a build of its knot count that traces the row scheduler, each row's start compared with the model's schedule |
| `make tb-host-mutants` | six broken copies of the host engine built into the top-level testbench, against `host_restart` and the `session_` cases |
| `make host-mutants` | eight broken copies of the host engine against the host port's unit testbench |
| `python3 model/generate_cases.py --build --out build/model/cases` | the committed cases and the long ones |

Stages rerun when the content of their inputs changes, or a setting such as
`KNOTS` that they take (`scripts/stage.py`). `build/` holds every product and
is never committed.

## Status

Release 1.0 is commit e790bae. Every target of the specification's release
list is met there, as the table shows, with the limits that the known issues
give (hold as far as nextpnr models it, the smoke test on a netlist with a
shorter PHY reset). The figures below come from that commit, from runs in
fresh clones with an empty `build/`, unless an item names another run. Later
commits change only documents, run records and the summary that
`scripts/pnr.py` prints for a seed that fails. The release run is recorded in
`runs/2026-12-21-release-e790bae.md`. The run of the commit before it,
a05af54, met every clock on all four seeds but showed the SDRAM write data
almost without hold margin at the part, which e790bae fixes
(`runs/2026-12-21-release-a05af54.md`).

### Targets

| Target (specification) | Result at the release commit | Run |
|---|---|---|
| Every clock met, hold too, on the committed seed and one other of four, no allow-fail option | **met**: the committed seed 2 (core 94.52 MHz, `sys` 130.28) and seeds 1 and 3 meet every clock; seed 4 misses `sys` at 124.89 MHz (second known issue). Over seeds 1 to 3: core 94.52 to 98.43 MHz (90), `sys` 130.28 to 133.60 (125), detector clocks 89.02 to 98.34 (80), links 135.37 to 146.71 (120) | `make release` |
| Hold | no violation reported on any seed, at least 0.37 ns above the hold time at every register input, with the limits of the first known issue | `make release`, `scripts/hold_margin.py`, `doc/hold_timing.rst` |
| 600 Mpixel/s, every row within 64 us of its last line or on time `INVALID` | 2,100 rows per link at the 6.4 us line period for 17 and 21 knots and 2,800 at full rotation, bit for bit, worst row 537 core cycles against 560 | `make tb-long` |
| Every output pixel bit for bit with the model | all 50 committed cases on both links | `make sim-ci` |
| A group relocks within 16 lines without the host | 4 line starts (group A) and 5 (group B) from the clock's return to the first readable line, the other group and both links unaffected | `relock_a`, `relock_b` |
| At least 60,000 lines each of two beamlets captured | 61,680 lines per slot at 6.4 us, none dropped, 85.00 MB/s written against 175 MB/s usable | `make tb-capture-full` |
| 90 % line coverage from the testbench | 97.0 % from the top-level testbench alone, 98.6 % merged with the unit testbenches | `make coverage` |
| Smoke test on the synthesized netlist | passes (netlist with a 40 us PHY reset) | `make smoke-netlist` |
| No unknown control output after reset (Icarus) | none over 400 us from power-on, each domain reset once | `make four-state` |
| Every clock crossing listed, synchronized and bounded in the routed delays | 313 crossing groups listed under 94 rows, 29 domain pairs routed on each seed, none over its bound | `scripts/cdc_list.py --report` |
| Each external interface has a timing budget, its assumed figures marked | detector inputs, links, RGMII and SDRAM; RGMII receive 0.61 ns of setup and 0.73 ns of hold margin, SDRAM write data 1.17 ns of hold and 3.33 ns of setup margin, with the routed delays of the release seeds | `doc/interface_timing.rst`, `doc/sdram_timing.rst` |
| Every port has its pin and I/O standard | checked on the synthesized netlist and the packing log | `scripts/check_pins.py` |
| Bitstream packs | packed for seeds 1, 2 and 3 | `make release` |

### Met

* The datapath, scheduling, relock, reset, capture, statistics, host
  protocol and session rules are specified, with the main sizes derived
  (`doc/specification.rst`, `doc/datapath.rst`, `doc/interface.rst`). Where
  requests meet on one address or resource, `doc/interface.rst` gives the
  outcome or says that the order is free.
* The NumPy model defines every output bit, and its unit tests written from
  the specification pass (`make model-test`, 166 tests). It predicts from
  the lines' event times which rows leave `INVALID` and which are skipped,
  and `make tb-trace` compares every row's start with the RTL's
  (`runs/2026-12-21-send-limit-and-row-schedule.md`).
* The three Murphi models (line window, gather pipeline, host replay) pass,
  and each design rule has a broken copy that fails. The host replay model
  covers sessions, a host that restarts and a board switched off and on
  (`runs/2026-12-20-murphi-models.md`, `runs/2026-12-21-host-sessions-model.md`).
  An independent review of the session change found four faults, all fixed
  in the specification before the RTL (design review R27 to R30).
* The whole image matches the model bit for bit on both links in all 50
  committed cases, and the checker's 44 self-tests each fail for their own
  reason (`make sim-ci`, 94 passed, in the CI run below). The cases cover a
  reset of every clock domain alone in mid-traffic with an access in the
  first cycle after it, both links reset mid-row and on the wire, both
  groups down, relock, skew up to 1.95 line periods and beyond the
  allowance, rows skipped at their send limit, slow triggers, register
  paths and error codes of every slave, and the long runs below.
* The host port is exercised through its RGMII pins by a host model that
  resolves the board by ARP and checks every frame. `identity`, `rotation`,
  the capture, statistics and session cases load every register, table and
  stripe setting over Ethernet. A repeated reset, capture start or `sys`
  reset command runs once and gets the stored reply, a restarted host opens
  a session and is served, and six broken copies of the host engine fail the
  session cases (`runs/2026-12-21-host-port-over-rgmii.md`,
  `runs/2026-12-21-session-cases.md`).
* Captures started by the trigger pin (two beamlets in different groups and
  in one group, at 6.5 and 12 us line periods, and a relock during a
  capture) go through the SDRAM pins into the SDRAM model and back over
  Ethernet, and every record, headers with the receiver's CRC fields
  included, matches the model (`runs/2026-12-21-capture-full-depth.md`).
* Histograms, saturation counts and error counts read over Ethernet match
  the model, with a read and a second start refused during an accumulation
  and a group loss in it. A pulled cable relocks its group in 4 and 5 line
  starts from the clock's return, with no row of the other group flagged,
  missing or late (`runs/2026-12-21-statistics-and-relock.md`).
* Every running domain decides on one synchronized sample of a reset level,
  and after a link reset `ROWS_SENT` and `ROWS_NOT_SENT` equal the packets
  decoded and the rows missing (`runs/2026-12-21-resets-as-data-and-row-counts.md`).
* The detector, link, RGMII and SDRAM interfaces have timing budgets with
  every assumed figure marked. RGMII receive goes through a fixed DELAYG and
  shows 0.61 ns of setup and 0.73 ns of hold margin, and the SDRAM write
  data, taken on the falling `sdram_rd` edge, keep at least 1.17 ns of hold
  and 3.33 ns of setup margin at the part on the routed seeds
  (`doc/interface_timing.rst`, `doc/sdram_timing.rst`).
* Routing no longer stalls: with the core reset in eight copies of its
  synchronizer's last stage, every seed of the release run routed in 2,347
  to 2,713 s with no batch over 30 s, where seeds of c2fc02e were stopped
  after two hours (`runs/2026-12-21-reset-fanout.md`).
* Every port has its pin and I/O standard (`scripts/check_pins.py` in CI),
  and the whole design synthesizes to 32,239 LUT4 of logic, 6,751 carry
  cells, 590 LUT RAMs, 50,065 flip-flops, 97 DP16KD and 92 MULT18X18D
  (`make synth` at the release commit). Placed, it takes 53,196 of the
  83,640 logic cells.
* CI's planted bugs (`tests/mutants/table.tsv`, drawn before any run) are
  all caught, and the planted hold violation stops nextpnr
  (`runs/2026-12-20-ci-planted-bugs.md`, `doc/hold_timing.rst`).
* CI passes in a fresh clone with an empty HOME: 20 passed, 0 failed, in
  2,025 s on 8 cores beside place and route (release commit).

### Open

Every item of the known issues below.

## Known issues

Each item is open, with its reason.

1. **Hold is met only as far as nextpnr models it.** nextpnr 0.11.1 stops
   on a hold violation, but it gives the global clock networks no delay, so
   it assumes no skew within a domain, and between clocks related through
   logic it applies the clock-to-clock delay with the wrong sign (the
   planted check shows both, and the image has no such pair). On the four
   release seeds every register input has at least 0.37 ns more than its
   hold time, so hold holds while the skew of the primary clock network
   stays below that. The skew is given in the device data sheet, which is
   not available here, so this is unchecked (`doc/hold_timing.rst`,
   `runs/2026-12-21-release-e790bae.md`).
2. **Seed 4 of the release run misses `sys` by 0.09 %** (124.89 MHz), on
   the read side of group B's capture record FIFO: its head data reach the
   capture writer's take decision 38 tiles away, and the take returns as
   the clock enable of the head register (8.01 ns, 6.71 ns of it routing).
   The same logic met on all four seeds of a05af54, so the margin is small
   rather than absent. Registering the take, or a second head register,
   would shorten the path, and needs the four seeds routed again. Other
   thin margins: link A at 123.05 MHz on seed 4 (2.5 %) and the core at
   94.52 MHz on the committed seed (5.0 %)
   (`runs/2026-12-21-release-e790bae.md`).
3. **Assumed figures not checked here:** the detector interface figures
   marked in the datapath document, the ECP5 I/O delays, the PHY's receive
   clock delay and the global network delay of `eth_rxc` (0.3 ns), the board
   traces of the SDRAM and interface budgets, and the DELAYF step and
   direction.
4. **The smoke test on the netlist is not the release netlist, and covers
   little:** its netlist is synthesized with the PHY reset cut to 40 us by a
   top-level parameter (`flow/netlist.tcl`), and it runs the register load
   and reads of `identity` over RGMII, the SDRAM initialization and the
   first rows on each link. No capture, readout or reset runs at gate level.
5. **The four-state run covers an idle image.** Apart from one reset of each
   domain through the register it runs without detector lines, register
   accesses or Ethernet frames, on the image before technology mapping,
   because Icarus 13 does not compile the RTL. The SDRAM bank address is
   unknown under NOP until the first readout, where the part ignores it
   (`runs/2026-12-21-four-state-run.md`).
6. **Column origin walk in one direction only.** `rotation_full` moves the
   origin by 17 columns, from -17 to 0.
7. **Units over their LUT estimates:** the row engine uses 18,048 LUTs
   against about 15,100 for gather, interpolators and packers, and the map
   engine 13,004 against 11,200 (`runs/2026-12-20-unit-timing.md`). The
   whole design fits the device.
8. **The row engine alone misses the out-of-context goal.** It reaches
   104.2 MHz against the 120 MHz asked for a unit (a third above 90 MHz),
   on the line check's stage path. The core meets 90 MHz in the full device
   (`runs/2026-12-21-core-margin.md`).
9. **The edge clock assignment depends on nextpnr promoting the link edge
   clocks before the detector ones**, and the global network assignment on
   nextpnr's cell order (design review R23 and R26). A change in the first
   stops packing with a routing error, and `flow/global_check.py` stops a
   run on the second.
10. **A held `eth_rx` reset written over Ethernet cannot be released over
   Ethernet.** While `eth_rx` is in reset no frame is received, so neither
   the write that clears the bit nor a `sys` reset can arrive, and only a
   power-on reset recovers the port. The specification does not forbid the
   write, and no case makes it.
11. **Two session situations are checked at unit level only.** At the top
    level the two hosts share one host model that sends one command at a
    time, so an open that arrives while another host's command runs is
    covered only by the host port unit testbench. The power cycle of
    `session_power_cycle` holds `reset_n` low and does not reload the
    configuration, so registers with an initial value and no reset are not
    set again as on a real board.
12. **The edge clock restart's done level is never raised.** The core's
    restart request is a level that falls about five oscillator cycles
    after the sequencer's hold starts, when the restart's `det` reset
    reaches the line window and takes it out of its stale state. A
    one-cycle hold is enough to run the whole restart, so relock works in
    every case (`relock_a`, `relock_b`, `relock_restart_count`), but the
    sequencer's done logic is never reached in any run (two lines without
    coverage), and the core does not use it
    (`doc/clock_crossings.rst`, R5; `runs/2026-12-21-top-level-coverage.md`).
13. **`ROWS_LEFT_OUT`, `ROWS_INVALID` and `SPAN_ROWS` count from link A's
    header stream,** so rows produced while link A is in reset are not
    counted. No case checks these counters across a link A reset.
14. **The relock figure is measured on the RTL only** and for a cable pull
    between rows at a 12 us line period. A pull in the middle of a line, a
    loss while a row is produced and a relock at 6.4 us were not run.
15. **The full-depth capture runs without a stripe,** so the main path is
    idle at that depth, and only the first and last five records of each
    slot are read over Ethernet. The other records are compared in the SDRAM
    model's memory.
16. **`rtl/regbus/host_port_stub.sv` is not used** by the image. It is
    linted with the rest and left in place.
17. **CI takes longer than its 20-minute aim.** The fresh-clone run of the
    release commit took 2,025 s on 8 cores while place and route ran beside
    it, and the run of commit 54b92ae (documents and the summary script
    after the release) 1,609 s on an otherwise idle machine. The planted bug M3 alone runs the 50 cases again (1,132 s), and line
    coverage builds the top-level testbench twice more (664 s).
18. **The 21 x 21 knot image is built only for simulation.** The
    specification leaves the finer grid to a later release. The top-level
    testbench builds it (`ASM_KNOTS=21`), and `identity_k21`, `rotation_k21`
    and `line_rate_k21` pass bit for bit, but it has not been synthesized,
    placed or routed.
