# Header cut fixes

The cable pulls inside a line header left three faults (design review R38 to
R40): a schedule model that started the row of the unended line too early when
the pulled group was behind, a receiver that took the bytes coming back with
the clock as the rest of the cut line, and a gap error after the return that
dropped the last pixels of the line before. This record covers the fixes, the
five new cases and what they showed. RTL at 8947f03, model at 1d57aeb, cases
at 1712823, and every run used at most 3 cores.

## Cause and fix

The receiver kept its state until the edge clock restart stopped its clock,
about 0.3 us after the clock came back. Its input stages still held the last
bytes before the stop, the returning bytes completed them, and the parser went
on as if the line had never been cut. We now hold the receiver in reset from
the moment the toggle monitor takes the group down until the core sees the
restart's `det` reset. The hold is a core flop (`receiver_hold`) feeding a reset
synchronizer of its own (`u_hold_at_det`), which asserts without a `det` edge,
so the first edge of the returning clock finds the receiver in reset. It
releases three edges after the restart starts the clock again, about 300 ns
before the restart's own `det` reset ends, so the relock takes no longer. The
event FIFO's write side and the answer synchronizer stay on the core reset
alone, because resetting one side of the FIFO while the other reads would
make the core read a stale pointer.

With the hold, nothing after the stop is taken, and what the stop leaves in
the receiver is dropped: three bytes in the input stages, four in the pixel
delay and one pixel in the gain stage. A pixel therefore counts exactly when
eight more bytes followed it before the cut, which the specification now
states. That also settles R40. No gap error follows a cut any more, and the
last `8 - C - G` pixels of the line before are lost to the stop itself. The
proposed change for R40 (the loss taken off the sample outputs) was built on
both receivers and is not taken: on the held one it changes nothing, and on
the old one it counted 1 of the 2 dropped pixels, because pixel 255 is never
emitted once the loss has sent the receiver back to its search.

The same input stages decide when a cut ends the line before. The receiver has
taken bytes 0 to `C - 4` of a line cut after `C` bytes, and the header check's
end event needs three more `det` cycles to reach the event FIFO, so only a cut
from byte 36 on ends the line before, not one from byte 32. The schedule model
now counts a clock stop before byte 36 from the line before (`first_unended`),
where the row described in R38 proposed 32, and the generator refuses a header
cut from byte 36 on.

## Before and after

| Item | Before (e70f610) | After |
|---|---|---|
| `relock_b_header_cut_lagging_k21`, `make tb-trace` | 58.3 cycles late on row 9, fails | within 1.7 cycles, passes |
| returning pixels at 255, cut 4 / 20 / 12 (B, 21 knots) bytes in | 7 / 11 / 9 more a beamlet than the model of the new rule | exact |
| last 8 pixels of the line before at 255, cut 2 bytes in | 4 more a beamlet (6 counted, 2 dropped) | exact (2 counted) |
| cut line pixels counted, cut `C` bytes in | 0 to `C - 1` plus up to 9 returning bytes | 0 to `C - 9` |
| cut ending the line before | model: from byte 32 | from byte 36, as in the RTL |
| flip-flops, LUT4 of the 21-knot image | 50,347, 32,850 | 50,355, 32,883 |
| line window out of context, core / `det_a` / `det_b` at 120 MHz | 154.66 / 234.41 / 224.82 MHz | 153.00 / 236.69 / 257.40 MHz |
| clock crossing groups, rows of the netlist list | 314, 95 | 316, 96 (D13) |

The before figures of the cases come from the same case files run on the RTL
of e70f610 (`build/tb/base`), whose expected counts follow the new rule. Only
`relock_a_header_cut` passes there, because its counts did not change.

```
relock_a_header_cut_20_returning, RTL of e70f610:
saturated pixels: 33 83 90 143 36 62 32 29 281 307 ... (case: 22 72 79 132 25 51 21 18 281 307 ...) (wrong)
relock_a_header_cut_20_returning, held receiver:
header errors: group A 0, group B 0 (case: 0, 0)
saturated pixels: 22 72 79 132 25 51 21 18 281 307 14 23 300 63 322 321 (case: 22 72 79 132 25 51 21 18 ...)
relock_lines a 5
```

