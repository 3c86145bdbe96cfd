# Statistics, histogram and relock cases

Three top-level cases now cover the statistics and the relock of a pulled
cable, all with their register traffic over the RGMII host port.
`histogram` starts a 10-line accumulation, pulls group B's clock after four
of its lines, and reads every bin, `SATURATED`, `LINE_ERRORS` and
`HEADER_ERRORS` at the end. `relock_a` and `relock_b` pull one group's cable
in the middle of a stripe and time its relock from the core's line window.
The model gives every expected count (`model/asmodel/statistics.py`), and
`tb/tb_stats.cpp` holds the checks.

```
python3 model/generate_cases.py histogram relock_a relock_b
make sim-ci TB_JOBS=3 TB_BUILD_JOBS=3
```

## Results

All three cases pass at commit a198ac9, and so do the other 26 CI cases and
the 20 bad copies of the checker (`SUMMARY top-level simulation: 49 passed,
0 failed`).

```
access: read 1380 at period 10 at 341.510 us gave REFUSED, expected REFUSED
access: write 0331 at period 10 at 341.510 us gave REFUSED, expected REFUSED
histogram: 16 of 16 beamlets read, 0 bins differ in 0 beamlets (model counts periods 8 to 17 in group A, 8 to 11 in group B)
relock_lines a 4
relock_lines b 5
```

| Case | Rows checked | Checked besides the rows |
|---|---|---|
| histogram | 48 | 4,096 bins, 16 `SATURATED`, line errors 2 (4 on beamlet 5), header errors 1 and 0, bin read and second start refused, `STATUS` bit 6 during and bit 7 after |
| relock_a | 60 | relock in 4 line starts, B never flagged, 16 `SATURATED` across the clock stop |
| relock_b | 60 | relock in 5 line starts, A never flagged, 16 `SATURATED` across the clock stop |

The reply to the histogram start arrives 4.0 us before line period 8 of
group A begins. The bins take 2.8 us to clear after the write, so at least
1.2 us is left before the first counted line, and a later start would move
every bin by one line.

The relock figure counts the pulled group's line starts from the first clock
edge after the stop up to the one whose header makes the first written line
readable in the core. It runs at the 12 us trigger period of the other reset
cases, so it is counted in lines rather than read as a time at the shortest
line period.

| Group | Clock back | First readable line | Time | Line starts | Model | Limit |
|---|---|---|---|---|---|---|
| A, back at the start of a 5.6 us gap | 473.503 us | period 23 | 42.52 us | 4 | 4 | 16 |
| B, back 1 us before a line | 503.115 us | period 26 | 49.93 us | 5 | 5 | 16 |

In `relock_b` the edge clock restart still holds the receiver in reset when
line period 23 starts, so it locks on the headers of periods 24 and 25, and
the first line is readable 4.16 line periods after the clock is back, inside
the 4 T + 2.8 us of the specification's worst case.

## The first attempt at the CI line period

The relock cases were first written at the 6.5 us trigger period, with the
clock stopping 50 ns after a line. `relock_b` passed with the same 5 line
starts (27.02 us, 4.16 line periods). `relock_a` gave 4 line starts
(25.52 us) but failed on row 9, whose last line ends just before the stop:

```
link A: mismatch in sid 657 row 9 at 215.587 us
link A:   word 8, header byte 25 (sub-field mask) expected 00 got 80
link A:   51 words differ in sid 657 row 9: 4 header, 46 pixel, 1 payload CRC
```

The row was still in production when the core saw group A down, and the
quads it fetched afterwards flagged beamlet 7. That follows the readable
rule of the specification, which asks for the group to be up at every
fetch, but the model has no single packet for such a row, because the cut
depends on the cycle. At the CI line period the half engines are busy for
524 of 585 cycles, so a clock loss nearly always meets a row in production.
The cases moved to the 12 us trigger period with the stop 2.5 us into a gap,
as in `both_groups_down`.

| Version | Trigger | relock_a | relock_b |
|---|---|---|---|
| first | 6.5 us, stop 50 ns after a line | 4 line starts, row 9 differs in 51 words | 5 line starts, passes |
| committed | 12 us, stop 2.5 us into the gap | 4 line starts, passes | 5 line starts, passes |

## Planted faults

Each check was seen to fail on a fault planted in a copy of `rtl/` in the
build tree, by a scratch script that is not part of the repository.

| Fault | File | Case | Caught by |
|---|---|---|---|
| a group's accumulation not ended when it goes down | statistics.sv | histogram | 1,933 bins differ in beamlets 8 to 15 |
| bin reads not refused while an accumulation runs | statistics.sv | histogram | the read during it gave `OK` |
| saturation counted on every `det` cycle, written or not | statistics.sv | relock_a | `SATURATED` of beamlet 4 1,631 against 338 |
| edge clock restart of a detector side 8 times slower (64 `osc` cycles a step) | clock_reset.sv | relock_a | `relock_lines a 5` against the model's 4, 656 words in 4 rows |

A first try of the last fault at 40 cycles a step passed. Its three steps
take 4.8 us after the 0.7 us of the clock monitor, which still ends inside
the 5.6 us gap, so the receiver caught line period 21 as before. The figure
is counted in lines, so a slower restart shows only once it costs a line.

## Not checked

* A cable pull in the middle of a line, and a loss while a row is in
  production, which flags an unknown share of that row.
* A relock at the 6.4 us shortest line period, and a relock with bad headers
  during the sync search.
* The relock figure on the netlist: the line window probe exists only in
  the RTL testbench.
* A second accumulation, one started while both groups are down, `STAT_CLEAR`,
  a `det` or `core` reset during an accumulation, and a bin read in the
  cycle the accumulation ends.
* The counters of a group that never comes back within the case.
