# Raw capture at full depth, and the capture cases

The capture had only its unit testbench so far. We added the model's
records (`model/asmodel/capture.py`), four top-level cases and a full-depth
case, all compared record by record with the model: every byte of every
record in the SDRAM model's memory, and the records read over Ethernet with
command 0x03, headers with the receiver's CRC fields and flags included.

## Simulation speed and the choice of run

Before the long run we measured the top-level testbench on the RTL:
`worst_row` (54 line periods at 6.4 us) simulated 476.7 us in 8.9 s, and
`capture_full` cut to 200 lines per slot (no stripe) 1,757 us in 27.3 s,
so 54 to 64 us of simulated time a second. The full depth is 61,714 line
periods, 395 ms, which gave an estimate of 1.7 to 2.1 hours. That is under
four hours, so the top level ran at full depth, and the capture unit's own
testbench ran the same depth beside it.

## Unit testbench at full depth

`make unit-capture-full` (commit af24285) captures beamlets 3 and 12 at the
6.4 us line period until each slot holds 61,680 records, then reads the first
and last five records of each slot and checks them byte for byte. The SDRAM
model checks every command spacing and that each of the 8,192 rows is
refreshed within 64 ms over the whole run. It took 18 minutes (369 us/s).

```
395059488000 full depth: slot 0 beamlet 3, records 0 to 61679 hold lines 1032 to 62711
395086656000 full depth: slot 1 beamlet 12, records 0 to 61679 hold lines 2332 to 64011
full depth: 61680 lines per slot written in 394.816 ms, 49353948 bus cycles, 2097120 WRITE, 422800 ACTIVE, 346264 PRECHARGE, 51410 REFRESH
full depth: 16776960 words written, 84.99 MB/s, write data on DQ in 34.0 % of cycles
RESULT capture full depth: 4005 checks, 0 failures, 0 model faults, 51419 refreshes
```

No record was dropped (each slot spans exactly 61,680 consecutive lines),
and the write rate is the specification's 85 MB/s (80 MB/s of pixels plus
the headers). Write data occupy 34 % of the bus cycles, against the 70 %
(175 MB/s of 250 MB/s) that the specification calls usable with refresh.
One refresh every 7.68 us is what the 51,410 refreshes in 394.8 ms give.

## Top level at full depth

