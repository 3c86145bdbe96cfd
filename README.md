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
| `make tb-long` | the six long cases: 2,800 rows at full rotation with the column origin walking up and walking down, and 2,100 rows at 6.4 us, each for 17 and 21 knots |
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

Release 2.0 is commit c4f0406, the 21 x 21 knot image on the pins, banks,
I/O standards and clocks of release 1.0 (commit e790bae, the 17 x 17 knot
image, whose figures are in `runs/2026-12-21-release-e790bae.md`). Every
target of the specification's release list is met at c4f0406, as the table
shows, with the limits that the known issues give (hold as far as nextpnr
models it, the smoke test on a netlist with a shorter PHY reset). The place
and route figures come from c4f0406 in a fresh clone with an empty
`build/`. The simulations ran in fresh clones of commits 0492d88 to 910637c,
which have the RTL and constraints of c4f0406 and change the model's
schedule (the start of a row that waits for a lost clock, no committed case
changed), the testbench and the documents. CI ran in fresh clones of c4f0406,
a59f002 and d21036e. The release run is recorded in
`runs/2026-12-21-release-c4f0406.md`.

### Targets

| Target (specification) | Result at release 2.0 | Run |
|---|---|---|
| Every clock met, hold too, on the committed seed and one other of four, no allow-fail option | **met** on all four seeds: core 108.99 to 115.98 MHz (90), `sys` 143.68 to 147.78 (125), detector clocks 96.59 to 110.95 (80), links 150.56 to 175.25 (120). The committed seed is 3 (core 115.98 MHz, `sys` 145.69) | `make release` |
| Hold | no violation reported on any seed, at least 0.31 ns above the hold time at every register input (0.38 ns on the committed seed), with the limits of the first known issue | `make release-report`, `doc/hold_timing.rst` |
| 600 Mpixel/s, every row within 64 us of its last line or on time `INVALID` | 2,100 rows per link at the 6.4 us line period and 2,800 at full rotation, for 21 and for 17 knots, bit for bit, worst row 537 core cycles against 560 | `make tb-long` |
| Every output pixel bit for bit with the model | all 88 committed cases on both links, 30 of them on the 21-knot image | `make ci` |
| A group relocks within 16 lines without the host | 5 line starts for each group at the 6.4 us line period with the cable pulled in the middle of a line, 4 and 5 at 12 us between rows, 7 with two bad headers during the search; the other group bit exact and on time | `relock_a_line_rate`, `relock_b_line_rate`, `relock_a`, `relock_b`, `relock_bad_headers` |
| At least 60,000 lines each of two beamlets captured | 61,680 lines per slot at 6.4 us on the 21-knot image, none dropped, 123,360 records matching in the SDRAM model, 0 SDRAM faults, 85.00 MB/s written against 175 MB/s usable | `make tb-capture-full` |
| 90 % line coverage from the testbench | 96.1 % of the 21-knot image from the top-level testbench alone (97.3 % of the 17-knot image), 98.6 % merged with the unit testbenches | `make ci`, `make coverage` |
| Smoke test on the synthesized netlist | passes on the 21-knot netlist (with a 40 us PHY reset) | `make smoke-netlist` |
| No unknown control output after reset (Icarus) | none over 400 us from power-on on the 21-knot image, each domain reset once | `make four-state` |
| Every clock crossing listed, synchronized and bounded in the routed delays | 314 crossing groups under 95 rows, 29 domain pairs routed on each seed, none over its bound | `make release-report` |
| Each external interface has a timing budget, its assumed figures marked | detector inputs, links, RGMII and SDRAM; RGMII receive 0.61 ns of setup and 0.73 ns of hold margin, SDRAM write data 1.44 ns of hold and 3.39 ns of setup margin, with the routed delays of the four seeds | `doc/interface_timing.rst`, `doc/sdram_timing.rst`, `scripts/io_windows.py` |
| Every port has its pin and I/O standard | checked on the synthesized netlist and the packing log | `scripts/check_pins.py` |
| Bitstream packs | packed for all four seeds | `make release` |

### Met

* The datapath, scheduling, relock, reset, capture, statistics, host
  protocol and session rules are specified, with the main sizes derived
  (`doc/specification.rst`, `doc/datapath.rst`, `doc/interface.rst`). Where
  requests meet on one address or resource, `doc/interface.rst` gives the
  outcome or says that the order is free.
