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
names or else on every passing case (a row that its note marks equivalent
is not run and not counted). The checks run side by side within
`CI_JOBS` cores (8 by default), and a check that cannot run, times out or
waits on a failed one counts as failed. It ends with one line
`N passed, N failed`. `.ci/run` installs what the checks use and calls it.

The knot grid is the build setting `KNOTS`: 21 (the default) for releases
2.0 to 2.2, 17 for the image of release 1.0. Synthesis, packing, place and route,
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
| `make tb-netlist` | six 21-knot cases in full (`identity_k21`, `relock_a_line_rate_k21`, `capture_two_groups_k21`, `reset_core_k21`, `reset_sys_k21`, `rotation_k21`) on the release netlist, the JSON of `make synth` written out as Verilog, with its 10 ms PHY reset: an 8 to 15-minute build and 16 to 23 minutes of runs on four cores |
| `make smoke-netlist` | the first rows of `identity_k21` on the same netlist, about 20 minutes because of the PHY reset |
| `make four-state` | the `KNOTS` image flattened before technology mapping, in Icarus, replaying the pins of `four_state_traffic_k21` recorded from the top-level testbench (rows on both links, registers and a capture over Ethernet, every domain reset in traffic), checked for unknown outputs from each domain's reset on and compared with the recorded outputs (about 15 minutes); `make four-state-planted` shows a planted unknown caught |
| `make model` | the three Murphi models and their broken copies (needs the rumur package) |
| `make tb-run CASE=tests/cases/NAME` | one top-level case |
| `make tb-long` | the six long cases: 2,800 rows at full rotation with the column origin walking up and walking down, and 2,100 rows at 6.4 us, each for 17 and 21 knots |
| `make tb-capture-full` | a capture of 61,680 lines for each of two beamlets at 6.4 us in the top-level testbench on the `KNOTS` image (`CAPTURE_FULL_LINES` sets the depth) |
| `make tb-capture-full-stripe` | the same capture beside a stripe of one row per line period on both links, every row checked bit for bit and on time, and the first and last five and every 1,000th record of each slot read over Ethernet (about 2 h 15 min on one core, 18 min and 7.5 GB of it writing the case) |
| `make unit-capture-full` | the same depth in the capture unit's own testbench, with the SDRAM bus use |
| `make tb-trace` | every case on a build of its knot count that traces the row scheduler, each row's start compared with the model's schedule (a case that arms no stripe is reported as not traced) |
| `make tb-host-mutants` | six broken copies of the host engine built into the top-level testbench, against `host_restart` and the `session_` cases |
| `make host-mutants` | eight broken copies of the host engine against the host port's unit testbench |
| `python3 model/generate_cases.py --build --out build/model/cases` | the committed cases and the long ones |

Stages rerun when the content of their inputs changes, or a setting such as
`KNOTS` that they take (`scripts/stage.py`). `build/` holds every product and
is never committed.

## Status

Release 2.2 is commit 6928e8e, the 21 x 21 knot image of release 2.1
(commit eb21603, `runs/2026-12-22-release-eb21603.md`) with three changes.
The status LEDs follow the interface table, a running histogram writes each
bin on the edge that the saturation count takes its sample, so a cable pull
or a `det` reset leaves the bins equal to `SATURATED`, and `eth_rxc` is
constrained at 139 MHz, the shortest receive cycle that RGMII allows
(design review R41 to R43). Release 2.0 is commit c4f0406
(`runs/2026-12-21-release-c4f0406.md`) and release 1.0 commit e790bae, the
17 x 17 knot image (`runs/2026-12-21-release-e790bae.md`). Every target of
the specification's release list is met at 6928e8e, as the table shows,
with the limits that the known issues give. Place and route, the gate-level
runs and the long runs ran in a fresh clone of 6928e8e, the four-state run
and the row trace on its RTL with the testbench of d19781b, and CI in a
fresh clone of d19781b with an empty HOME. The full-depth capture beside a
stripe last ran on the RTL of release 2.1, and the capture and row paths
have not changed since. Later commits change only documents, run records and
test scripts. The release run is recorded in
`runs/2026-12-23-release-6928e8e.md`.

### Targets