`capture_full` (written by `make tb-capture-full`, run on the testbench of
commit 9fa289f) captures beamlets 3 and 12 from the trigger pin at line
period 30, with the detector clocks at +100 and +20 ppm (and the
testbench's wander of up to 20 ppm), and no stripe. Registers, the capture
status and the first and last five records of each slot went over Ethernet.
It took 7,012 s (56 us/s) and 1.2 GB.

```
capture registers: status 3, counts 61680 and 61680, trigger count 1 (case: status 3, counts 61680 and 61680, trigger count 1)
capture slot 0, beamlet 3: 61680 records expected, lines 40031 to 101710; in the SDRAM lines 40031 to 101710, missing none (case: missing none)
capture slot 1, beamlet 12: 61680 records expected, lines 40031 to 101710; in the SDRAM lines 40031 to 101710, missing none (case: missing none)
capture records: 123360 checked in the SDRAM model, 0 mismatching, 0 written past the count; 20 read back over Ethernet in 4 commands, 0 mismatching, 0 readouts short or refused
capture bus use: 2097120 write bursts for 123360 records, 85.00 MB/s from the first WRITE to the last, against 80 MB/s of pixels and 175 MB/s usable at 125 MHz
SDRAM model: 5376292 commands, 0 faults
RESULT tb case=capture_full PASS ... sim_us=395229.3 wall_s=7011.5
```

Every one of the 123,360 records matches the model byte for byte at its
address, and no record was dropped. The same case at 2,000 lines per slot
passed in 242 s (84.99 MB/s).

| Run | Lines per slot | Records compared | Dropped | Write rate | Wall |
|---|---|---|---|---|---|
| unit, `make unit-capture-full` | 61,680 | first and last 5 per slot | 0 | 84.99 MB/s | 1,092 s |
| top level, `capture_full` | 2,000 | 4,000 (20 over Ethernet) | 0 | 84.99 MB/s | 242 s |
| top level, `capture_full` | 61,680 | 123,360 (20 over Ethernet) | 0 | 85.00 MB/s | 7,012 s |

## Capture cases in the top-level testbench

The first runs placed the trigger at line period 6, 147 us into the
simulation, before the SDRAM had finished its 200 us initialization at
about 245 us. Every case then lost records to a record FIFO overflow: the
FIFOs filled while the writer waited for the SDRAM, a run of lines was
dropped, and the capture had not finished when traffic ended.

```
capture registers: status 6, counts 16 and 11, trigger count 1 (case: status 3, counts 20 and 20, trigger count 1)
capture slot 0, beamlet 3: 20 records expected, lines 40007 to 40026; in the SDRAM lines 40007 to 40029, missing 40014 to 40020 (case: missing none)
```

The specification does not say whether the host must wait for `SYS_STATUS`
bit 3 before it arms, or whether the capture waits itself, so we left the
RTL alone and listed it (in the README's known issues). The cases now trigger at line
period 30, and the testbench reads `SYS_STATUS` as the trigger rises and
fails the case if the SDRAM is not yet initialized.

| Case | Trigger at period 6 | Trigger at period 30 (commit 7068242) |
|---|---|---|
| `capture_two_groups` | status 6, counts 16 and 11 | passes, 40 records in the SDRAM and over Ethernet |
| `capture_one_group` | status 6, counts 11 and 11 | passes, 40 records |
| `capture_relock` | status 6, counts 24 and 22 | passes, 48 records, slot 1 missing lines 40037 to 40043 as the model predicts |

In `capture_relock` the clock of group B stops after line 40037. That
line's pixels reach the record FIFO but the header that would end it never
comes, so the writer drops it. It writes 15 bursts of those pixels first
(831 bursts for 48 records), which the next record overwrites. The clock
returns during the gap before line 40041, whose header passes while the edge
clock restarts. B relocks on the headers of lines 40042 and 40043 and
records again from 40044, and slot 0 has no gap.

## Capture at a slower trigger

`capture_slow_trigger` runs at a 12 us line period and fails. No record is
counted, both counts stay at 0 and the capture never ends, so every readout
is refused as `BUSY`. The capture tap gives up on a record's header 96 `det`
cycles (1.2 us) after its last pixel (`HEADER_TIMEOUT` in the tap), while the
header that ends a line comes after the gap and 32 bytes of the next line.
Copies of the case generated at other periods into `build/` gave:

| Line period | Result |
|---|---|
| 6.5 us (the other capture cases) | records whole |
| 6.7 us | passes |
| 6.9 us | passes |
| 7.2 us | fails, counts 0 and 0, status 2 |
| 12 us (`capture_slow_trigger`) | fails, counts 0 and 0, status 2 |

The RTL was not changed here, and the case stays in as a listed miss among the
README's known issues. `make sim-ci` at commit 6e07479 gave 47 passed and 1 failed, the
failure being this case. The three capture self-tests (a changed line CRC
field, `CAPTURE_STATUS` expected running, the relock slot expected without
its gap) each failed for their planted reason.

## What was not checked

* The full-depth case has no stripe, so the main path was not exercised at
  that depth. The short capture cases check the rows beside the capture.
* Only the first and last five records of each slot were read over Ethernet
  at full depth. All records were compared in the SDRAM model's memory,
  which assumes the first record byte in bits 15 to 8 of each word, a byte
  order the specification does not state.
* The stop command, a record FIFO overflow, a readout refused during a
  capture, a capture started during a readout and a `sys` reset after a
  capture were not run at the top level. They have unit-level coverage only.
* The bus use at the top level is the write rate over the capture. The
  command and refresh counts come from the unit run.

## Afterwards

Both faults were then fixed in the RTL. The tap now gives up a record only
after 12 entries of the next line have arrived without its end, whatever
the gap, and a start during the SDRAM's initialization waits for it.
`capture_slow_trigger` passes since, with the other capture cases (`make
tb-run` on the merged tree). The full-depth run above was on the RTL before
these fixes, and it is repeated on the release commit (see the release run
record).

