# Origin and relock cases

Two open items of release 2.0 had no case: a column origin above 0 or on a
rounding tie, and a cable pulled inside a line header. Two checks were
missing beside them: the direction of an origin walk, and a comparison of
the two halves of the row in production at a loss. This record covers the
cases and checks added for them, what they showed on the RTL of release 2.0
(unchanged), and the three findings that went into the design review as R38
to R40. The testbench is that of commit 84e0d3a, the cases those of d466e1f,
and every run used 2 cores.

## Column origin

`column_origin` and `column_origin_k21` hold two stripes of 130 rows each at
3.9 mrad. `THETA` of 65,536 and -65,537 give a `SIN` of exactly 2^16 and
-2^16 units, so `r * SIN` lies half way between two columns at row 128. The
first stripe walks up from 0 and steps to +1 there (0.5 rounds up), the
second starts at -3, keeps -3 at row 128 (-3.5 rounds up) and takes -4 at
row 129. A rounding that goes away from zero or truncates would put -4 on
row 128. Both cases match the model bit for bit on both links.

Every case with a walk now states its direction (`column_origin_walks` in
`case.json`, also in `rotation_reverse` and the long rotation cases).
`origin_walk` in the generator and the testbench both fail a step the other
way. On a copy of `rotation_reverse` stated as a walk up:

```
stated up: CheckFailed: stripe 0x22 column origin steps [-1], walk up
RESULT tb selftest=selftest_origin_walk_reversed PASS (bad input gave: RESULT tb case=rotation_reverse FAIL ... reason=link-A-stripe-34:-column-origin-steps-from-0-to--1-against-a-walk-up)
```

## The two halves of a loss row

From the RTL (map engine hand-over, gather, slot check) the specification
now states that both half engines make their first fetch in the same cycle,
check one slot table, and fetch a quad a cycle plus the extra cycles of
split fetches, so a loss reaches both halves in one cycle. The order of the
steps of a split quad and the cycle of the loss are left free. The
generator writes the model's extra cycles per quad into each loss row, and
the testbench turns each half's boundary quads into a range of loss cycles,
which must meet.

```
loss row sid 770 row 8: loss cycles from the first fetch, A - to 480, B 466 to 468, they meet
loss row sid 662 row 9: loss cycles from the first fetch, A - to 480, B 242 to 244, they meet
loss row sid 661 row 9: loss cycles from the first fetch, A 150 to 152, B - to -, they meet
```

Half B uses group A only in its first quad and half A uses group B only in
its last, so a range is open on one side wherever the group's beamlets of
that half were all fetched before the loss. The comparison narrows only a
loss of group B near the end of a row, as in the two group B header cuts,
where quad 479 of half A must be flagged. A copy of `relock_b_line_rate`
with 300 extra cycles before half B's first quad passes the testbench of
9a327fe and fails this one:

```
failure: loss row sid 662 row 9: loss cycles of the halves do not meet: A - to 480, B 542 to 544 (boundary quads A 0 to 479, B 242 to 243)
```

## Cable pulled inside a header

`relock_a_header_cut` cuts group A 2 bytes into the header of line period 15
(inside the sync word, 17 knots), and `relock_b_header_cut` and
`relock_b_header_cut_k21` cut group B 12 bytes in (17 and 21 knots). Line period 14 is written but never ended, its row
leaves the group out, and the row of period 13 is in production at the loss.
The cut line's pixels before the cut are saturated on the wire, and the
expected counts add what the specification counts: none for a cut inside
the sync word and pixels 0 to 11 for the second case. All three pass with
exact counts and relock in 5 line starts.

```
saturated pixels: 52 392 23 294 284 300 104 348 25 25 47 31 19 33 89 118 (case: 52 392 23 294 284 300 104 348 25 25 47 31 19 33 89 118)
relock_lines b 5
link B: sid 770 row 8 keeps the fetch boundary rule for the loss of group B, boundary at quad 466 to 467 of the half row
```

Two parts of a cut line's count depend on the timing, so the cases keep
those pixels below saturation, and scratch copies measured them with the
pixels at 255 (not committed):

| Copy | Pixels at 255 | `SATURATED` against the model, a beamlet |
|---|---|---|
| cut 2 bytes in, group A | last 8 of line 14 | 2 fewer (R40) |
| cut 4 bytes in, group A | first 64 of the returning line | 3 more (R39) |
| cut 12 bytes in, group B, 21 knots | first 64 of the returning line | 1 more (R39) |
| cut 20 bytes in, group A | first 64 of the returning line | 3 more, no header error (R39) |

The receiver keeps its state until the edge clock restart stops its clock,
so it takes the first returning bytes as the rest of the cut line. The
specification bounds that time at 305 ns from the RTL's synchronizer chain
(13 bytes, of which 9 can reach the gain stage), and the copies read 1 to 3.
A cut inside the sync word is followed by a gap error that drops the pixels
of the line before still in the four-byte pixel delay (2 here, no idle
byte). R39 and R40 were fixed later by holding the receiver in reset while
its group's clock is stopped, so the counts of a cut line are now exact
(pixels 0 to 3 for a cut 12 bytes in), a cut header counts no header error,
and these copies are committed cases (run record *Header cut fixes*).