| Target (specification) | Result at release 2.2 | Run |
|---|---|---|
| Every clock met, hold too, on the committed seed and one other of four, no allow-fail option | **met** on all four seeds: core 108.07 to 116.02 MHz (90), `sys` 140.75 to 151.88 (125), detector clocks 88.87 to 114.43 (80), links 157.28 to 170.47 (120), `eth_rx` 197.90 to 237.30 (139), `sdram_rd` 174.03 to 189.83 (125). The committed seed is 3 (core 112.33 MHz, `sys` 149.95); seed 4's `det_a` at 88.87 MHz is the smallest margin | `make release` |
| Hold | no violation reported on any seed, at least 0.36 ns above the hold time at every register input (0.38 ns on the committed seed), with the limits of the first known issue | `make release-report`, `doc/hold_timing.rst` |
| 600 Mpixel/s, every row within 64 us of its last line or on time `INVALID` | 2,100 rows per link at the 6.4 us line period and 2,800 at full rotation with the column origin walking both ways, for 21 and for 17 knots, bit for bit, worst row 537 core cycles against 560 | `make tb-long` |
| Every output pixel bit for bit with the model | all 117 committed cases on both links, 45 of them on the 21-knot image | `make ci` |
| A group relocks within 16 lines without the host | 5 line starts for each group at the 6.4 us line period with the cable pulled in the middle of a line (at 17 and 21 knots) or inside a line header, 4 and 5 at 12 us between rows, 7 with two bad headers during the search; the other group bit exact and on time | `relock_a_line_rate`, `relock_a_line_rate_k21`, `relock_b_line_rate`, `relock_*_header_cut*`, `relock_a`, `relock_b`, `relock_bad_headers` |
| At least 60,000 lines each of two beamlets captured | 61,680 lines per slot at 6.4 us on the 21-knot image beside a stripe of 61,688 rows on both links, none dropped, 123,360 records matching in the SDRAM model and 142 from across both slots (every 1,000th and the first and last five) over Ethernet, every row bit for bit and within 64 us (worst 14.59 us, worst row 527 cycles), 0 SDRAM faults, 85.00 MB/s written against 175 MB/s usable (on the RTL of releases 2.0 and 2.1) | `make tb-capture-full-stripe` |
| 90 % line coverage from the testbench | 96.3 % of the 21-knot image from the top-level testbench alone (97.3 % of the 17-knot image), 98.6 % merged with the unit testbenches | `make ci`, `make coverage` |
| Smoke test on the synthesized netlist | six 21-knot cases pass in full on the release 2.2 netlist (the JSON that place and route reads, written out as Verilog) with its 10 ms PHY reset: `identity_k21`, `relock_a_line_rate_k21` (relock in 5 line starts), `capture_two_groups_k21` (40 records read back over Ethernet), `reset_core_k21`, `reset_sys_k21` and `rotation_k21`, bit for bit | `make tb-netlist` |
| No unknown control output after reset (Icarus) | none on the 21-knot image in a replay of `four_state_traffic_k21` (524.8 us: rows on both links, registers and a capture over Ethernet, every domain reset during traffic); link, SDRAM and PHY data known wherever present; 131,092 output changes equal to Verilator's | `make four-state` |
| Every clock crossing listed, synchronized and bounded in the routed delays | 318 crossing groups under 98 rows, 29 domain pairs routed on each seed, none over its bound | `make release-report` |
| Each external interface has a timing budget, its assumed figures marked | detector inputs, links, RGMII and SDRAM; RGMII receive 0.61 ns of setup and 0.73 ns of hold margin, SDRAM write data 1.40 ns of hold and 3.10 ns of setup margin, with the routed delays of the four seeds | `doc/interface_timing.rst`, `doc/sdram_timing.rst`, `scripts/io_windows.py` |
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
  knot gradients inside the displacement limit could break, and the
  `VERSION` value. `VERSION` reads 0x02000015 in the 21-knot image and
  0x01000011 in the 17-knot one.
* The calibration limits bound the horizontal scale to 1 +- 1/160 beside the
  +-12-line displacement and the 2-line `KY` step, and the specification
  derives the 2-line bound from the split fetches that a step adds over a
  knot interval (27 line crossings and 9 third words, 36 split fetches a
  half row at 21 knots, which is the 560-cycle budget).
  A quad can need three words above a scale of 1, and the gather spends one
  cycle on the third word as on a third line, which the model charges
  (design review R36 and R37). `scale_largest_k21`, `scale_smallest_k21`
  and `scale_queued_k21` pass bit for bit with `WORST_ROW` as modelled (549,
  543 and 550 cycles), and the grids beyond the bound run as
  `knot_gradient_beyond_k21` (569 cycles) and `knot_gradient_steep_k21`
  (599 cycles, its `INVALID` rows as predicted)
  (`runs/2026-12-22-scale-and-ky-bound.md`).
