# Host replay model with sessions

A host program that restarts and numbers from 1 while the port holds a high
last number is locked out, because every command is older than the last one
run. Sessions were added to the replay rule to fix this, and
`murphi/host_replay.m` was extended with a host that restarts and opens a
session, and a network that keeps packets of an earlier run. The runs below
used rumur v2025.02.02 with verifiers compiled with `cc -O2 -mcx16` on three
threads (`MODEL_THREADS`, new in `flow/model.mk`).

```
make model
make model-mutants
```

## Open session as first proposed

In the first form of the change, open session was run whatever its session
field, advancing the session each time. The model shows that this loses the
at-most-once answer. The host's open arrives twice, the first copy opens
session 1, the host works in it, and the second copy moves the port to
session 2. A capture start that ran and lost its reply is then refused with
`SESSION` on its retry, and a host that sends it again in a new session runs
it twice. Before the invariant on the host's session was added, this copy
stopped on `SESSION answer to a command that ran` (6,516 states). With it,
the invariant fails earlier.

The fix keeps the command format and opcode 0x04. An open names in bytes 14
to 15 the session it leaves and is run only if that is the current session.
A repeat of the open that made the current session (same sequence number) is
answered again with `OK`, and any other open gets `SESSION` with the current
session.

| Open session rule | Result (3 runs) |
|---|---|
| Run whatever its session field | fails, invariant "a working host's session is the current one" (342 states) |
| Session named, repeats refused | fails, the same invariant (3,667 states) |
| Session named, repeat of the last open answered | pass, 983,447 states, 11 s |

## Final runs

| Model | Size | States | Rules fired | Time | Result |
|---|---|---|---|---|---|
| line_window | unchanged | 4,004,960 | 28,913,852 | 82 s | pass |
| gather_pipeline | unchanged | 33,762 | 688,828 | 2 s | pass |
| host_replay | 3 commands, 3 runs of the host, 2 packets each way | 983,447 | 6,954,640 | 11 s | pass |

`make model` was seen to fail on a broken copy:
`make model MODEL_DIR=build/murphi/mutants MODEL_NAMES=host_replay_session_check MODEL_BUILD=build/murphi/bad`
printed `model host_replay_session_check: FAIL (exit 1)` with
`command of an old session run`, and make stopped with an error.

## Broken copies

All 19 copies were caught. The five new ones:

| Copy | Change | States | Counterexample |
|---|---|---|---|
| session_check | `SESSION_CHECK=false` | 74 | `command of an old session run`. A capture start of the first run is still in the network when run 3 opens session 1, and it runs. |
| open_keeps_last | `OPEN_FORGETS_LAST=false` | 107,385 | liveness property violated. The last number stays 1 from the first run, command 1 of the new session gets the old stored reply, which names session 0, and the host never takes it. |
| open_any_session | `OPEN_NAMES_CURRENT=false`, `OPEN_REPEAT_ANSWERED=false` | 342 | invariant "a working host's session is the current one" failed, as above. |
| open_old_session | `OPEN_NAMES_CURRENT=false`, `SESSIONS=8` | 936 | the same invariant. Run 2 sends its open and restarts, run 3 opens session 1, and the late open of run 2 moves the port to session 2. |
| open_repeat_run | `OPEN_REPEAT_ANSWERED=false` | 3,667 | the same invariant. The host's own second open is refused with the current session, the host opens again, takes a late `OK` of its first open and works in session 2, and its new open moves the port to session 3. |

The copy `open_old_session` needs more room for sessions: with the model's
bound of 5 it stopped on `session bound of the model` (36,840 states) before
reaching the real fault. The three copies of the earlier replay rules are
still caught with `command run twice`. In `line_window ack_low` the message
is now `event from a group that has not relocked` instead of
`request without an index`, as the verifier on three threads reaches another
counterexample first.

## Sizes tried

| Size | States | Time | Result |
|---|---|---|---|
| 2 runs, 2 packets each way (15 threads) | 49,921 | under 1 s | pass, but `open_old_session` also passes |
| 3 runs, 2 packets each way (15 threads) | 983,447 | 8 s | pass |
| 3 runs, 3 packets each way (3 threads) | not recorded | stopped at 192 s | not finished |

Two runs are too few, because an open of one run meets the working session
of another only with three. Three packets each way were stopped to keep the
model under five minutes.

## Not checked

The host engine RTL has no sessions yet: it answers 0x04 with `OPCODE` and
address 0x0907 with `ADDRESS`. The testbench cases named in
`doc/protocol_models.rst` for the session counterexamples are not written.
The model leaves out the `LENGTH` check of an open, session wrap, and a
first run of the host that opens a session.

## Board switched off and on while the host works

In the model above the board was switched on again only when the network was
quiet. A rule was added that switches it off and on once in each round while
the host works. The port starts afresh, the effects of earlier commands are
gone, and packets in the network are taken as lost. With opens that count
from session 0 as before, the model failed:

```
model host_replay: FAIL (exit 1), see build/murphi/host_replay.log
	Assertion failed: murphi/host_replay.m:353.7-65: command of an old session run
```

Run 2 opens session 1 and the board is switched off and on. Run 2 then sends
its command 1 in session 1 and restarts. Run 3 opens session 1 on the fresh
board, and the command of run 2 runs in it. With a high number it would also
have locked run 3 out, as every number of run 3 would be older.

The fix takes the session of the first open after power-on from bits 15 to 0
of the open's own random sequence number. The model stands for this with a
session that the board has not had before (`OPEN_FRESH_SESSION`). The
invariant on the host's session is not checked while the host still works in
a session from before the cycle, since it cannot know of the cycle until its
next reply. The first run with the cycle failed on that invariant for this
reason alone.

| Model | Size | States | Rules fired | Time | Result |
|---|---|---|---|---|---|
| host_replay, opens from session 0 | 3 commands, 3 runs, 2 packets each way, one cycle | not recorded | | under 10 s | fails, `command of an old session run` |
| host_replay, fresh session after power-on | the same | 3,046,335 | 22,506,475 | 37 s | pass |

`make model` with the three models on three threads passed (line_window
4,004,960 states in 80 s, gather_pipeline 33,762 states in 2 s). The nine
broken copies of the host replay model were run with `make model-mutants`
restricted to them, and every one was caught. The new copy
`open_session_from_one` (`OPEN_FRESH_SESSION=false`) stopped on
`SESSION answer to a command that ran` or on `command of an old session
run`, depending on which thread reached a counterexample first. A host that
numbers from 1 again after reopening was also tried as a broken copy and
passed, so with fresh sessions it is no design rule and was not kept. The
line window and gather copies were not run again, since their models did not
change.

Not checked: a second host, packets that outlive a power cycle, and a
session after power-on that meets an old one by chance (one in 65,535).
