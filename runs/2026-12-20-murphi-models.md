# Murphi models of the line window, the gather pipeline and the host replay

The three protocol models were written and run with rumur v2025.02.02 (apt
package `rumur`), each verifier compiled with `cc -O2 -mcx16` and run with all
15 hardware threads of the build machine. Deadlock detection was on in its
default mode (stuttering) in every run.

```
make -f flow/model.mk model           # the three models, 300 s limit each
make -f flow/model.mk model-mutants   # one broken copy per design rule
```

## Final runs

| Model | Size | States | Rules fired | Time | Result |
|---|---|---|---|---|---|
| line_window | group A in full, abstract group B, 4 slots, guard 1, FIFO of 2 events, skew allowance 2, count restart of 8 lines, rows of 2 lines, front ends at most 5 lines ahead of the row | 4,004,960 | 28,913,852 | 56 s | pass |
| gather_pipeline | 4 slots, guard 1, 2 words a line, lines of 24 det cycles, end event 3 cycles into the next line, 3 write stages, events visible after 2 to 3 core edges, at most 2 edges of one clock between edges of the other | 33,762 | 688,828 | 1 s | pass |
| host_replay | 3 commands (capture start, `sys` reset, `det` reset), 2 packets in flight each way | 690 | 3,569 | 0 s | pass |

`make model` was also seen to fail: with `MODEL_LIMIT=5` the line window
model reported `FAIL, over 5 s` and make stopped with an error, and with
rumur removed from `PATH` the `model-tool` check stopped it with
`model: rumur not found`.

## Broken copies

`make model-mutants` builds each copy under `build/murphi/mutants/`, with one
constant of the model changed, and fails unless the copy ends in a
counterexample. All 14 were caught.

| Copy | Change | Counterexample |
|---|---|---|
| line_window guard | `GUARD=0` | `invariant "readable slot holds its line" failed`. The writer starts line 6 and its first words land in the slot of line 2 while its start event is still queued, so the core's newest start is 5 and `5 - 2 <= 3` still calls line 2 readable. |
| line_window late_events | `EVENTS_WITHIN_LINE=false` | `first line is not the one after the relocked index`. The front end moves on while the relock answer is on its way. A second copy that only lets the writer start a line with a start event still queued (and a 3-deep FIFO) gives `invariant "readable slot holds its line" failed`: line 6 lands in the slot of line 2 while the core's newest is 4. |
| line_window handshake_reset | `HANDSHAKE_IN_CROSSING=false` | `request without an index`. The receiver raises a request, the core's synchronizer takes it, the detector is reset, and the core answers a request that no longer exists. |
| line_window ack_low | `WAIT_ACK_LOW=false` | `request without an index`. After a refusal the receiver asks again at once, takes the old refusal as the new answer and drops the request, and the core then acts on it. |
| line_window core_reset | `CORE_RESET_RELOCKS=false` | `event from a group that has not relocked`. After a core reset the receiver goes on writing, and its start event reaches a core that holds the group down. |
| line_window accepted_reference | `RELOCKED_COUNTS_AS_UP=false` | `invariant "both groups up only within the skew allowance" failed`. With both groups down, A relocks with a restarted count and is accepted, B relocks before A's first start event and is accepted against nothing, and both are up 8 lines apart. |
| gather_pipeline guard | `GUARD=0` | `fetched word already overwritten`. A fetch of line 4 passes the tag check while the start event of line 8 is still in the synchronizer, and word 0 of line 8 lands in the slot before the EBR output register loads. |
| gather_pipeline short_line | `LINE_CYCLES=8` | `fetched word already overwritten`, the same race with guard 1, because the next line begins before the start event has crossed. |
| gather_pipeline early_end | `HEADER_CYCLE=0`, `WRITE_STAGES=4` | `fetched word not yet written`. The end event of line 8 leaves one cycle after its last word entered the write path, the core takes it, and a fetch of line 8 column 3 reads word 1 before it lands. |
| gather_pipeline column_low | `COLUMN_LOW_CHECK=false` | `bank address wrapped into a valid word` at the first fetch of column -1. |
| gather_pipeline column_high | `COLUMN_HIGH_CHECK=false` | `bank address wrapped into a valid word` at the first fetch of the last column. |
| host_replay replay_reset | `REPLAY_SURVIVES_SYS_RESET=false` | `command run twice`. The host sends the `sys` reset twice, the port runs the first copy, its reply leaves, the reset clears the last number, and the second copy runs the reset again. |
| host_replay drop_older | `DROP_OLDER=false` | `command run twice`. A second copy of the capture start, sent before its reply came back, arrives after the `sys` reset and runs again. |
| host_replay repeat_store | `REPEAT_FROM_STORE=false` | `command run twice`. The capture start arrives twice and the repeat is run instead of answered. |

