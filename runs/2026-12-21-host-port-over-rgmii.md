# Top-level cases over the RGMII host port

Until now every top-level case forced a register master onto the host port's
request, so the RGMII pins, the frame parser, the replay rule and the reply
transmitter of the whole image had never run together. The testbench now
has a C++ host behind an RGMII PHY (`tb/tb_host.cpp`). It drives the receive
pins with the data centred between clock edges, decodes the transmit pins,
resolves the board by ARP and sends UDP commands. `identity`, `rotation`
and `reset_sdram_rd_ethernet` load and read all their registers through it,
and four new cases send timed commands with fixed sequence numbers and
repeated copies.

```
python3 model/generate_cases.py identity rotation reset_sdram_rd_ethernet repeat_reset \
    repeat_capture_start sys_reset host_restart
make sim-ci TB_JOBS=3 TB_BUILD_JOBS=3
make smoke-netlist NETLIST_JOBS=3
```

## Results

`make sim-ci` on the RTL of commit 06222fe ran 32 cases and 19 bad copies
in 6 minutes on three cores. Every case except `host_restart` passes, and
every row of all 32 matches the model bit for bit.

```
RESULT tb case=identity PASS rows_checked=46 mismatched_words=0 ... reg_errors=0 worst_row_cycles=524 sim_us=466.8
RESULT tb case=host_restart FAIL rows_checked=32 mismatched_words=0 ... reg_errors=28 ... reason=time-out:-simulation-time-limit-in-phase-read-back
SUMMARY top-level simulation: 50 passed, 1 failed
```

| Case | Commands | What was seen |
|---|---|---|
| identity | 52, 1 ARP request | 0 faulty frames, `SYS_STATUS` 0x1F at the end |
| repeat_reset | `osc` reset, 2 copies of sequence 42 | one `osc` reset, both replies alike |
| repeat_capture_start | capture start, 2 copies while it runs | both replies OK, status done, 6 records in slot 0 |
| sys_reset | `RESET` bit 5, 2 copies 40 us apart | reply at 280.53 us before the reset, one `sys` reset, copy answered with the stored reply, the next read answered |
| host_restart | 5,000, then 1, open session, read | command 1 dropped as it should be, the open session and the read dropped too |

`host_restart` fails because the RTL has no open session command yet. The
replay rule drops it, like every command after the restart, as older than
5,000, and the statistics at the end are never read. It passes once the
session change of the replay rule is in the RTL.

## Checks seen to fail

The replay rule was broken in a copy of `host_engine.sv` that never takes
a repeated number for the stored reply, so every copy runs again. The three
replay cases all failed on it, each for its own reason:

```
repeat_reset:          failure: reset bit 8 domain entered reset 2 times, the case says 1
sys_reset:             failure: reset bit 5 domain entered reset 2 times, the case says 1
repeat_capture_start:  failure: host command 02 to 0802 at period 9: copy 2 got another reply than the first
```

The bad copies in `tb/run_cases.py` cover the frame decoder (bit 0 of byte 30
of every received frame flipped, which fails on the FCS), the end read, the
reset count, the expected reply status and a dropped command.

## Gate-level smoke test

The netlist for the smoke test is now synthesized by `flow/netlist.tcl`
itself with `PHY_RESET_CYCLES` = 1,000 (40 us), because with the release
value the first frame would wait 10 ms, about an hour of gate-level time.
The synthesis took 7.7 minutes, the Verilator build 10.5 minutes and the
run 155 s.

```
registers over Ethernet: 374 writes in regs.txt, 407 accesses done in 52 commands, 0 write errors, 0 without a reply
end read 0906: answered status 0 value 0000001F, expected 0000001F under 0000001F
SDRAM model: 12 commands, 0 faults, initialization sequence complete
RESULT tb case=identity PASS rows_checked=10 mismatched_words=0 ... sim_us=310.2 wall_s=155.3 mode=smoke
```

Not run at gate level: any reset, capture or readout, and the release
netlist with its 10 ms PHY reset.
