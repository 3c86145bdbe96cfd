# Line coverage of the top-level testbench alone

The release asks that the testbench cover 90 % of the RTL's lines. The
merged figure of `make coverage` passed that long ago, but it counts the
unit testbenches too, and the top-level testbench alone stood at 79.6 %
(`runs/2026-12-20-ci-time-and-coverage.md`). `make coverage` now prints the
top-level figure per unit of `rtl/` against its 90 % target, beside the
merged per-file table that decides its exit status. Both come from the same
run, and a failing top-level case still counts its lines, because the
top-level simulation check reports the failure.

## Cases added

Three CI cases reach RTL that the Ethernet cases under way elsewhere will
not. They come from `model/generate_cases.py` through `model/register_cases.py`,
which holds their register accesses. To check replies, `regs.txt` gained
reads with an expected value (`R`), writes and reads that must be refused
with a given code (`WE`, `RE`) and a block after the statistics read-back
(`@ end`), and `case.json` a `capture_trigger` event that drives
`trigger_in`, which no case drove before (`tests/cases/FORMAT.md`).

| Case | What it checks | Result |
|---|---|---|
| `register_paths` | reset values, read-back of the gains, offsets and the armed shadow set, refused writes and unknown addresses of the status, statistics, capture and host port slaves with their codes, DELAYF taps moved and returned, host port addresses written and restored, `STAT_CLEAR` zeroing every row counter after the read-back | pass, 145 checked replies |
| `core_error_codes` | `ARM` and shadow writes while armed, writes to `ID`, `VERSION`, `STATUS` and `STRIPE_STAT`, three unknown core addresses | **fail**, 11 of 18 replies wrong |
| `capture_refresh` | a capture of beamlets 3 and 12 started by register once the SDRAM is initialized, 12 records a slot written across refreshes, then a capture armed, started by one trigger pulse and stopped | pass, 16 checked replies |

`core_error_codes` fails on the core register block. For a refused write or
an unknown address it replies with `error` 1 but `rdata` 0, where the
interface document gives 1 (refused) and 2 (no register). The statistics,
capture, host port, status and reset registers give the codes.

```
regs.txt:722: write 0220 gave error=1 rdata=00000000, expected error=1 rdata=00000001 (mask FFFFFFFF) (wrong)
regs.txt:733: read 0003 gave error=1 rdata=00000000, expected error=1 rdata=00000002 (mask FFFFFFFF) (wrong)
RESULT tb case=core_error_codes FAIL rows_checked=40 mismatched_words=0 ... failures=11 reason=regs.txt:722:-wrong-reply
```

Two self-tests of the top-level runner, a wrong expected read value and an
expected refusal that does not come, each fail `register_paths` as they
must.

A case that fails on the unchanged design makes `make sim-ci` fail on every
planted bug, so CI would count any bug in the RTL as caught. The planted-bug
runner therefore runs only the cases that pass on the unchanged design, and
`tests/mutants/failing_cases.tsv` lists the others. We checked it in a
clone with an extra row that flips a constant in `host_port_stub.sv`, which
nothing instantiates. With `core_error_codes` listed the row was not caught,
and with the list empty it was:

```
RESULT MX bit-flip rtl/regbus/host_port_stub.sv:25 NOT caught
RESULT MX bit-flip rtl/regbus/host_port_stub.sv:25 caught by 'make sim-ci TB_CASES=... tests/cases/core_error_codes/ ...'
```

Planted bug M3 was still caught with the case left out.

## Results

`make -j3 coverage TB_BUILD_JOBS=2 TB_JOBS=2` at commit b3f1fe7 took 9
minutes 45 s on three cores of the shared machine:

```
SUMMARY top-level simulation: 28 passed, 1 failed
RESULT top-level testbench alone: 3192 of 3657 lines, 87.3% (target 90%): not met
RESULT line coverage of rtl/, top level and unit testbenches merged: 3607 of 3657 lines, 98.6% (minimum 90%): PASS
```

