# Horizontal scale and the KY step bound

The datapath document said that within the calibration limits a quad needs at most two words, and
the specification set no limit on the horizontal scale at all. Any x step above 1 lets a quad's
four pixels span five columns, and a quad whose first column is the last of a word then reaches a
third word. The gather reads one block of two lines and two words a cycle (W3 of
`rtl/gather/gather.sv`: a lane's word block is 1 once its column is 7 or more past the quad's
lowest word, its need bits are `{line block, word block}`, and the issue stage holds the quad for
one cycle per need bit), so a third word costs exactly the cycle that a third line does, and a quad
with both takes three. The schedule model has counted the blocks this way since its fetch cycles
were written after the gather, so its charge for a third word was already right, and the README's
statement that it charged none was wrong. The model now also counts the quads with a third word,
which changes no generated file: all 91 committed cases regenerate byte for byte.

The specification now limits the x step (`CXC` / 2^24 with the `KX` slope) to 1 +- 1/160, the 24
pixels over a row that the displacement limit allows in y, which puts `A11` between 2^24 - 104,586
and 2^24 + 105,131 at 5.7 mrad with the nominal `PITCH`. A 2-line `KY` step spends 2 of the 24
lines, so 5.7 mrad is the largest rotation beside it (6 mrad puts the rows past the 26-line span).
The row budget now derives the 2-line bound. A beamlet's column phase drifts by at most 1.55
columns at the scale limit, so each of the nine beamlets of a half row gives at most one third
word. A run of knot intervals that moves the line by `r` lines crosses at most `ceil(r)`
boundaries, and counting every pattern of steps of -d, 0 and +d under the displacement limit gives
the table below. With the nine third words a 2-line step takes at most 36 split fetches a half row
at 21 knots, exactly the budget of 560 - 480 - 44, and 2.125 lines could take 40.

| Knots | Crossings at d = 2 | d = 2.125 | d = 2.5 | Worst row at d = 2 by the count | Model, alternating grid | Model, 400 random grids |
|---|---|---|---|---|---|---|
| 17 | 22 | 25 | 26 | 555 | 546 | 544 |
| 21 | 27 | 31 | 34 | 560 | 549 | 547 |

The model figures are the longest row over eight line phases, rotations of -5.7, 0 and +5.7 mrad,
the largest and smallest scale and eight draws of sub-pixel beamlet offsets on the grid that
alternates between -1 and +1 line, and over 400 random grids within all three limits.

## Cases

`scale_largest_k21` and `scale_smallest_k21` run the x step at 2^24 + 104,857 and 2^24 - 104,857
on the 2-line grid at 5.7 mrad, 24 rows at 6.4 us, with the beamlet origins following the scale.
Of sixteen draws of beamlet offsets and line phase the generator takes the one with the longest row.
`knot_gradient_beyond_k21` is the 569-cycle grid of design review R34 (`KY` between -2.125 and
+2.125 lines, no rotation), which had not run as a case. `knot_gradient_steep_k21` is the 599-cycle
grid, not this one. It has passed since the model frees the engine 10 cycles after a close, which
the review table and the test plan had not caught up with. The RTL sends rows 103, 126 and 149
`INVALID` at their start limit as predicted and closes the open rows 125 and 148 at their
production limit, which the case allows (`ROWS_INVALID` 5, the case 3 to 8).

```
RESULT tb case=scale_largest_k21 PASS rows_checked=48 mismatched_words=0 ... worst_row_cycles=549 sim_us=507.8 wall_s=6.8
RESULT tb case=scale_smallest_k21 PASS rows_checked=48 mismatched_words=0 ... worst_row_cycles=543 sim_us=501.4 wall_s=5.6
RESULT tb case=knot_gradient_beyond_k21 PASS rows_checked=48 mismatched_words=0 ... worst_row_cycles=569 sim_us=399.0 wall_s=6.9
RESULT tb case=knot_gradient_steep_k21 PASS rows_checked=300 mismatched_words=0 ... invalid_instead=4 ... worst_row_cycles=599 sim_us=1224.5 wall_s=19.4
SUMMARY row trace: 91 passed, 0 failed
```

| Item | Before | After |
|---|---|---|
| Horizontal scale in the specification | no limit | x step within 1 +- 1/160 |
| Words a quad needs within the limits | "at most two" | three, with the block rule |
| Model charge for a third word | one cycle per block, as the gather | unchanged, third-word quads counted |
| `scale_largest_k21` | no case | RTL 549 cycles, model 549 (542 without the word charge) |
| `scale_smallest_k21` | no case | RTL 543, model 543, no third word |
| `scale_queued_k21` | no case | RTL 550, model 550, every start within 0.4 cycles |
| `knot_gradient_beyond_k21` | not run | RTL 569, model 569, no row `INVALID` |
| `knot_gradient_steep_k21` in the review and test plan | fails on rows 148 and 149 | passes, rows 103, 126 and 149 `INVALID` as predicted |
| 2-line `KY` bound | 24-point model scan at an x step of 1, 544 cycles | derived, 560 at 21 knots and 555 at 17 by the count |
| Model unit tests | 166 | 192 |

The 19 committed cases with an x step other than 1 (a `KX` field, or `fetch_window` with its
`A11` and `PITCH`) and `knot_gradient_k21` pass in `make tb-run`, and `make tb-trace` passes all 91
cases at commit 0477375 with the largest start difference 10.2 cycles (`fetch_window`). In those
cases the rows start when their lines are ready, so the row trace cannot see a row's length, and
`WORST_ROW` is the check. `scale_queued_k21` puts the rows 0.9 lines apart, so that from row 8 on
each row starts when the one before it ends, and there the trace checks the length of every row.

A copy of the model with the word block forced to 0 picks its own draw for each scale case. Its
`scale_largest_k21` expects `WORST_ROW` 543, and the RTL reads 548. Its `scale_queued_k21` falls
behind the RTL by 2 to 4 cycles a queued row, and the trace fails it:

```
RESULT row trace scale_queued_k21: PASS, 24 rows, 0 outcomes differ, worst start difference 0.4 core cycles, testbench PASS
RESULT row trace scale_queued_k21: FAIL, 24 rows, 0 outcomes differ, worst start difference 72.4 core cycles, testbench FAIL   (copy)
  sid 0x431 row 8: model 20789.2 valid, RTL 20817.6 valid, difference 28.4
  sid 0x431 row 23: model 28899.2 valid, RTL 28971.6 valid, difference 72.4
```

The same copy fails 10 of the new model tests.

## Not checked

The nine third words a half row assume a `KX` slope that keeps one sign along a beamlet's stretch.
A `KX` that alternates at the scale limit gives at most 4 in the model, but no bound is derived for
it. The crossing count enumerates steps of -d, 0 and +d and rotations in 0.05 mrad steps, and a
random search over continuous steps found no more (22 and 27), which is not a proof. Where a
falling `KY` interval nearly cancels the rotation, the rounding of `Y` can cross one boundary back
and forth, which the count ignores. No 17-knot case runs the scale limit, and `make ci`, the
planted bugs, coverage and `make tb-long` were not run on these commits.