* The 21-knot image was reviewed against the requirements and the
  specification by an engineer outside the map engine before any RTL
  change. The review found three faults, all fixed (design review R33 to
  R35): the schedule model's plan latency at 21 knots, a row budget that
  knot gradients inside the displacement limit could break (the
  specification now bounds the `KY` step between knot columns to 2 lines),
  and the `VERSION` value. `VERSION` reads 0x02000015 in the 21-knot image
  and 0x01000011 in the 17-knot one.
* The NumPy model defines every output bit, and its unit tests written from
  the specification pass (`make model-test`, 166 tests). It predicts from
  the lines' event times which rows leave `INVALID` and which are skipped,
  and `make tb-trace` compares every row's start with the RTL's on a trace
  image of each knot count: 88 of 88 cases within 16 core cycles
  (`runs/2026-12-21-row-trace-k21.md`).
* The three Murphi models (line window, gather pipeline, host replay) pass,
  and each design rule has a broken copy that fails
  (`runs/2026-12-20-murphi-models.md`, `runs/2026-12-21-host-sessions-model.md`).
* The whole image matches the model bit for bit on both links in all 88
  committed cases (58 at 17 knots, 30 at 21), and the checker's 49
  self-tests each fail for their own reason. The cases cover a reset of
  every clock domain alone in mid-traffic with an access in the first cycle
  after it, both links reset mid-row and on the wire, both groups down,
  relock at 12 us between rows and at 6.4 us in the middle of a line (the
  row in production checked by the fetch boundary rule of
  `doc/verification.rst`), bad headers during the sync search, skew up to
  1.95 line periods and beyond, rows skipped at their send limit, knot
  gradients at and beyond the specification's bound, register paths and
  error codes of every slave, captures, histograms and host sessions.
* Nothing a host writes cuts it off for good: the `eth_rx` reset bit gives
  one reset of 15 `osc` cycles, one-shot resets written with or during an
  `osc` reset act after it (`reset_sys_osc`, `reset_eth_rx_osc`), a frame that starts as the `eth_rx` reset ends is
  received, and a group MAC address or an IP address that no host can
  reach is refused (`reset_eth_rx_ethernet`, host port unit testbench).
* The edge clock restart is a four-phase request and done handshake that
  every restart runs through, and the relock cases count the handshakes.
  `LEFT_OUT`, `ROWS_INVALID` and `SPAN_ROWS` count every row made, whatever
  the links (`row_counts_link_reset`).
* Captures started by the trigger pin go through the SDRAM pins into the
  SDRAM model and back over Ethernet, and every record matches the model
  (`runs/2026-12-21-capture-full-depth.md`).
* The margin paths of release 1.0 are cut: the capture FIFO head loop, the
  link transmitter's header paths and the row engine's, which reaches
  141.30 MHz alone against its 120 MHz goal
  (`runs/2026-12-21-margin-paths.md`).
* The whole 21-knot design synthesizes to 32,850 LUT4, 6,645 carry cells,
  590 LUT RAMs, 50,347 flip-flops, 97 DP16KD and 92 MULT18X18D, and takes
  53,493 of the 83,640 logic cells placed. Every seed routed in 2,894 to
  3,458 s with no routing batch over 35 s.
* CI's planted bugs (`tests/mutants/table.tsv`, drawn before any run) are
  all caught, each RTL bug on the cases that `tests/mutants/notes.tsv`
  names, and the planted hold violation stops nextpnr.
* CI passes in a fresh clone with an empty HOME: 21 passed, 0 failed, in
  900 s on 8 cores beside place and route (c4f0406), and 21 passed, 0
  failed, in 929 s at a59f002 (83 cases and 49 self-tests), and 21 passed,
  0 failed, in 931 s at d21036e (88 cases and 49 self-tests), the last
  commit before this README's figures were entered.

### Open

Every item of the known issues below.

## Known issues

Each item is open, with its reason.