## Sweeps of the gather pipeline

Guard and line length (end event 3 cycles into the next line, 3 write stages):

| Line length (det cycles) | Guard 0 | Guard 1 | Guard 2 |
|---|---|---|---|
| 4 | fails | FIFO overflow (line too short for the model) | FIFO overflow |
| 6 | fails | fails | holds |
| 8 | fails | fails | holds |
| 10 | fails | holds | holds |
| 12 | fails | holds | holds |
| 24 | fails | holds | holds |

End event against the write path (lines of 24 cycles, guard 1): with the end
event sent at the line start that follows the last word (`HEADER_CYCLE=0`) it
holds with 3 write stages and fails with 4, 5, 6 and 8. With
`HEADER_CYCLE=3` it holds with 6 stages. Fetching every column from -1 to 7
instead of the five chosen ones also holds (154,810 states, 14 s).

The host replay model was also run with 4 commands and 3 packets in flight
each way, and held (7,938 states). With the replay state kept, moving the
`sys` reset before the reply (`RESET_AFTER_REPLY=false`) still holds (586
states).

## How the line window model got here

The first version sent a line's CRC with the next start event and its end
event after the last word, and accepted a lone relocking group only inside
the row window. Its first runs found that the core end of the handshake has
to be reset with the detector, and that a down event is legal before the
first start event after a relock. It also showed that an index sampled with
the request is lines old if the answer is slow, which the specification's
timing (an answer within the line) now rules out, and that a restarted count
is accepted when the other group is down, which the specification accepts
and handles by skipping rows. Two runs also failed for reasons of the
model itself: an index shift by other than whole windows moved lines to
other slots, and a frozen receiver holding a line index stopped the shift,
so that the indices ran out of range. The version in which both groups could
restart their counts, the front ends could run 6 lines ahead of the row and
slots were kept until overwritten explored more than 121 million states in
five minutes without finishing. It was cut by giving only group A a count
restart (group B is compared against it the same way), by letting a front end run at most 5 lines ahead,
and by forgetting slots that no tag, event or writer points at, and then
finished with 5,756,880 states in 91 s.

The specification then fixed the receiver's event form (start event at the
line start, end event with the CRC when the next header is checked) and the
rule that the first group to relock after a double loss is accepted whatever
its index, with the rows below its first line skipped. The model was
rewritten to that form. Its first run found the stale acknowledge after a
sync loss, which the `det` reset does not clear, hence the wait for a low
acknowledge. Two more runs failed on the model's own bookkeeping (a frozen
receiver's pending request again held the index shift, and after a core
reset it was answered without its index). The model now withdraws a frozen
receiver's request when the clock monitor fires, since the core ignores it
until the detector reset.

## What the models leave out

The line window model leaves out group B's slots and reads, the full 32-line
window, displacement and spans over 2 lines, the deadline and start limits
as times (a row may start as soon as one group has ended its last line),
per-beamlet CRC results, the stage position and the row skip counters. The
gather model leaves out relocks, CRC failures, the middle words of a line,
split fetches, seams and the arbiter on beamlets 7 and 8. The host replay
model leaves out pipelined commands, sequence number wrap, format errors, a
host that restarts its numbering while the board runs, and what a `sys`
reset does to a running capture. None of the models needed cutting to stay
under five minutes in its final form.