* The NumPy model defines every output bit, and its unit tests written from
  the specification pass (`make model-test`, 192 tests). It predicts from
  the lines' event times which rows leave `INVALID` and which are skipped,
  and `make tb-trace` compares every row's start with the RTL's on a trace
  image of each knot count: 108 of 108 cases with a stripe within 16 core
  cycles, largest difference 10.2 cycles, and 9 cases without one not
  traced (`runs/2026-12-23-release-6928e8e.md`).
* The three Murphi models (line window, gather pipeline, host replay) pass,
  and each design rule has a broken copy that fails
  (`runs/2026-12-20-murphi-models.md`, `runs/2026-12-21-host-sessions-model.md`).
* The whole image matches the model bit for bit on both links in all 117
  committed cases (72 at 17 knots, 45 at 21), and the checker's 55
  self-tests each fail for their own reason. The cases cover a reset of
  every clock domain alone in mid-traffic with an access in the first cycle
  after it, both links reset mid-row and on the wire, both groups down,
  relock at 12 us between rows and at 6.4 us in the middle of a line or
  inside its header (the row in production checked by the fetch boundary
  rule of `doc/verification.rst`, its two halves against each other), bad
  headers during the sync search, skew up to 1.95 line periods and beyond,
  rows skipped at their send limit, knot gradients at and beyond the
  specification's bound, the horizontal scale at both limits, the column
  origin walking up across 0 and down on rounding ties, register paths and
  error codes of every slave, captures with their settings written while
  they run, histograms and host sessions, a second host's open during a
  command among them (`runs/2026-12-22-origin-and-relock-cases.md`,
  `runs/2026-12-22-sessions-and-capture-settings.md`).
* A cable pulled inside a line header relocks the group in 5 line starts.
  The receiver is held in reset while the core sees the clock stopped, so
  returning bytes never complete the cut line, and the saturation counts
  of a cut line are exact: a pixel counts when at least 8 more bytes
  followed it (design review R38 to R40,
  `runs/2026-12-22-header-cut-fixes.md`).
* Nothing a host writes cuts it off for good: the `eth_rx` reset bit gives
  one reset of 15 `osc` cycles, one-shot resets written with or during an
  `osc` reset act after it (`reset_sys_osc`, `reset_eth_rx_osc`), a frame
  that starts as the `eth_rx` reset ends is received, and a group MAC
  address or an IP address that no host can reach is refused
  (`reset_eth_rx_ethernet`, host port unit testbench, planted bugs M5 and
  M6).
* The release netlist itself, the JSON that place and route reads written
  out as Verilog, runs six 21-knot cases in full with its 10 ms PHY reset:
  rows on both links, a relock at the line rate, a capture read back over
  Ethernet and resets of `core` and `sys` in mid-traffic
  (`runs/2026-12-22-gate-level-release-netlist.md`). The four-state run
  replays in Icarus the pins of a case with traffic on every interface and
  a reset of every domain, and no output is unknown where it matters
  (`runs/2026-12-22-four-state-traffic.md`). It found flops in the
  receiver's statistics path and the gather that carried unknowns into
  outputs because they had no starting value (the device loads 0 at
  configuration), and they now start from 0 in the RTL.
* A capture of 61,680 lines in each of two slots runs beside a stripe of
  61,688 rows on both links, every row bit for bit and on time, and records
  from across the whole depth of each slot are read back over Ethernet
  (`runs/2026-12-22-capture-full-with-stripe.md`).
* The status LEDs follow the LED table at every step of `status_leds` and
  `status_leds_k21`: dark in power-on reset, groups, links and the stripe
  state, LED 15 with a link held or a group's clock stopped, and both
  heartbeats from preloaded counters. A running histogram's bins equal
  `SATURATED` in every beamlet with a cable pulled 2, 12, 57 or 250 bytes
  into a counted line and with a `det` reset in mid-line, where they were
  one or two pixels short (`histogram_cut_*`, `histogram_det_reset*`,
  design review R41 and R42,
  `runs/2026-12-22-status-leds-and-histogram-cut.md`).
* `eth_rxc` is constrained at 139 MHz, the shortest receive cycle that
  RGMII allows, and `eth_rx` reaches 197.90 MHz or more on every seed
  (design review R43).
* Capture settings and commands written while a capture runs are refused,
  and a line count written after it is taken (`capture_settings_running`).
* The edge clock restart is a four-phase request and done handshake that
  every restart runs through, and the relock cases count the handshakes.
  `LEFT_OUT`, `ROWS_INVALID` and `SPAN_ROWS` count every row made, whatever
  the links (`row_counts_link_reset`).
