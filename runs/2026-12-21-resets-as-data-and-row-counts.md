# Resets used as data, exact row counts of a link reset, settings across a det reset

## Cause and fix

Four reset levels were used as data in domains that keep running:
`link_ready` in the packer and the row scheduler, the record FIFOs' read
reset in the capture writer, the read path's reset in the capture readout and
the frame FIFO's read reset in the host receive parser. Each is the output of
a reset synchronizer and rises asynchronously, so two flops deciding on it at
the same edge could disagree. Each now reaches its users through a two-flop
synchronizer whose last flop feeds every use. The same edge could fire a
toggle synchronizer whose two sides were cleared at different times (capture
overflow, frames received and dropped), so those toggles now run through
resets. None of this can be shown in a zero-delay simulation, so the cases
below only show that the fix changes nothing else.

`ROWS_SENT` counted a row when its header was handed to the link, and
`ROWS_NOT_SENT` when the packer dropped it. A packet cut on the wire by a link
reset therefore counted as sent, and the testbench accepted `ROWS_NOT_SENT`
short of the rows missing by the packets cut on the wire. No committed case
cut one. A row now counts as sent when its trailer word enters the output
register of the link transmitter. The link side counts trailers in a Gray
count that no reset clears, and the core counts every row it handed over but
never saw sent as not sent when the link reset ends. The testbench now
requires `ROWS_NOT_SENT` to equal the rows missing and `ROWS_SENT` to equal
the packets decoded, and the new case `link_reset_on_wire` resets each link
with a packet on the wire (4 us after the end of a line at a 12 us trigger
period, offsets of 3 and 5 us also cut one).

The delay taps and the gain and offset survive a `det` reset in the RTL as it
was. `reset_det_a` and `reset_det_b` already used gains other than 1, and now
also load taps of 3 to 35 on all nine lanes of both groups. The testbench
drives no lane skew, so the pixels would match with the taps lost. At the end
of every case it now compares each DELAYF model's tap count with the register
last written.

```
make lint
make unit-link unit-capture unit-host
make TB_JOBS=3 TB_BUILD_JOBS=2 sim-ci
make synth pack
make smoke-netlist NETLIST_JOBS=3
python3 scripts/cdc_list.py --netlist build/synth/assembler_top.json --doc doc/clock_crossings.rst
make model-test
python3 model/generate_cases.py --out build/regen        # identical to tests/cases
```

## Results

| Run | `link_reset_on_wire` | `link_reset_midrow` | `reset_det_a` |
|---|---|---|---|
| RTL and testbench of commit 0b5dc8b | fails its counter: `ROWS_SENT` 24 for 23 packets, `ROWS_NOT_SENT` 2 for 3 rows missing, per link | passes, 3 not sent of 3 missing, nothing cut | passes |
| RTL of 0b5dc8b, new testbench | fails: `ROWS_SENT of link A differs from the packets decoded`, gap 3, `ROWS_NOT_SENT` 2 | not run | not run |
| New RTL and testbench (commit 88f621a and d69ffc3) | passes, 1 packet cut on each link, 3 not sent of 3 missing, 23 sent of 23 decoded | passes | passes, every DELAYF at its register |
| New testbench, stepper count kept through the reset (planted in a copy) | not run | not run | fails: group A lanes 0 to 8 at 0 taps, pixels still bit-exact |

```
link A: framing error at 247.395 us during a reset of the link: frame nibble 0 at word 329 of a packet, expected 4
link A statistics: rows sent 23, rows not sent 3, packets decoded 23, cut by a reset 1
link A gap: 3 rows missing, ROWS_NOT_SENT 3, 1 cut on the wire
delay taps: 0 lanes differ from their registers
RESULT tb case=link_reset_on_wire PASS rows_checked=46 mismatched_words=0 ... wall_s=10.8
SUMMARY top-level simulation: 42 passed, 0 failed
```

`sim-ci` ran all 27 CI cases and the 15 self-tests of the checker, and every
one passed. The link unit testbench now checks the sent count against the
packets it decodes, a packet cut by a reset included, in Verilator and
Icarus. With the count taken from the packet start instead of the trailer in
a copy, it failed with 25 counted for 23 packets. The capture and host unit
testbenches pass. Synthesis gives 32,256 LUT4 and 49,886 flops, and
`scripts/cdc_list.py` finds 303 crossing groups, all listed, after the new
sent-row count (L5) went into the table. Without that row it failed on the
two `u_sent_count.gray_meta` flops. `make pack` passes the global clock and
pin checks, and `make smoke-netlist` still sends the first rows of
`identity` bit for bit from the synthesized netlist (12 minutes with the
build on three cores).

```
RESULT tb case=identity PASS rows_checked=4 mismatched_words=0 ... worst_row_cycles=524 sim_us=169.7 wall_s=80.3 mode=smoke
```

Line coverage with the CI cases and the unit testbenches merged is 98.3 %
(3,598 of 3,660 lines), with `link_row_count.sv` and `link_tx.sv` fully
covered, and 81.3 % from the top-level testbench alone (`make -j3 coverage
TB_BUILD_JOBS=1 TB_JOBS=1`, 11 minutes).

## Not checked

Place and route was not run, so the routed delay of the new L5 crossing and
the timing of the changed paths are not measured. The mixed decisions that
the synchronizers remove cannot occur in Verilator, so no test shows them
before or after. Taps above the cases' 35, whose walk back after a `det`
reset takes longer, are not exercised. The four-state run was not
attempted, and the capture and host unit testbenches were run but not
extended.
