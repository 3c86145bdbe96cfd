# Host sessions on the whole image over RGMII

`host_restart` failed once sessions were in the RTL. Its open was numbered
by the host's command counter and the case expected session 1, but the first
open after power-on takes bits 15 to 0 of its own sequence number (design
review R27). The open went out as command 2, so the board made session 2.
The testbench and case of commit 05bc9d1, built on the same RTL, show it:

```
host command 04 to 0000 at period 10, copy 1 of sequence 2 session 0: answered at 322.404 us, status 0 count 0 session 2
failure: host command 04 to 0000 at period 10: session 2, expected 1
```

We changed the testbench host rather than the expectation alone. It now
opens a session as the specification's host does. Each host run draws one
open number from a generator seeded by the case, names session 0 first, and
after a `SESSION` reply sends the same open again naming the session that
the reply carries. After `OK` it numbers from 1. The case generator runs the
same generator, so every expected session is computed from the seed and the
rules of the specification. The host can also drop a reply as lost and send
the command again with its number, act as a second host with its own MAC, IP
address and UDP port, and switch the board off and on by holding `reset_n`
low. `reset_n` is the design's power-on reset and clears the replay state.

```
python3 model/generate_cases.py host_restart session_restart session_repeated_open \
    session_stale_command session_takeover session_power_cycle
make sim-ci TB_JOBS=3 TB_BUILD_JOBS=3
make tb-host-mutants TB_JOBS=3 TB_BUILD_JOBS=3
```

## Results

`make sim-ci` at commit 8892a89 ran 40 cases and 35 bad copies in 3 min 56 s
on three cores, and all pass (`SUMMARY top-level simulation: 75 passed, 0
failed`). The first run, at commit 24a11db, gave the same 75 passes.

```
RESULT tb case=host_restart PASS rows_checked=32 ... worst_row_cycles=524 sim_us=419.8
RESULT tb case=session_power_cycle PASS rows_checked=32 ... worst_row_cycles=not-measured sim_us=612.9
RESULT tb case=session_stale_command PASS rows_checked=32 ... worst_row_cycles=524 sim_us=422.8
```

| Case | Before | After |
|---|---|---|
| `host_restart` | fails, session 2 against an expected 1 | passes, session 8431 from open number 0xE3A920EF |
| `session_restart` | planned | passes, the restarted open answered `SESSION` with 1737, then `OK` with 1738 |
| `session_repeated_open` | planned | passes, the resent open and a third copy both `OK` with 45820, the capture start run once (4 records) |
| `session_stale_command` | planned | passes, three commands of the old session answered `SESSION`, no capture started |
| `session_takeover` | planned | passes, sessions 41678, 41679 (second host) and 41680, each host refused once it was taken over |
| `session_power_cycle` | planned | passes, `SESSION` after the power cycle, session 50805 from the new open's number |

`session_power_cycle` reads `WORST_ROW` after the power cycle, when it is 0,
so the row engine's worst row is not measured in that case.

## Checks seen to fail

The self-test copies each change one expectation of a session case and must
fail at that command. All ten fail as planted, for example:

```
selftest_last_sequence_of_reading_command: host command 01 to 0903 at period 11: read data differ from the case
selftest_power_on_session_from_one:        host command 04 to 0000 at period 45: session 50805, expected 1
selftest_power_cycle_left_out:             host command 01 to 0000 at period 44: status 0, expected 9
```

`make tb-host-mutants` (commit f8ee7be) builds six broken copies of
`host_engine.sv` into the top-level testbench, with the edits of the host
port unit test. The first run missed `session-after-replay`, which checks the
session only after the replay rule. No stale command carried the number of
the last command run, so the stored reply was never in reach. The stale
capture start of `session_stale_command` now carries that number, and the
copy is caught.

| Broken copy | Caught by |
|---|---|
| `session-unchecked` | `session_stale_command`, `session_takeover`, `session_power_cycle` |
| `session-after-replay` | `session_stale_command` (a read reply to the stale write) |
| `open-any-session` | `session_restart`, `session_stale_command`, `session_takeover` |
| `open-repeat-refused` | `session_repeated_open` |
| `open-keeps-last-sequence` | `session_restart`, `session_stale_command` |
| `first-open-session-one` | all six |

## Not checked

The two hosts share one host model that sends one command at a time, so an
open never reaches the port while another host's command runs. That order is
checked by the host port unit testbench only. The power cycle does not
reload the configuration, so registers that have an initial value and no
reset keep it. The design has not been placed and routed since sessions
went in.