* The margin paths of release 1.0 are cut: the capture FIFO head loop, the
  link transmitter's header paths and the row engine's, which reaches
  141.30 MHz alone against its 120 MHz goal
  (`runs/2026-12-21-margin-paths.md`).
* The whole 21-knot design synthesizes to 32,938 LUT4, 6,660 carry cells,
  590 LUT RAMs, 50,128 flip-flops, 97 DP16KD and 92 MULT18X18D, and takes
  53,619 of the 83,640 logic cells placed. Every seed routed in 1,383 to
  1,707 s, with no routing batch over 14 s.
* CI's planted bugs (`tests/mutants/table.tsv`, drawn before any run) are
  all caught, each RTL bug on the cases that `tests/mutants/notes.tsv`
  names, except M4, which is equivalent and stays listed. M1 and M7 in the
  constraints are caught by the pin check, M5 by the lint, and M2, M3, M6
  and M8 by top-level cases (`runs/2026-12-22-planted-bugs-m7-m8.md`). The
  planted hold violation stops nextpnr.
* CI passes in a fresh clone with an empty HOME: 25 passed, 0 failed, in
  552 s on 8 cores at d19781b (the RTL of release 2.2) beside the gate-level
  runs, and in 546 s at 0530048, the last commit before this README's CI
  figures were entered, with 117 cases and 55 self-tests. Earlier CI runs
  are named in the release records.

### Open

Every item of the known issues below.

## Known issues

Each item is open, with its reason.

1. **Hold is met only as far as nextpnr models it.** nextpnr 0.11.1 stops
   on a hold violation, but it gives the global clock networks no delay, so
   it assumes no skew within a domain, and between clocks related through
   logic it applies the clock-to-clock delay with the wrong sign (the
   planted check shows both, and the image has no such pair). On the four seeds of release 2.2 every register input has at least 0.36 ns more than its hold time (0.38 ns on the committed seed 3), so hold holds while the skew of the primary clock network stays below that.
   The skew is given in the device data sheet, which is not available here,
   so this is unchecked (`doc/hold_timing.rst`,
   `runs/2026-12-23-release-6928e8e.md`).
2. **Assumed figures not checked here:** the detector interface figures
   marked in the datapath document, the ECP5 I/O delays, the PHY's receive
   clock delay and the global network delay of `eth_rxc` (0.3 ns), the board
   traces of the SDRAM and interface budgets, and the DELAYF step and
   direction.
3. **The gate-level runs are zero-delay and two-state, on our own models.**
   `make tb-netlist` runs the release netlist in Verilator with the
   project's `DP16KD` and `MULT18X18D` models (`sim/ecp5`), which follow the
   documented behaviour and were not compared with the vendor's library.
   The two `sys`-master reset cases end before the 10 ms PHY reset does, and
   no gate-level case resets `eth_rx`. The testbench reads the `sdram_rd`
   and `eth_rx` resets at two flops whose names yosys made
   (`scripts/netlist_probes.py` stops the run if they go). The 17-knot
   netlist is not run (`runs/2026-12-22-gate-level-release-netlist.md`).
4. **The four-state run is on the image before technology mapping, and a
   `casez` decode hides an unknown select.** `make four-state` replays in
   Icarus the pins of `four_state_traffic_k21` recorded from the Verilator
   testbench. An unknown state that a `casez` decodes falls through to its
   default, so a planted unknown in link A's framer was caught only by the
   comparison with the Verilator outputs. The detector resets come while no
   stripe runs, the PHY reset is 40 us, the SDRAM bank address is unknown
   under NOP until the first readout, and the FPGA drives unknown DQ data
   between write bursts, which the part ignores
   (`runs/2026-12-22-four-state-traffic.md`).
5. **The column origin walks at most one column in CI.** `column_origin`
   and `column_origin_k21` walk it up from 0 to +1 and down from -3 to -4,
   each step on a rounding tie, and the long runs `rotation_full` and
   `rotation_full_reverse` walk 17 columns each way. No case runs an origin
   above +1, a walk from a positive `CBASE`, or a tie further than one
   column from 0.
6. **Units over their LUT estimates:** the row engine uses 18,048 LUTs
   against about 15,100 for gather, interpolators and packers, and the map
   engine 13,004 against 11,200 (`runs/2026-12-20-unit-timing.md`, at 17
   knots, before the cuts of release 2.0). The whole design fits the device.
