# Row schedule at 21 knots, and a clock loss the model started too early

`make tb-trace` compares every row's start in the RTL with the schedule model, within 16 core
cycles. It used to build only a 17-knot trace image. The review of the 21-knot image (R33)
showed that the model took the row setup's plan latency from the 17-knot trace, although at 21
knots the setup streams 42 knot words instead of 34. A 21-knot trace image built by hand showed
the plans 8 cycles later than modelled after each `INVALID` or skipped row, 92.3 cycles over a
chain in `stripe_taken_late` at 21 knots. A second stripe six lines into the first then had row 8
planned past its start limit in the RTL and valid in the model, and the case failed with 643
mismatching words on each link.

The model now adds two cycles per knot column beyond 17 to both plan latencies, and
`make tb-trace` builds a trace image of each knot count. A row closed at its production limit
frees the engine 10 cycles after the limit, not the 20 that the model used, which the steep
knot grid case showed on rows 148 and 149.

The last case outside the margin was `capture_relock`, at 33.4 cycles on row 8 of its second
stripe on the RTL of both releases. Group B's clock stops right after the last byte of that
row's `LAST`, so B never ends it. The specification leaves a group out only once it is down, and
the toggle monitor declares the clock lost after 64 quiet core cycles. The RTL started the row
77.4 cycles after B's last byte, and the model had started it as soon as the engine was free.
The model now delays such a row until the loss is seen (77 cycles, read from this case and
agreeing within 0.9 cycles at 21 knots).

| Case | Before | After |
|---|---|---|
| `stripe_taken_late_k21` | 92.3 cycles (hand-built trace image) | 4.3 |
| `stripe_taken_late_six_k21` | row 8 `INVALID` in the RTL, valid in the model | 4.3 |
| `clipped_rows_skipped_k21` | 169.6 | 2.9 |
| `capture_relock` | 33.4 | 1.0 |
| `capture_relock_k21` | 34.0 | 1.3 |
| all 83 committed cases | | 83 passed, largest difference 10.2 (`fetch_window`) |

No committed case's files change with the model fixes except `knot_gradient_steep_k21`, which
was written with them. With the old latencies in a scratch copy of the model, the trace fails
on the 21-knot stripe cases by 100 to 369 cycles.

The full trace run above was made on the commit before the 21-knot trace rule of `tb/tb.mk` was
corrected: that rule had lost its define when the `KNOTS` setting came in, and built the 21-knot
trace image with 17 knots, which every 21-knot case then failed as a wrong image. The run was
made with the define given on the command line. The 77-cycle clock loss latency comes from one
case, and the phase of the divider toggle can move it by about 2 cycles.

With the define restored, `make tb-trace` at commit d21036e passes all 88 committed cases,
the five cases added since included.
