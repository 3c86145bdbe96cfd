# Send limit and the model's row schedule

`stripe_boundary` was allowed to send rows late. Its second stripe ends with
nine rows clipped to the stripe's last line and two rows without source
lines, and the testbench let rows 11 to 17 end more than 64 us after their
`LAST`. A trace of the scheduler showed that the two rows ending late (69.5
and 64.1 us) were the rows without source lines, which wait for link credits
behind the INVALID ones. Nothing in the image bounded a row that the links
cannot carry in time, though, and with a few more clipped rows, or rows
denser than lines, valid settings would have sent rows late.

We added a send limit to the row scheduler. A row that has not started 3,600
core cycles after arming is skipped, counted in `ROWS_SKIPPED`, and sent on
no link, as a link reset does with its rows. A row that starts by then ends
within 61.8 us of arming (specification, Start rule and deadline). Rows
without source lines have no deadline and are never skipped.

The model's list of rows that may leave INVALID was an estimate. It ignored
the group skew, took 40 cycles of turnaround where the RTL takes 44, and did
not know the production limit, and it counted fetch cycles from the true
coordinates of quads far outside their row, where the gather sees them
saturated. `model/asmodel/schedule.py` now schedules every row in core cycles
from each group's line times, and the generator expects each INVALID or
skipped row as such. The latencies it needs were read from a testbench build
that traces the scheduler (`make tb-trace`).

```
make gather-unit
make model-test
make tb-trace TB_JOBS=3
make sim-ci TB_JOBS=3 TB_BUILD_JOBS=3
```

## Results

At commit ed582fd, all 26 CI cases match bit for bit, with no row arriving
other than predicted, and the 15 self-tests fail as they should, among them a
copy of `stripe_boundary` run with a deadline of 50 us.

```
RESULT tb case=stripe_boundary PASS rows_checked=68 mismatched_words=0 ... invalid_instead=0 ...
link A latency: worst 58.62 us from the last pixel of LAST to the end of the packet, 0 rows over 64 us, 2 rows without source lines
RESULT tb case=fetch_window PASS rows_checked=32 mismatched_words=0 ... invalid_instead=0 ...
link A latency: worst 62.02 us from the last pixel of LAST to the end of the packet, 0 rows over 64 us, 0 rows without source lines
RESULT tb selftest=selftest_deadline_tightened PASS (bad input gave: ... reason=rows-left-more-than-50-us-after-LAST)
SUMMARY top-level simulation: 41 passed, 0 failed
```

`fetch_window` has the slowest row sent, an INVALID row that started 3,599
cycles after arming, one cycle before its send limit. Its 62.0 us match the
bound derived in the specification (62.1 us).

| Case | Rows open before | Rows open now | Rows expected INVALID now |
|---|---|---|---|
| `stripe_boundary` | 11 to 15 INVALID or valid, 11 to 17 late | none | 12 to 15 |
| `fetch_window` | 3 to 7 INVALID or valid, 4 to 7 late | 7 may be missing | 3 to 7 |
| `slow_trigger` | 0 to 7 INVALID or valid | none | none |

`make tb-trace` at the same commit runs the 24 cases with K = 17. Every
row's outcome agrees, and the worst start difference is 3.2 core cycles
(`fetch_window` and `slow_trigger`), against the 16 cycles within which the
generator leaves a row open. Its first run failed on `reset_core`, by 511 cycles, because the
model still scheduled the rows that the core reset loses. The model now
leaves rows lost to a reset, and rows that both groups leave by going down,
to the case.

The row engine unit case `send_limit` puts 16 rows on one `LAST`. Five start
valid, four leave INVALID, and seven are skipped and counted. With the send
limit taken out of a copy of the scheduler, its testbench reports rows
started past the send limit, and the check reports the missing skips. In the
model, a send limit of 4,000 cycles makes the 64 us tests fail.

## Not checked

The two K = 21 cases are not traced. No committed top-level case reaches
the send limit or runs at the full skew allowance.
