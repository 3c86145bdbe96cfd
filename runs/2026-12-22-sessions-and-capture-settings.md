# Sessions at the top level, capture settings during a capture, planted bugs M5 and M6

Three places where the top-level testbench had not run what the board can
do: an open that reaches the host port while another host's command runs,
a power cycle that leaves the registers without a reset as they were, and a
capture setting written while a capture runs. A fourth gap, the address
refusal of the host port, had no planted bug.

## Second host at the top level

The host model sent the commands of both host programs one at a time, so
the open of `session_takeover` always found the port idle. The second host
now has a sender of its own in the model (`tb/tb_host.*`). A command marked
`concurrent` goes out from it as soon as the receive wire is free, behind
the frame of the first host, as through a switch. The testbench then checks
from the frame and reply times that the command reached the board while a
command of the first host was in flight and that it was answered after that
command. Every other command still goes through the shared sender, so the
34 cases on the Ethernet path are unchanged and all pass.

`session_open_during_command` has the first host write the 289 knots of the
shadow table in one command while the second host opens naming the current
session:

```
host command 02 to 0400 at period 8, copy 1 of sequence 1 session 33226: answered at 342.219 us, status 0 count 289 session 33226
host command 04 to 0000 at period 8 from the second host, concurrent, copy 1 of sequence 2119830273 session 33226: answered at 343.555 us, status 0 count 0 session 33227
host command 04 to 0000 at period 8 from the second host, concurrent: reached the board at 289.498 us, while host command 02 to 0400 at period 8 ran (sent by 288.826 us, reply at 342.219 us), own reply at 343.555 us
host command 02 to 0400 at period 20, copy 1 of sequence 1 session 33226: answered at 367.667 us, status 9 count 0 session 33226
```

The open reached the port 0.67 us after the write's frame and waited
52.7 us behind the write, as *Assembler interface* gives
for an open while a command runs. `LAST_SEQUENCE` read 0 in the new
session, the repeat of the write got `SESSION`, and the knot that the
second host wrote before the repeat read back unchanged.

## Power cycle