```
RESULT row trace relock_b_header_cut_lagging_k21: FAIL, 30 rows, 0 outcomes differ, worst start difference 58.3 core cycles, testbench PASS
  sid 0x302 row 9: model 8920.2 valid, RTL 8978.5 valid, difference 58.3      (previous schedule model)
RESULT row trace relock_b_header_cut_lagging_k21: PASS, 30 rows, 0 outcomes differ, worst start difference 1.7 core cycles, testbench PASS
  sid 0x302 row 9: model 8980.2 valid, RTL 8978.5 valid, difference -1.7
```

The clock crossing check failed on the new netlist until D13 was added:

```
NOT IN DOCUMENT: core -> det_a async reset: u_core.u_window.g_group[0].u_hold_at_det.chain
NOT IN DOCUMENT: core -> det_b async reset: u_core.u_window.g_group[1].u_hold_at_det.chain
316 crossing groups, 95 document rows, 2 not in the document, 0 rows matching nothing
316 crossing groups, 96 document rows, 0 not in the document, 0 rows matching nothing
```

## How the figures were found

The threshold of 36 comes from scratch copies of a group B cut at 17 knots,
each made once as a line that ends the line before (the model of
`relock_b_line_rate`) and once as one that does not (the header cut model).
From 32 to 35 bytes the first fails (651 words differ, `LEFT_OUT` of group B)
and the second matches every row, and at 36 and 37 the first passes.

The eight held bytes were measured on the saturation counts and on a scratch
print of the receiver's pipeline at the first edge of the returning clock,
which held pixel `C - 8` in the product stage and nothing in the last stage.
The bit offset of the lock was 1 for one group and 3 for the other, and
starting the front ends two bits later swapped them, with the same counts.
Sixteen more copies at other clock offsets (`det_a` 0 to 100 ppm, `det_b` 0 to
100 ppm, `osc` -50 to 50 ppm) all passed with the rule. A mask of the sample
output by the reset was tried as well and left out: it changed no count here,
and in the other parity of the pipeline, with the last pixel in the last stage
at the stop, it would drop that pixel, which the return now counts.

## Runs

| Run | Result |
|---|---|
| `make lint` | passes, both knot grids |
| `make receive-unit` (receiver, line buffer and line window testbenches, 9 planted bugs) | passes, every planted bug caught, 16.5 min |
| `make tb-run`, every relock, header, `reset_det`, `both_groups_down`, `stuck_pair`, `capture_relock` and `histogram` case at 17 and 21 knots, with `row_counts_link_reset` (31 cases) | 31 passed, 3 min 8 s on 2 jobs |
| `make tb-trace` on the 8 header cut cases | 8 passed, worst 1.7 cycles (`relock_b_header_cut_lagging_k21`), 0.8 and 0.5 for the other group B cases, 0.0 for group A |
| `make tb-trace`, every committed case | 102 passed, 0 failed, worst 10.2 cycles (`fetch_window`, unchanged by this work) |
| `make sim-ci` (images without coverage) | 153 passed, 0 failed: 102 cases and 51 self-tests, 12 min on 3 jobs |
| `make model-test` | 192 passed |
| `make synth` (21 knots) and `scripts/cdc_list.py` on its netlist | 32,883 LUT4, 50,355 flip-flops, 97 DP16KD; 316 crossing groups, none unlisted |
| `make timing-line_window` | core 153.00 MHz, `det` 236.69 and 257.40 MHz, against 120 MHz |
| all committed cases regenerated | only the three header cut cases change (descriptions, and `saturated` 8 lower a beamlet of group B in `relock_b_header_cut` and `_k21`) |

## Not checked

The figures of eight and 36 bytes hold for the IDDRX2F simulation model, which
leaves out part of the primitive's delay, so on the board both are larger by
an amount not measured here. Only two bit offsets of the lock occurred in
simulation. No cut was made after a relock, where the edge clock restart sets
the phase afresh, and the threshold of 36 was measured for group B at 17 knots
only. No case runs a histogram across a header cut, so the histogram's share of
the rule rests on it taking the same samples as the saturation counts. The
line window's unit testbench does not check the hold, which only the top-level
cases cover. `make ci` was not run as a whole, so line coverage, packing and the
planted bugs did not run with the new cases, and without place and route D13
has no routed figure (it has no bound in the routed delays). A `det` reset or a core
reset in the middle of a cut was not run.
