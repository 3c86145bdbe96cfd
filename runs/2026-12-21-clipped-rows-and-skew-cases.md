# Cases beyond the clipped-row limit and at the full skew allowance

No top-level case reached the send limit or ran at the full skew
allowance, so three cases were added to the generator.

`clipped_rows_skipped` has 32 rows half a line apart (A22 of 0.5) on a
stripe of 24 lines, each row reaching over about 21 lines at 10.7 mrad. Rows
1 to 31 share the stripe's last line, far more than the three clipped rows
the host is told to keep to. The model sends rows 0 to 5 valid and rows 6 to
9 `INVALID`, and skips rows 10 to 31 at their send limit, row 31 with
`STRIPE_END`. A plain stripe of 8 rows follows under the next `SID`, 12 lines
on, because the dense stripe's last skip comes about nine lines after its
last line.

`skew_allowance` starts group B 1.95 line periods after group A, just inside
the allowance, because at exactly 2.0 the inclusion of B is a race that the
specification leaves open. Rows 13 to 19 share the last line and are ready
about 1,212 cycles after arming, when B has ended it. Rows 13 to 15 start
valid, and rows 16 to 19 cannot start by the start limit and leave
`INVALID`. We applied the estimate that the generator used before the
schedule model (480 cycles a row plus splits plus 40 of turnaround, ready
0.9 us after arming, no skew) to the same rows. It expects row 16 valid,
which would have failed a correct image, and leaves rows 17 to 19 open
either way.

`stripe_taken_late` follows a plain stripe of 16 rows with a stripe that
starts four lines into the first and is taken when the first ends. The model
skips its rows 0 to 7, which are planned 4,000 to 7,700 cycles after their
arm time, and sends rows 8 and 9 `INVALID` and rows 10 to 15 valid.

```
python3 model/generate_cases.py clipped_rows_skipped skew_allowance stripe_taken_late
make model-test
make tb-trace TB_JOBS=3 TB_BUILD_JOBS=3
make sim-ci TB_JOBS=3 TB_BUILD_JOBS=3
```

## Results

`skew_allowance` passes bit for bit, with rows 16 to 19 `INVALID` as
predicted, `ROWS_INVALID` at 4 and the latest row 58.6 us after its `LAST`.

`clipped_rows_skipped` and `stripe_taken_late` fail. Every expected row
arrives, but the image also sends rows that the specification skips, and
they end more than 64 us after their `LAST`. The testbench first reported no
late row in `clipped_rows_skipped`, because it timed only the rows of the
expect file. It now times every packet with source lines.

```
RESULT tb case=clipped_rows_skipped FAIL rows_checked=36 mismatched_words=0 ... extra=6 ... worst_row_cycles=533
link A: sid 785 row 14 ended 64.37 us after the last pixel of its LAST, more than 64 us
link A: sid 785 row 21 ended 69.82 us after the last pixel of its LAST, more than 64 us
link A: sid 785 row 29 ended 75.27 us after the last pixel of its LAST, more than 64 us
counter ROWS_INVALID: 7 (case: 4 to 4) (wrong)
counter ROWS_SKIPPED: 19 (case: 22 to 22) (wrong)
RESULT tb case=stripe_taken_late FAIL rows_checked=48 mismatched_words=7713 mismatched_rows=12 ... extra=8
link A: sid 818 row 0 ended 91.01 us after the last pixel of its LAST, more than 64 us
```

The scheduler trace shows the cause. A row that is planned after its send
limit has passed is armed with that age. The skip decision reads the send
limit compare from a register that is a cycle behind the age, so in the
first armed cycle the row is only past its start limit, and a free link
credit in that cycle starts it `INVALID`.

```
TR 383587.828 arm 785 13 3795
TR 383610.050 skip 785 13
TR 384310.036 arm 785 14 3860
TR 384321.147 go 785 14 1
```

In `stripe_taken_late` the links are idle when the stripe is taken, so rows
0 to 3 all leave this way, 87.9 to 91.0 us after their `LAST`. Their four
packets then hold the credits long enough that rows 10 to 15 pass their
start limit and leave `INVALID` too.

| Case | Outcome | Model and specification | RTL |
|---|---|---|---|
| `clipped_rows_skipped` | `INVALID` | rows 6 to 9 | rows 6 to 9, 14, 21, 29 |
| `clipped_rows_skipped` | skipped | rows 10 to 31 | the other 19 of rows 10 to 31 |
| `stripe_taken_late` | `INVALID` | rows 8 and 9 of the second stripe | rows 0 to 3 and 8 to 15 |
| `stripe_taken_late` | skipped | rows 0 to 7 | rows 4 to 7 |

The RTL was not changed. `tb/row_trace.py` at first reported no outcome
differing in `clipped_rows_skipped`, because it took the schedule after the
generator had marked the skipped rows as sent on no link, which left them
unmodelled. It now compares them. `make tb-trace` at commit a15557f runs the
36 cases with K = 17. 33 pass, and the three failures are these two cases
and `host_restart`, which fails in the testbench (fifteenth known issue)
with every row's outcome agreeing.

`make sim-ci` with the new cases and their bad copies (a skipped and an
`INVALID` count off by one, a 55 us deadline for `skew_allowance`, and its
latest row taken out of link A's expect file, which must still be timed)
ends with `SUMMARY top-level simulation: 64 passed, 3 failed`. 35 of the 38
cases pass, the misses being `clipped_rows_skipped`, `stripe_taken_late` and
`host_restart`, and all 29 bad copies fail for their own reasons.

| `make sim-ci` | At commit 58a5f53 | At commit a15557f |
|---|---|---|
| cases | 37 | 38 |
| cases that fail | 2 (`clipped_rows_skipped`, `host_restart`) | 3 |
| bad copies caught | 28 of 28 | 29 of 29 |
| rows timed against 64 us | rows of the expect file | every packet with source lines |

## Not checked

The bad copy `skipped_count_one_less` fails for its own reason, but
`clipped_rows_skipped` fails without it too. No case takes a stripe whose
lines have already left the line window, where the scheduler arms a row at
its largest age. The three cases run with K = 17 only.
