# CI run time and line coverage

CI ran its eight steps one after another, and the unit testbenches ran their
fragments side by side but each fragment's builds in series. We timed every
step alone in a clone of commit 2f23496, with the commands of the old runner,
and then ran the new runner from a fresh clone through `.ci/run` with an
empty HOME, as CI does. The machine has 15 cores and was shared with up to
seven place-and-route runs during both measurements (load average 11 to 25),
so single figures vary by about a third between runs.

## Where the time went

Three steps made up nearly all of it. The receive fragment builds eleven
Verilator models in series (its three testbenches and eight planted bugs),
three of them of the line window at about 110 s each, so the unit step took
as long as that one fragment. The planted bug in the LPF (M1) synthesized the
whole design again before packing, although synthesis reads no constraint
file. Synthesis itself is one single-threaded yosys run. Everything else is
short, but it waited for these.

Most of a Verilator build is C++ compilation, and a unit build spends about
18 s of it on the Verilator runtime library. The steps alone used 3,200
core-seconds (user and system time), about 2,850 once M1 no longer
synthesizes. Eight cores need at least 360 s for that, while synthesis,
packing and M1 take 400 to 500 s one after another, so synthesis sets the
time of a side-by-side run.

## Changes

* `scripts/run_checks.py` runs the checks side by side on a fixed number of
  cores (`CI_JOBS`, 8 by default). Each check holds the cores it uses: the
  top-level simulation and each planted bug in RTL four (`TB_JOBS` and
  `TB_BUILD_JOBS` set to 4), the receive fragment three (`make -j3`), every
  other check one. Synthesis and the wide checks start first. Packing and the
  LPF planted bug wait for synthesis. Every unit fragment and every row of the
  planted-bug table is now its own check, so the count on the last line grew
  from 8 to 17 (18 with coverage).
* A check whose prerequisite failed, which cannot start, or which runs past
  its time limit fails. Its process group is stopped at the limit.
* `scripts/planted_bugs.py run --netlist` packs a constraint row against the
  netlist of the main synthesis. An RTL row that lint and the top-level
  simulation miss now runs only the unit fragments whose commands name the
  mutated file (from `make -n -B`), because no other one can see it and its
  models would be the same as the main run's. If none names it, the row is
  not caught.
* `make coverage` (below) runs as one more check on four cores.
* `tb/unit/host.mk` no longer forces `-j 8` on its Verilator build, so that it
  stays on its one core. Every fragment takes `UNIT_VFLAGS` on its Verilator
  line, empty in CI and used by the coverage build.

Nothing is cached across runs, and every step and case of the old runner
still runs.

## Times

| Step | Before, alone | After, side by side | After, with coverage |
|---|---|---|---|
| lint | 4 s | 5 s | 6 s |
| model tests | 6 s | 9 s | 9 s |
| documents | 1 s | 2 s | 2 s |
| unit testbenches | 700 s (receive on 1 core; capture 198, map 170, gather 135, link 80, stats 71, host 24 on 8 cores) | receive 271 s on 3 cores; capture 238, map 194, gather 159, host 137, link 83, stats 79 on 1 core each | receive 279 s; capture 213, map 171, gather 130, host 128, link 79, stats 74 |
| top-level simulation | 90 s on 8 cores | 130 s on 4 cores | 138 s |
| synthesis | 339 s | 464 s | 413 s |
| packing and pins | 21 s | 30 s | 29 s |
| planted bugs | 591 s (M1 about 390 s with its own synthesis) | M1 30 s, M2 111 s, M3 148 s, M4 6 s | M1 29 s, M2 124 s, M3 133 s, M4 5 s |
| line coverage | not run | not run | 470 s on 4 cores |
| whole run | 1,752 s (sum of the steps) | 538 s, `17 passed, 0 failed` | 747 s, `18 passed, 0 failed` |

Both after columns are from `.ci/run` in a fresh clone, of commit c4b5636
without coverage and of commit cbf6452 with it, with these changes copied
over. The whole run counts from the start of `.ci/run`, package installation
included. The earlier CI record gives 1,044 s for the unit step and about 50
minutes for the whole.

Without coverage the runner ended about 35 s after M1, so it took little
more than the synthesis chain (464 + 30 + 30 s). With coverage the total work sets the
time instead, and the planted bugs M2 and M3 ran last because the coverage
check held their four cores. A shorter run then needs less work, for example
the CI cases and the unit testbenches run once on images built with
coverage.

## Line coverage

`make coverage` builds the top-level testbench and ten unit testbench
targets with `--coverage-line`, runs the 12 CI cases and the unit runs
without their planted bugs, merges the data with `verilator_coverage` and
reports the lines of `rtl/` that carry a coverage point. It fails below
90 %. A small module bound into every testbench top names each run's data
file after its process and writes it in its final block, because the
top-level testbench's main does not write coverage itself.

```
top-level testbench alone: 2867 of 3604 lines, 79.6%
rtl/io/delay_stepper.sv                       28      16   57.1%
rtl/clock/clock_reset.sv                      65      54   83.1%
rtl/host/host_registers.sv                    48      43   89.6%
rtl/regbus/regbus_bridge.sv                  113     102   90.3%
rtl/capture/capture_control.sv                92      85   92.4%
RESULT line coverage of rtl/: 3539 of 3604 lines, 98.2% (minimum 90%): PASS
```

With the unit testbenches the figure is 98.2 %, and the top-level testbench
alone reaches 79.6 %. Its worst files are the host engine (29 %), host
receive (41 %), capture control (41 %) and capture readout (43 %), because
no CI case loads registers or reads captures over Ethernet yet. The lines
that no run reaches are the DELAYF tap stepping, the oscillator and `sys`
resets and the edge clock restart in the clock block, the MAC address
registers, and the bridge's time-out and in-reset replies. Seven files carry
no coverage point: the four packages, `rgmii_phy.sv` and `link_phy.sv`
(primitive instances and constant outputs only) and `host_port_stub.sv`,
which nothing instantiates.

The coverage run took 330 s alone on eight cores and 470 s as the
eighteenth CI check on four.

## Checks of the checks

The new runner was run on a copy with synthesis broken (an error in
`flow/synth.tcl`), the link unit testbench looking for the wrong verdict,
no `coverage` target and an extra planted-bug row whose line is not in its
file. It ended `2 passed, 6 failed` with exit 1: synthesis failed, packing
and M1 failed as not run, the link testbench, the coverage check and the
extra row failed, lint and the documents passed. A check that sleeps past
its limit failed as a time-out, and a command that does not exist failed as
not started. The coverage report with a minimum of 99 % printed `FAIL` and
exited 1.

## Not done

The times were taken on a shared machine and are not repeatable to better
than about a third. Commit c4b5636 had no `TB_BUILD_JOBS` in `tb/tb.mk`, so
the top-level builds of the 538 s run used eight build jobs each while their
checks held four cores. The 747 s run had that variable added to `tb/tb.mk`
of its clone, as the working tree already has it.