A real power cycle configures the FPGA again, so every flip-flop and block
RAM takes its initial value before `reset_n` rises. We chose to do the same
in the testbench, rather than have the specification list what a host must
load again, because that list would describe the testbench and not the
board: on the board nothing keeps a value across a power cycle. When power
returns, and while `reset_n` is still low, `tb/tb_main.cpp` runs the
model's static initialization and settles its logic again. This sets the
registers with an initial value and no reset (the toggles of the pulse
synchronizers, the counting side of the count crossings, the link
transmitters' output stages, the RGMII clock divider) and also restarts the
SDRAM and PLL models, as the parts restart on the board. The testbench's
own counters of reset violations and SDRAM faults start again with them, so
their counts from before are kept. The case fails if the SDRAM model still reads initialized
after the restore.

```
power on at 418.505 us: initial values applied again, SDRAM model initialized before, not initialized now
RESULT tb case=session_power_cycle PASS rows_checked=32 ... sim_us=613.1 wall_s=9.7
```

The case files of `session_power_cycle` did not change.

## Capture settings while a capture runs

The capture writer compares each slot's record count with `CAPTURE_LINES`
through registered comparisons, and its comment rested that on the line
setting and a restart changing only while no capture runs. In
`capture_control.sv` every write of `CAPTURE_BEAMLETS` and `CAPTURE_LINES`
and every arm or start is refused while the state is armed or running, and
the access is decoded one cycle after the command that changed the state,
so no write can slip in as a capture starts. The settings therefore hold
from arm or start to the end, which is safe, and the specification now says
so (*Assembler specification*, Raw capture). No RTL was changed.

`capture_settings_running` writes, about six records into a capture of 20
lines per slot, `CAPTURE_LINES` with 2 (below the count) and 8 (above it),
other beamlets, a start and an arm. All five are refused and the capture
ends done with its 20 records per slot. A line count written after the
capture is taken.

As a bad input we built a copy of `capture_control.sv` that takes a line
count while a capture runs. The case fails on it, and the capture shows
the hazard: the write of 2, below the count, did not end the capture,
because the writer's comparison looks for equality, and it ended at 8.

```
host commands: host command 02 to 0801 at period 37: status 0, expected 1
capture registers: status 3, counts 8 and 8, trigger count 1 (case: status 3, counts 20 and 20, trigger count 1)
capture slot 0, beamlet 4: 20 records expected, lines 40031 to 40050; in the SDRAM lines 40031 to 40038, missing none (case: missing none)
```

## Planted bug M5

`scripts/planted_bugs.py draw` takes `--file` and `--lines`, which keep the
draw to given lines of one file. With seed 20261222 it drew from the 12
faults of the five lines of the address refusal in
`rtl/host/host_registers.sv` (75 to 77, 87 and 115):

```
M5	rtl/host/host_registers.sv	77	constant-plus-one	... || slave_request.wdata[31:24] >= 8'd224);	... || slave_request.wdata[32:24] >= 8'd224);
```

The row was committed alone (edbf6c9), and its note (407bf66), before the
run. `planted_bugs.py run --only M5`, the command of CI's check, caught it
at the lint:

```
%Warning-SELRANGE: build/m5check/host_registers.sv:77:61: Selection index out of range: 32:24 outside 31:0
RESULT M5 constant-plus-one rtl/host/host_registers.sv:77 caught by 'make lint'
SUMMARY planted bugs: 1 caught, 0 not caught
```

The fault is not equivalent in simulation. The host port unit testbench on
the same copy fails 132 of its 750 checks, among them an `IP_ADDRESS` of
224.0.0.1 accepted and the board then answering at it:

```
FAIL IP_ADDRESS 0xe0000001: status 0, expected 1
RESULT host: 750 checks, 132 failures
```

Because the lint stops M5 before any testbench runs, M5 would stay caught
if the refusal checks of the testbenches were lost. We therefore drew one
more row from the same five lines with the next seed, 20261223, committed
it alone (54d62fb) and its note (5c923cd), and then ran it:

```
M6	rtl/host/host_registers.sv	115	and-to-or	slave_reply <= (select[MAC_HI] || select[MAC_LO] || select[IP]) && !unreachable	... || !unreachable
RESULT M6 and-to-or rtl/host/host_registers.sv:115 caught by 'make tb-run CASE=tests/cases/register_paths/'
```

The copy answers `OK` to a refused address and to a write of a read-only
host port register. `register_paths` sees the second, since no top-level
case writes an unreachable address:

```
regs.txt:816: write 0903 gave error=0 rdata=00000000, expected error=1 rdata=00000001 (mask FFFFFFFF) (wrong)
```

The check took about 4 minutes on two cores, most of it the image build.

## Results

| Check | Before | After |
|---|---|---|
| Open reaching the port while another host's command runs, top level | not run | `session_open_during_command` passes, 7.4 to 10.2 s |
| `session_power_cycle` | passes with registers without a reset left as they were | passes with the initial values applied again, 8.7 to 12.6 s |
| Capture settings written while a capture runs | refused writes only at the start of `capture_refresh` | `capture_settings_running` passes, 10.0 to 12.4 s |
| Planted bug in the address refusal | none | M5 caught by the lint (the host unit testbench fails too), M6 caught by `register_paths` |
| `make tb-host-mutants`, six broken host engines | each caught | each caught, four of them also by `session_open_during_command` |
| Cases on the Ethernet path (both knot grids) | 32, passing in CI at d21036e | 34 passed, 0 failed, with the second sender and the restore |

CI runs the top-level cases on images built with line coverage. There the
three cases passed in 8.9, 10.2 and 11.4 s (`make coverage-top` with the
three cases), so they add about half a minute of simulation to CI's
top-level check, spread over its four slots. The restore counts the lines of
the static initializers once more and clears no coverage counter. The host
port unit testbench passes on the unchanged RTL (`make unit-host`, 1,294
checks, 0 failures).

`make sim-ci` on the RTL images at 70b2a87, on two cores, gave
`SUMMARY top-level simulation: 139 passed, 0 failed` (the 90 committed
cases and the 49 self-tests). Wall times are those of the RTL image on two cores and varied with the
load of the machine. Each new check was seen to fail once on a bad input: the concurrent open
moved to period 19, after the write's reply (`no command of the first host
was in flight when it reached the board at 351.876016 us`), a testbench
built without the restore at power-on (`the initial values were not applied
at power-on`), and the capture control that takes a line count while
running (above).

## Not checked

The restore at power-on applies what the model initializes statically. The
block RAM models load their contents in initial blocks, which do not run
again, and a flip-flop or LUT RAM that has neither a reset nor an initial
value keeps its contents across the testbench's power cycle, where on the
board configuration clears it. The new cases run on the 17-knot image only,
and the restore was not run on the netlist image. No top-level case writes
an unreachable address, so the refusal itself is checked by the host port
unit testbench alone, and CI's checks of M5 and M6 stop at the lint and at
`register_paths` before that testbench runs. A capture setting written while
a capture is armed but not yet running is refused by the same test of the
state, and only `capture_refresh` runs it (for an arm).
