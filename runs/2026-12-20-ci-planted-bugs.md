# CI runs and the planted bugs

CI (`make ci`, through `.ci/run` with an empty HOME in a fresh clone) was run
three times on this date while the checks were settled, and the planted-bug
table (`tests/mutants/table.tsv`, four rows drawn with seed 20261220 before
any run) was run on its own twice.

## Planted bugs

| Row | Fault | First run (testbench of 17:00) | Run in CI of commit 1ceb971 | After the fix |
|---|---|---|---|---|
| M1 | `IO_TYPE=LVDS` to `LVCMOS25` on `det_b_data_p[7]` | caught by `make pack` (pin check) | caught by `make pack` | |
| M2 | link A PLL `CLKOP_DIV` 3 to 4 | caught by `make sim-ci` | **not caught** by lint or the top-level simulation | caught by `make sim-ci` |
| M3 | PHY reset counter increments by 0 | caught by `make sim-ci` | **not caught** (run of commit 2588c25) | caught by `make sim-ci` |
| M4 | interpolator product declared one bit wider | caught by `make lint` | not reached | |

M2 is caught in the first run by a testbench that was later rewritten. With
the final testbench it passed the top-level simulation, and CI would then
have spent 45 minutes in the unit testbenches, which do not include the
clock block. With internal feedback from `CLKOP`, the link clock stays at
240 MHz whatever `CLKOP_DIV` is, and only the VCO (960 MHz instead of 720)
and the core clock (`CLKOS`, 120 MHz instead of 90) change. The core running
faster did no harm in simulation, but a VCO of 960 MHz is outside the
device's 400 to 800 MHz and would not lock.

Two checks were added. The PLL model stops the simulation when its VCO is
outside 400 to 800 MHz, and the testbench fails when a forwarded link clock
is more than 100 ppm off 240 MHz times the oscillator's offset. With them M2
is caught by `make sim-ci` (`planted_bugs.py run --only M2`). The link clock
check was seen to fail with its expectation moved to 241 MHz:

```
failure: link A clock at 240.004800 MHz, expected 241.004820
RESULT tb case=identity FAIL rows_checked=46 mismatched_words=0 ...
```

M3 escaped the same way in the CI run of commit 2588c25. The PHY reset is
held for 10 ms after start-up, longer than any CI case, so a counter that
never advances looked the same as a working one. The hold time is now a
parameter of the clock block and the top, which the testbench sets to 1,000
oscillator cycles (40 us), and the testbench fails when the PHY reset is
still low at the end of a case. With that, `planted_bugs.py run --only M3
M2 M4` catches all three (M3 and M2 by `make sim-ci`, M4 by `make lint`),
and the 12 CI cases still pass. The runner also finds a table line that
edits elsewhere in its file have moved, by its exact text.

## CI durations

From the run at commit 1ceb971, which passed every step up to the planted
bugs:

| Step | Time |
|---|---|
| lint | 7 s |
| model tests | 7 s |
| documents | 2 s |
| unit testbenches (seven fragments side by side) | 1,044 s |
| top-level simulation (12 cases and 8 bad-input checks, 17 and 21 knots) | 116 s |
| synthesis | 539 s |
| packing and pins | 33 s |

The first CI run ran the unit fragments one after another and hit the step's
30-minute limit, which is why they now run side by side. The planted bugs
add one synthesis (M1) and two top-level builds and runs, about 20 minutes.
CI is therefore about 50 minutes against an aim of 20.
