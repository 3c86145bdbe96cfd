# Top-level reset, relock and row time cases

We added fourteen top-level cases, written from the reset table, the relock
steps, the receiver rules and the link rules of the specification: a reset of
each clock domain alone in mid-traffic (`reset_det_a`, `reset_det_b`,
`reset_core`, `reset_sys`, `reset_osc`, `reset_sdram_rd`, `reset_eth_rx`, and
both links in `link_reset_midrow`), `both_groups_down`,
`relock_restart_count`, `header_errors`, `skew_beyond`, `slow_trigger` and
`worst_row`. The model gives every expected packet, and each reset case also
states the statistics it must end with. The testbench learned to time a
register write within a line period, to take a register access in the first
cycle after a reset ends, to watch every port for transfers taken while in
reset, to check the 64 us latency of every row (documented in the test plan
but not checked until now), and to accept a row as one of several packets
where the specification leaves its outcome to timing.

```
python3 model/generate_cases.py
make TB_BUILD_JOBS=6 TB_JOBS=6 sim-ci     # with BUILD set to a private build directory
```

## Results

All 26 CI cases matched the model bit for bit on both links, and the 15
self-tests of the checker (bad copies of cases that must fail for the
planted reason) failed as they should. Two cases fail, each on an RTL
fault described below:

```
counter WORST_ROW: 0 (case: 480 to 560) (wrong)
RESULT tb case=worst_row FAIL rows_checked=48 mismatched_words=0 ... reason=counter-WORST_ROW-differs-from-the-case
line errors: 1 1 1 1 1 1 1 1 0 0 0 0 0 0 0 0 (case: 2 2 2 2 2 2 2 2 0 0 0 0 0 0 0 0)
RESULT tb case=header_errors FAIL rows_checked=48 mismatched_words=0 ... reason=line-error-counts-differ-from-the-case
SUMMARY top-level simulation: 39 passed, 2 failed
```

| Case | Rows checked | Mismatching words | What the counters showed |
|---|---|---|---|
| reset_det_a | 48 | 0 | A down 1, relocks 2, 6 rows left out, row 13 as its other packet (A included, flagged) |
| reset_det_b | 48 | 0 | B down 1, relocks 2, 7 rows left out |
| link_reset_midrow | 46 | 0 | 3 rows missing on each link in one gap, `ROWS_NOT_SENT` 3 each |
| reset_core | 30 | 0 | `RESET` status during the reset, ID in the first cycle after, 10 rows sent after the reset |
| reset_sys | 40 | 0 | reset register reads 0 in the first cycle after (held `sdram_rd` released) |
| reset_osc | 40 | 0 | held request kept, new `eth_rx` request acted after the osc reset, reads 0xC0 |
| reset_sdram_rd | 40 | 0 | served normally during and after |
| reset_eth_rx | 40 | 0 | served normally during and after |
| both_groups_down | 90 | 0 | 5 rows skipped, A 33 and B 1 rows left out, row 44 as its other packet |
| relock_restart_count | 48 | 0 | B down 1, relocks 1 (refused afterwards), 18 rows left out, worst latency 18.9 us |
| header_errors | 48 | 0 | A down 1, relocks 2, 3 rows left out, row 11 as its other packet, line errors 1 instead of 2, fails |
| skew_beyond | 40 | 0 | B relocked once and left out of all 20 rows |
| slow_trigger | 16 | 0 | both groups left out of all 8 rows, worst latency 39.6 us |
| worst_row | 48 | 0 | `WORST_ROW` 0, fails |

No port took a transfer while in reset in any case. The whole run took 58
seconds without the two testbench builds (about a minute more with them),
on a machine loaded by other jobs. `slow_trigger` is the longest at about
13 seconds, because of its 40 us line periods.

## Planted faults

Each case was seen to fail on a fault planted in a copy of `rtl/` in the
build tree, by a scratch script that is not part of the repository:

| Fault | File | Case | Caught by |
|---|---|---|---|
| knot table not cleared by a core reset | core_registers.sv | reset_core | 12,853 words in 20 rows |
| no `RESET` status while the core is in reset | regbus_bridge.sv | reset_core | access during the reset got `TIMEOUT` |
| held resets survive a `sys` reset | regbus_bridge.sv | reset_sys | first access read 0x40 |
| osc reset does not hold new requests | clock_reset.sv | reset_osc | reset probe in `osc` |
| link A register reset ignored | clock_reset.sv | link_reset_midrow | no row lost, `ROWS_NOT_SENT` |
| det A (det B) register reset ignored | clock_reset.sv | reset_det_a (reset_det_b) | 5,220 (5,212) words in 16 rows |
| skew check removed | line_window.sv | relock_restart_count | `RELOCKS` B 2 |
| group A counted as a reference while down | line_window.sv | both_groups_down | 38 rows skipped, 66 missing |
| sdram_rd (eth_rx) register reset ignored | clock_reset.sv | reset_sdram_rd (reset_eth_rx) | reset never seen |
| no group left out for lagging | row_scheduler.sv | skew_beyond | 12,977 words in 40 rows |
| waiting groups kept at the start limit | row_scheduler.sv | slow_trigger | 48 words in 16 rows (header flags) |

`header_errors` fails on the RTL as it is (next section) and passes with the
change proposed there.