After the reset request fix in `clock_reset.sv` (commit 6e4f502), which
added five lines with a coverage point, the same command gave 3,197 of 3,662
lines (87.3 %) for the top-level testbench alone and 3,612 of 3,662 (98.6 %)
merged, with the same 28 cases passing and `core_error_codes` failing.

The first column is the same measurement on the base commit 0b5dc8b, whose
RTL has 3,657 lines with a coverage point where the earlier record counted
3,604.

| Unit | Lines | Covered before | Covered after | Uncovered after |
|---|---|---|---|---|
| host | 639 | 307 | 322 | 317 |
| capture | 594 | 363 | 553 | 41 |
| stats | 207 | 168 | 171 | 36 |
| map | 747 | 709 | 717 | 30 |
| link | 250 | 232 | 232 | 18 |
| regbus | 113 | 96 | 100 | 13 |
| det | 222 | 216 | 216 | 6 |
| clock | 86 | 84 | 84 | 2 |
| window | 60 | 59 | 59 | 1 |
| sched | 202 | 199 | 201 | 1 |
| io | 35 | 23 | 35 | 0 |
| core | 30 | 29 | 30 | 0 |
| gather | 323 | 322 | 323 | 0 |
| buffer, common, interp, top | 149 | 149 | 149 | 0 |
| total | 3,657 | 2,956 (80.8 %) | 3,192 (87.3 %) | 465 |

## What the remaining lines need

| Unit | Uncovered lines | Case that reaches them |
|---|---|---|
| host | `host_engine` 149, `host_receive` 90, `host_transmit` 48, `rgmii_rx` 19, `host_frame_fifo` 7, `host_port` 3 | host commands over Ethernet through the RGMII host model: register commands and replies, repeated and older sequence numbers, bad FCS and a full receive FIFO, a `sys` reset by command |
| host | `host_registers` 1 | none, the bridge sends only 0x09xx addresses to that slave |
| capture | `capture_readout` 33, `sdram_read_capture` 1 | capture readout over Ethernet |
| capture | `capture_tap` 3, `capture_writer` 3 | a relock or a lost header during a capture (`capture_relock`) |
| capture | `sdram_controller` 1 | none, the default arm of the state machine |
| stats | `statistics` 21, `histogram_group` 15 | a histogram accumulation with its bin reads (`histogram`) |
| map | `core_registers` 21 | none, the `return` lines of `stripe_field_of`, which Verilator lists but never marks although every stripe write runs the function |
| map | `core_registers` 2, `stripe_setup` 1 | none, default arms |
| map | `row_setup` 6 | a column origin that steps by one column from row to row (`rotation_full`, a release case) |
| link | `link_tx` 18 | a row FIFO word without its marker at the link side, so far reached by the link unit testbench only |
| regbus | `regbus_bridge` 13 | the three bridge time-outs, which need a slave whose clock has stopped, and the testbench cannot stop the core clock alone |
| det | `det_receiver` 6 | a non-zero frame byte in a gap, a relock aborted by a loss, a single lost line |
| clock | `clock_reset` 2 | an edge clock restart that completes its handshake, see below |
| window | `line_window` 1 | a relock request racing a loss that the core has not seen |
| sched | `row_scheduler` 1 | none, a default arm |

The Ethernet cases for commands, readout and histograms can add up to 386
lines, enough for the target. Without them the top-level testbench stays
100 lines short of 90 % (3,292 lines).

The two lines of `clock_reset.sv` end the edge clock restart handshake by
raising `det_restart_done`, and no run reaches them, the unit testbenches
included. The CI cases start three restarts (line counts 3 at the start and
15 in the pending state), and each time the core's request fell within
about five oscillator cycles, before the sequencer had run again. The edge
clocks restarted all the same and the relock cases pass, but the
specification says that the core holds its request until it sees done. This
was left as found.

## Not checked

Line coverage only says that a line ran. `capture_refresh` checks the
record counts and the SDRAM model's timing checks, not the captured data,
which needs the readout. The time-outs and the unreachable default arms
have no case at any level.