7. **The edge clock assignment depends on nextpnr promoting the link edge
   clocks before the detector ones**, and the global network assignment on
   nextpnr's cell order (design review R23 and R26). A change in the first
   stops packing with a routing error, and `flow/global_check.py` stops a
   run on the second.
8. **The testbench's power cycle applies the declared initial values
   only.** `session_power_cycle` applies them again as power returns, as
   the configuration does, but block RAM contents and registers with
   neither a reset nor an initial value keep what they held, where the
   board's configuration clears them. The restore calls functions that
   Verilator generates, and it has not run on the netlist image.
9. **The counts of a cut line are exact only for the simulated receiver.**
   With the pipeline of the `IDDRX2F` simulation model a pixel counts when
   eight more bytes followed it before the cable was pulled, and a cut
   before byte 36 of a line ends no line. The primitive has more pipeline
   delay than its model, so on the board both figures are larger by an
   amount not measured here. The cuts ran with two bit offsets of the lock
   and none after a relock, and the 36-byte threshold was measured for group B
   at 17 knots only. The histogram cut cases pull group A's cable only, and
   in `histogram_det_reset` `SATURATED` reads one above the rule's figure
   (639 against 638), inside the one pixel that the case allows for the
   byte that the reset ends inside.
10. **`rtl/regbus/host_port_stub.sv` is not used** by the image. It is
    linted with the rest and left in place.
11. **The capture unit alone reaches 161 to 167 MHz on `sys`** against the
    167 MHz asked for a unit (a third above 125 MHz), on the SDRAM
    controller and readout paths, which were not changed. In the full
    device `sys` reaches 140.75 MHz or more
    (`runs/2026-12-21-margin-paths.md`, `runs/2026-12-23-release-6928e8e.md`).
12. **The clock loss latency of the schedule model and the `KY` bound's
    count rest on few runs.** The 77 core cycles were read from
    `capture_relock` and agree within 0.9 cycles at 21 knots, and the
    divider phase can move them by about 2 cycles. The 2-line bound on the
    `KY` step is derived in the specification and lands exactly on the
    560-cycle budget at 21 knots, with no margin. Its count enumerates steps
    of -2, 0 and +2 lines, and other steps only by a random search, and its
    nine third words a half row hold for a `KX` slope that keeps one sign
    along a beamlet (a `KX` that turns gives at most 4 in the model, not
    derived).
13. **Weaknesses found in review and not covered by a case:** the row
    counters read half A's header register on every finished row, which a
    change to the packer could break (`row_counts_link_reset` would show
    it); only `reset_sys_osc` makes a one-shot reset wait for the end of an
    `osc` reset (over Ethernet the reply comes back after the `osc` reset
    ends); no top-level case writes an unreachable MAC or IP address, so
    the refusal itself is checked by the host port unit testbench alone
    (CI's planted bugs in it are caught by the lint, M5, and by
    `register_paths` through the read-only host port registers, M6); the
    full-depth capture beside a stripe runs rows of at most 527 cycles, not
    rows near the 560-cycle bound; and the model takes 18 minutes and
    7.5 GB to write that case, because its link credit time sorts every
    earlier packet for each row.
14. **The 17-knot image is not placed and routed at releases 2.0 to 2.2**
    and is not synthesized in CI (`make synth KNOTS=17` builds it, and its
    cases run in CI). Its place and route figures are those of e790bae.
    `make unit-timing` times the units at 17 knots.
15. **The LED checks rest on preloaded heartbeats and run at RTL only.**
    No case counts a full 2^26 cycles: the testbench loads each heartbeat
    counter 500 counts short of a toggle over VPI. Nothing checks that a
    `core` reset clears the core heartbeat, which the LED table does not
    require. On the release netlist `histogram_cut_57_k21` and
    `histogram_det_reset_k21` pass, but `status_leds_k21` fails: every LED
    step and LED 14 match the table, and the testbench finds no core
    heartbeat counter in the flattened netlist, so it cannot preload it and
    fails the LED 13 check (`runs/2026-12-23-release-6928e8e.md`). It is not
    among the cases of `make tb-netlist`.
16. **The planted bugs are thin in places.** M4 widens a product that
    already fits and is equivalent (shown by a one-off yosys equivalence
    run, not a CI check), and M5 is caught by the lint only. The draw's
    constant operator tends to give such rows on declarations, and the test
    plan names a dropped reset term, for which the script has no operator.
    The clock lines of the LPF are in the constraint pool now, but no row
    has been drawn from them (M7 changes a termination).