Two first attempts escaped and were replaced. Dropping the skew check from
the window state alone left the refusal in the answer to the receiver, so B
still never wrote a line. Forcing group B to count as a reference changed
nothing, because in `both_groups_down` B relocks first and is compared with A.
With a fault planted where a reset never happens, the first version of the
testbench waited for it for ever and ended in a time-out, so it now gives up
200 us after the write.

## Worst row

The specification counts a row from its first fetch to the first fetch of
the next when that row is already waiting, and the full-length run reads
the worst in `WORST_ROW`. The row scheduler only records a row when the next
one was already waiting at its end, so at the 6.4 us line period, where rows
never queue, the register reads 0. We read the rule as ending the count, for
a row with nothing waiting, where a waiting row would have made its first
fetch. A change to `rtl/sched/row_scheduler.sv` that records every row that
used the engine at that point was tried in a copy:

| Case | WORST_ROW now | With the change |
|---|---|---|
| worst_row | 0 | 536 |
| rotation | 0 | 536 |
| identity | 0 | 524 |
| displacement | 528 | 529 |
| stuck_pair | 526 | 526 |
| header_error | 525 | 525 |
| stripe_boundary | 528 | 528 |
| fetch_window (outside the limits) | 784 | 784 |

Where rows queue it gives the old figures, and the displacement case's 529
comes from a row with nothing waiting behind it. The long cases, which now
carry the same bound, were run on the changed copy too:

```
RESULT tb case=line_rate PASS rows_checked=4200 mismatched_words=0 ... worst_row_cycles=537 sim_us=13760.4 wall_s=188.8
RESULT tb case=line_rate_k21 PASS rows_checked=4200 mismatched_words=0 ... worst_row_cycles=537 sim_us=13783.8 wall_s=155.0
RESULT tb case=rotation_full PASS rows_checked=5600 mismatched_words=0 ... worst_row_cycles=537 sim_us=18523.6 wall_s=217.0
```

On the unchanged RTL `line_rate` matched all 4,200 rows but failed its
bound (`WORST_ROW` 0). `line_rate_k21` and `rotation_full` were not run on
the unchanged RTL.

## Lines failed by a bad header

The datapath's receiver rules mark a line and the one before it failed
when a header's CRC is bad, and every failed line counts once. With two bad
headers in a row the second is a sync loss. The receiver then sends its down
event instead of the end event of the line between the two headers, so that
line, failed by the first bad header, never reaches the counters: each of
beamlets 0 to 7 counts 1 where the rule gives 2. The rows themselves match.
A change to `rtl/det/det_receiver.sv` that sends that end event with every
beamlet failed and the down event one cycle later was tried in a copy, and
`header_errors`, `header_error`, `stuck_pair`, `identity`, `reset_det_a` and
`both_groups_down` all passed on it. The receiver's unit testbench was not
run on the change.

## Late rows at a stripe end

The new latency check found two rows of `stripe_boundary` late: rows 16 and
17 of stripe 0x0102 end 64.06 us and 69.51 us after the last pixel of their
`LAST`. Eleven rows of that stripe share its last line as `LAST`, and the
links cannot carry eleven packets within 64 us, as review row R14 says. The
specification limits the host to four such rows, so the case now lists the
rows after the fourth as allowed to end late. The specification's sentence
that later clipped rows leave invalid on time holds only for up to about ten.

## Not checked

The `sdram_rd` and `eth_rx` probes saw no traffic, because no capture readout
and no received frame runs in these cases. For `det`, link, `sdram_rd`,
`eth_rx` and `osc` resets no register sits behind the reset, so the access
after the reset is presented at the first `sys` edge after the reset was seen
to end, not in the domain's own first cycle. The reset probes exist only in
the RTL build of the testbench. A relock during a capture, a `sys` reset by
host command with its reply, the histogram and the capture cases still need
the RGMII host model.

## Fixes that followed

Both RTL faults were fixed as proposed. The row scheduler now records the
time of every row that used the engine when the row closes (its cycle count
plus the two idle cycles and the PREPARE cycles), so WORST_ROW no longer
depends on a waiting next row. The receiver now sends the end event of a
line failed by the first of two bad headers, with every beamlet failed,
before the down event.

Three crossings that the clock crossing list found unsafe were fixed in the
same change: a line takes new gain and offset values only once two
synchronizer samples agree, the line window's state logic takes the
detector reset through two more flops (the event FIFO still takes it at
once and is not read while the state logic is held), and the register
bridge sees the core-down level rise through two flops while it still
falls at once. The first version of the bridge fix delayed the fall as
well, and `reset_core` caught it: the first access after the core reset
got the `RESET` reply.

| Run | Cases passed | Failed |
|---|---|---|
| Before the fixes | 39 of 41 (26 cases, 15 self-tests) | `worst_row`, `header_errors` |
| Row time and line error fixes | 41 | none |
| Crossing fixes, bridge delaying both edges | 40 | `reset_core` (first access after the reset) |
| Crossing fixes as committed | 41 | none |

The receiver unit testbenches and their planted bugs passed on the fixed
receiver and line window (`make receive-unit`).

The row engine unit testbench compared the reported time with the distance
between row starts at the moment of the report, which the new scheduler
makes when the row closes. Its check now waits for the next row's start:
the distance must equal the reported time when the next row was already
waiting at the close, and may not be shorter otherwise. With the PREPARE
allowance raised by one cycle in a copy, it fails on every queued row
(`row time 553 reported, 552 cycles between row starts with the next row
waiting`). `make gather-unit` and `make unit-host` pass on the committed RTL.