The schedule model waits for a group that cannot end `LAST` only when its
clock stopped after that line's header. A copy of `relock_b_header_cut_k21`
with group B 1 us behind A fails `make tb-trace` on the row of the unended
line (R38):

```
RESULT row trace probe_b_lagging: FAIL, 30 rows, 0 outcomes differ, worst start difference 58.3 core cycles, testbench PASS
  sid 0x302 row 9: model 8920.2 valid, RTL 8978.5 valid, difference 58.3
```

The committed case therefore puts group B 1 us ahead, where the row waits
for group A's end. R38 was fixed later in the schedule model, and this copy
is now committed as `relock_b_header_cut_lagging_k21` (run record *Header
cut fixes*).

## Runs

| Run | Result |
|---|---|
| `make tb-run`, the 4 new cases and the 5 whose `case.json` gained a key | 9 pass: `column_origin` 31.6 s, `column_origin_k21` 36.6 s, `relock_a_header_cut` 9.5 s, `relock_b_header_cut_k21` 8.4 s of wall time, worst row 533 and 524 cycles |
| `make tb-run`, `relock_b_header_cut` (added last) | pass, 9.8 s, loss cycles A - to 480, B 470 to 472 |
| `make tb-trace` on the same 10 | 10 pass, worst start difference 1.3 cycles (`column_origin_k21`), 0.0, 0.8 and 0.5 for the header cuts |
| `make tb-selfcheck` | 36 checks pass, 12 of them new (loss halves and origin walk) |
| `make sim-ci` (images without coverage), before `relock_b_header_cut` | 143 passed, 0 failed: 92 cases and 51 self-tests, 12 min 13 s, the cases 935 s of wall time in all |
| `make coverage-sim` on the 5 new cases (coverage images, as CI runs them) | 5 pass, 48.0, 44.8, 13.3, 12.5 and 8.5 s of wall time, and the 9 self-tests drawn from them pass |
| `make model-test` | 166 passed |
| long `rotation_full` and `rotation_full_reverse` cases, 17 and 21 knots, with their stated walks | 4 pass, 2,800 rows a link each, worst row 537 cycles, 12 min on 2 cores |

| Item | Before (testbench of 9a327fe) | After |
|---|---|---|
| origin above 0, on a tie of -3.5 | no case | `column_origin`, `_k21` pass bit for bit |
| direction of a walk | only `rotation_reverse` (down) in the generator | every walk, in the generator and the testbench, both links |
| halves of a loss row compared | no | loss cycles must meet, 3 existing loss rows and 2 new |
| cut inside a header | `case.json` refused (`line_bytes` from 32) | 2 and 12 bytes in, three cases pass |
| saturation of a cut line | not fixed, not checked | specified (exact up to the cut, bounded after it), checked exactly |

In CI the new cases add about 127 s of simulation on the coverage images, the
two bad copies about 31 s, and planted bug M4, which runs every passing case,
about 90 s, all spread over the 8 jobs, against the 931 s of the last CI run.

The long runs were:

```
$PYTHON_EXE model/generate_cases.py --out build/cases rotation_full rotation_full_k21 rotation_full_reverse rotation_full_reverse_k21
$PYTHON_EXE tb/run_cases.py --binary build/tb/rtl/k17/Vtb_top --binary-k21 build/tb/rtl/k21/Vtb_top \
  --log-dir build/tb/rtl/run-long --wall 7200 --jobs 2 -- --row-limit 560 -- build/cases/rotation_full ...
```

```
stripe 33: column origin -17 to 0, walking up as the case states
stripe 34: column origin 0 to -17, walking down as the case states
RESULT tb case=rotation_full PASS rows_checked=5600 ... worst_row_cycles=537 sim_us=18526.5 wall_s=331.0
RESULT tb case=rotation_full_reverse_k21 PASS rows_checked=5600 ... worst_row_cycles=537 sim_us=18551.0 wall_s=388.0
SUMMARY top-level simulation: 4 passed, 0 failed
```

`line_rate` and `line_rate_k21` did not run again, since nothing they check
changed.

## Not checked

`make ci` did not run as a whole here, so synthesis, coverage and the planted
bugs are not rerun with the new cases, and `make tb-trace` ran on the 10 cases
above only. No header cut ran for group A at 21 knots, nor
from byte 19 to 31, where the specification allows a header error, nor in
the last four bytes of a line. The returning bytes were measured at three cut
positions only. No origin above +1, walk up from a positive `CBASE`, or tie
more than one column from 0 has run. The comparison of the two halves has
not met an RTL fault; only the bad copies show that it fails.
