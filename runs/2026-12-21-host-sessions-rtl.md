# Host sessions in the RTL

Sessions went into the host engine as the specification gives them. The
parser now keeps bytes 14 to 15 of the command, the engine takes open
session (0x04) on its own rules ahead of the session check, the session
check ahead of the replay rule, and the format checks last. The session, the
number of the last open and whether an open has run sit with the rest of the
replay state, which is cleared only by `power_on_rst`. `SESSION` reads at
0x0907.

## Unit testbench

The host port unit testbench sends every case as real frames through the
RGMII host model. The session part starts after the existing cases, which
still name session 0 and pass unchanged, except that the read past the host
registers now starts at 0x0906 and ends on 0x0908. The cases cover the
restart at 5,000, the first open taking its session from its own number,
`LAST_SEQUENCE` as the first command of a session (R30), commands of the old
session with a newer, an equal and an older number, an unknown opcode and a
malformed read of the old session, a malformed repeat and a malformed older
command (R29), opens delivered twice or retried, a capture start retried
after a repeated open, opens naming an old or unknown session, the four
`LENGTH` cases of an open, an open behind a long write, a second host taking
over (R28), a `sys` reset as command 0 of a session, the board switched off
and on while the host works with a delayed command of session 1 (R27), and
the wrap from 0xFFFF to 1.

```
make unit-host
RESULT host: 895 checks, 0 failures
RESULT host: PASS
```

Each session rule was then broken in a copy of the engine (`make
host-mutants`, outside CI because every copy is a full Verilator build of
about three minutes). The first run left `open-keeps-last` alive. That copy
clears `LAST_SEQUENCE` on an open but keeps the old command as the one to
compare with, so the first command of the new session was still run as long
as its number was newer than 0, which every case's was. A first command
numbered 0 gets the old stored reply in that copy, and one half the circle
away is dropped. Both went into the cases, and the copy is now caught. The
table gives the second run of all eight copies, on the cases as committed.

```
make -j3 host-mutants
RESULT host mutants: every copy caught
```

| Copy | Change | Failed checks |
|---|---|---|
| session-unchecked | no session check for commands | 46 |
| session-after-replay | a repeat of the last number answered before the session check | 3 |
| open-any-session | an open run whatever its session field | 40 |
| open-repeat-refused | no repeat check for opens | 31 |
| open-keeps-last | an open keeps the last command | 8 (none in the first run) |
| open-keeps-last-sequence | an open keeps `LAST_SEQUENCE` | 2 |
| first-open-session-one | the first open after power-on makes session 1 | 77 |
| session-wraps-to-zero | session 0xFFFF followed by 0 | 6 |

## Out-of-context timing

The host port was synthesized and placed alone as in the unit timing record,
with the same command before and after the change:

```
yosys -p "read_slang <host sources> --top host_port; synth_ecp5 -nowidelut -top host_port -json host_port.json"
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static --threads 2 \
  --json host_port.json --freq 167
```

The first version missed the goal. The session check and the open went in
ahead of the replay decision in `DECIDE`, which still reduced the 32-bit
sequence distance to zero there, and the path ran from `sequence_distance`
through the decision to the clock enable of `bus_request`:

```
ERROR: Max frequency for clock    'sys_clk': 158.30 MHz (FAIL at 167.00 MHz)
Info: 1.48 ns logic, 4.84 ns routing
```

The fix registers `replay_same` and `replay_older` from the held command
fields while the engine is idle, next to the session flags, so `DECIDE`
only chooses among flops. The worst `sys` path is now in the transmitter's
header multiplexer, which the change did not touch.

| Netlist | sys (goal 167 MHz) | eth_rx | LUT4 (TRELLIS_COMB) | FF | EBR |
|---|---|---|---|---|---|
| Before sessions (commit 04962fc) | 175.22 MHz | 241.31 MHz | 2,774 | 1,559 | 4 |
| Sessions, decision in `DECIDE` (commit c371114) | 158.30 MHz | 220.02 MHz | 2,989 | 1,647 | 4 |
| Sessions, decision registered (commit c4b090c) | 173.19 MHz | 242.37 MHz | 3,000 | 1,616 | 4 |

## Not checked

The whole design still synthesizes, packs and passes the clock crossing
check with sessions in (`make synth`: 32,163 LUT4, 49,875 FF, 97 DP16KD,
92 MULT18X18D; `make pack`: global check passes, 109 port bits with 0 pin
problems; `scripts/cdc_list.py`: 301 crossing groups, none missing from the
document).

The top-level `session_` cases over Ethernet are not written. The whole
design was not placed and routed again, so the `sys` figure of the routed
image (133.5 MHz on seed 4) is from before sessions. A second
host is played by the same host model with other sequence numbers, and
packets that outlive a power cycle are sent after it by the testbench
rather than held by a network.