1. **Hold is met only as far as nextpnr models it.** nextpnr 0.11.1 stops
   on a hold violation, but it gives the global clock networks no delay, so
   it assumes no skew within a domain, and between clocks related through
   logic it applies the clock-to-clock delay with the wrong sign (the
   planted check shows both, and the image has no such pair). On the four
   seeds of release 2.0 every register input has at least 0.31 ns more than
   its hold time (0.38 ns on the committed seed 3, 0.31 ns at a capture
   tap's LUT RAM write enable on seed 2), so hold holds while the skew of
   the primary clock network stays below that. The skew is given in the
   device data sheet, which is not available here, so this is unchecked
   (`doc/hold_timing.rst`, `runs/2026-12-21-release-c4f0406.md`).
2. **Assumed figures not checked here:** the detector interface figures
   marked in the datapath document, the ECP5 I/O delays, the PHY's receive
   clock delay and the global network delay of `eth_rxc` (0.3 ns), the board
   traces of the SDRAM and interface budgets, and the DELAYF step and
   direction.
3. **The smoke test on the netlist is not the release netlist, and covers
   little:** its netlist is synthesized with the PHY reset cut to 40 us by a
   top-level parameter (`flow/netlist.tcl`), and it runs the register load
   and reads of `identity_k21` over RGMII, the SDRAM initialization and the
   first rows on each link. No capture, readout or reset runs at gate level.
4. **The four-state run covers an idle image.** Apart from one reset of each
   domain through the register it runs without detector lines, register
   accesses or Ethernet frames, on the image before technology mapping,
   because Icarus 13 does not compile the RTL. The SDRAM bank address is
   unknown under NOP until the first readout, where the part ignores it
   (`runs/2026-12-21-four-state-run.md`).
5. **The column origin is never positive.** `rotation_full` walks it up
   from -17 to 0 and `rotation_full_reverse` down from 0 to -17 (both at 17
   and 21 knots), so an origin above 0 and a row on a rounding tie of a
   negative origin are not run. The `origin_walk` check of `rotation_full`
   does not look at the direction.
6. **Units over their LUT estimates:** the row engine uses 18,048 LUTs
   against about 15,100 for gather, interpolators and packers, and the map
   engine 13,004 against 11,200 (`runs/2026-12-20-unit-timing.md`, at 17
   knots, before the cuts of release 2.0). The whole design fits the device.
7. **The edge clock assignment depends on nextpnr promoting the link edge
   clocks before the detector ones**, and the global network assignment on
   nextpnr's cell order (design review R23 and R26). A change in the first
   stops packing with a routing error, and `flow/global_check.py` stops a
   run on the second.
8. **Two session situations are checked at unit level only.** At the top
   level the two hosts share one host model that sends one command at a
   time, so an open that arrives while another host's command runs is
   covered only by the host port unit testbench. The power cycle of
   `session_power_cycle` holds `reset_n` low and does not reload the
   configuration, so registers with an initial value and no reset are not
   set again as on a real board.
9. **The relock figure is measured on the RTL only.** The fetch boundary
   rule for the row in production at a loss is checked in each half row
   alone, so the two halves' boundaries are not compared with each other.
   No case cuts a line inside its header, and the saturation counts of a
   cut line are not checked, because how many of its pixels reach the gain
   stage is not fixed.
10. **The full-depth capture runs without a stripe,** so the main path is
    idle at that depth, and only the first and last five records of each
    slot are read over Ethernet. The other records are compared in the SDRAM
    model's memory.
11. **`rtl/regbus/host_port_stub.sv` is not used** by the image. It is
    linted with the rest and left in place.
12. **The capture unit alone reaches 161 to 167 MHz on `sys`** against the
    167 MHz asked for a unit (a third above 125 MHz), on the SDRAM
    controller and readout paths, which were not changed. In the full
    device `sys` reaches 143.68 MHz or more (`runs/2026-12-21-margin-paths.md`).
13. **Two model figures come from few runs.** The clock loss latency of
    the schedule model (77 core cycles) was read from `capture_relock` and
    agrees within 0.9 cycles at 21 knots, and the divider phase can move it
    by about 2 cycles. The 2-line bound on the `KY` step rests on a model
    scan of 24 line phases and rotations, not on a derivation.
14. **The datapath document's statement that a quad needs at most two
    words** does not hold for an x scale above 1, at either knot count. The
    model charges no cycle for a third word. This was found in the review
    of the 21-knot image and is not resolved.
15. **Weaknesses found in review and not covered by a case:** the capture
    writer's registered slot full flag is exact only because the line
    setting changes only while no capture runs; the row counters read half
    A's header register on every finished row, which a change to the packer
    could break (`row_counts_link_reset` would show it); only
    `reset_sys_osc` makes a one-shot reset wait for the end of an `osc`
    reset (over Ethernet the reply comes back after the `osc` reset ends, so
    `reset_sys_osc_ethernet` does not wait); and no planted bug guards the
    address refusal of the host port.
16. **The 17-knot image is not placed and routed at release 2.0** and is
    no longer synthesized in CI (`make synth KNOTS=17` builds it, and its
    cases run in CI). Its place and route figures are those of e790bae.
    `make unit-timing` times the units at 17 knots.
