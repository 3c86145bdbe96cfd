# Full-depth capture beside a stripe

The full-depth capture of release 2.0 ran without a stripe, so the main path
was idle while 61,680 lines per slot went to the SDRAM, and only the first and
last five records of each slot were read over Ethernet. `capture_full_stripe_k21`
runs the same capture beside a stripe that keeps both links busy for the whole
capture, and reads records from across the whole depth of each slot. The RTL
is that of release 2.0 (c4f0406), and the testbench and case are those of
commit cc433c0.

## The case

The capture is that of `capture_full_k21`: beamlets 3 (group A) and 12 (group
B), armed before traffic and started by the trigger pin 3 us into line period
30, at the 6.4 us line period with the detector clocks at +100 and +20 ppm.
Beside it runs one stripe (`SID` 0x0401) of one row per line period.

| Stripe field | Value | Why |
|---|---|---|
| `L0` | 40,028 | two lines before the trigger, as in the short capture cases |
| `NR`, `NL` | 61,688 rows, 61,712 lines | rows until 8 lines past the last captured line, lines for a 24-line margin |
| `THETA`, `CBASE` | 4,624 (0.276 mrad), -17 | the column origin walks from -17 to 0 over the stripe |
| `PY` | 12 | the 21 knot rows spread over 81,920 rows |
| knots, gains | smooth knot field (1.5 pixels in x, 0.2 lines in y), varied gains and offsets, noise of 3 | as in `line_rate` |

We used one stripe rather than stripes loaded back to back, because the
specification's `NR` and `NL` go to 2^20 and the row setup keeps `BY` in
52 bits and each lane's `Y` relative to the row's first line, so 61,688 rows
are inside the range that the registers and the RTL carry. The model writes
the case in 1,082 s with 7.5 GB at its peak, and the case takes 1.3 GB on
disk. The testbench takes about 650 MB once it has loaded the case and
1.5 GB by the end of the run. The rotation is small on
purpose. A 6 mrad stripe of this length would walk the column origin to
about +350, outside what the long cases run, and `tb-long` already covers
full rotation.

Every row is checked as in the long cases: each packet word against the
model, the 64 us deadline from the last pixel of `LAST` to the end of the
packet on each link, and the row engine's cycles against the 560-cycle bound
(`--row-limit 560`, and `WORST_ROW` read at the end between 480 and 560). The
model expects none of the rows to leave `INVALID`.

All 123,360 records are compared in the SDRAM model's memory as before. Over
Ethernet the testbench reads, for each slot, records 0 to 4, every 1,000th
record from 1,000 to 61,000 and records 61,675 to 61,679, which is 71
records in 63 commands per slot. It now also fails the case when the number
of records compared over Ethernet differs from what the case asks for. To
see that check fail, we gave a copy of `capture_two_groups` a readout of 600
reads of records 0 to 4, which cannot finish in the case's time. The run
ended at the simulation limit with 1,075 records read, and the check failed
beside the time-out:

```
capture readout spread: slot 0, 5 of 20 records compared over Ethernet, numbers 0 to 4, widest step 1 (case: 3000 records)
failure: capture slot 0: records compared over Ethernet differ in number from the case's readout
```

## Cut-down runs

`CAPTURE_FULL_LINES=2000` gives the same case with 2,000 lines per slot and
2,008 rows (2,040 line periods).

```
link A latency: worst 13.36 us from the last pixel of LAST to the end of the packet, 0 rows over 64 us, 0 rows without source lines
capture records: 4000 checked in the SDRAM model, 0 mismatching, 0 written past the count; 22 read back over Ethernet in 6 commands, 0 mismatching, 0 readouts short or refused
capture readout spread: slot 0, 11 of 2000 records compared over Ethernet, numbers 0 to 1999, widest step 996 (case: 11 records)
RESULT tb case=capture_full_stripe_k21 PASS rows_checked=4016 mismatched_words=0 ... worst_row_cycles=526 sim_us=13470.3 wall_s=263.7
```

| Run | Lines per slot | Rows per link | Simulated | Wall | Rate | Memory |
|---|---|---|---|---|---|---|
| cut-down, one thread | 2,000 | 2,008 | 13.47 ms | 264 s | 51.1 us/s | 55 MB |
| cut-down, one thread | 10,000 | 10,008 | 64.76 ms | 1,317 s | 49.2 us/s | about 150 MB |
| cut-down, `--threads 2` | 2,000 | 2,008 | not reached | stopped at 284 s | below 47 us/s | |

At 10,000 lines per slot the case writes in 105 s (1.25 GB), the column
origin walks from -17 to -14, and the run passes in the same way: 10,008
rows on each link exact, worst latency 13.53 us, `WORST_ROW` 526 cycles,
20,000 records in the SDRAM model and 38 over Ethernet matching, 85.00 MB/s.

The image built with `--threads 2` (on two cores) had not finished the
cut-down case after 284 s, already longer than one thread took, so we
stopped it and ran the full depth on the single-threaded image. Its results
were therefore not compared with the single-threaded run.

The six committed capture cases and their capture self-tests pass on the
testbench with the new readout check (`capture_one_group`, `capture_relock`,
`capture_relock_k21`, `capture_slow_trigger`, `capture_two_groups`,
`capture_two_groups_k21`, 17 passed and 0 failed with the self-tests), and
all 88 committed cases are written again unchanged by the generator.

## Full depth

The case was written to `build/full` with `--capture-lines 61680` (61,720
line periods) and ran on the single-threaded 21-knot image with the command
that `make tb-capture-full-stripe` gives:

```
python3 tb/run_cases.py --binary build/tb/rtl/k17/Vtb_top --binary-k21 build/tb/rtl/k21/Vtb_top \
  --log-dir build/tb/rtl/run-full --wall 21600 --jobs 1 -- --row-limit 560 -- build/full/capture_full_stripe_k21
```

It passed. Every one of the 61,688 rows left each link exact and within
14.6 us of its last line, and every record is in place in the SDRAM and
matches the model, with no line dropped in either slot. The 142 records
read over Ethernet come from every 1,000 records of each slot, from record
0 to record 61,679.

```
link A: 61688 packets, 61688 rows checked (61688 exact, 0 as their INVALID packet), 0 as an alternative packet, 0 by the fetch boundary rule, 0 mismatching words in 0 rows, 0 missing, ...
link A latency: worst 14.59 us from the last pixel of LAST to the end of the packet, 0 rows over 64 us, 0 rows without source lines
link B latency: worst 14.58 us from the last pixel of LAST to the end of the packet, 0 rows over 64 us, 0 rows without source lines
counter WORST_ROW: 527 (case: 480 to 560)
capture registers: status 3, counts 61680 and 61680, trigger count 1 (case: status 3, counts 61680 and 61680, trigger count 1)
capture slot 0, beamlet 3: 61680 records expected, lines 40031 to 101710; in the SDRAM lines 40031 to 101710, missing none (case: missing none)
capture slot 1, beamlet 12: 61680 records expected, lines 40031 to 101710; in the SDRAM lines 40031 to 101710, missing none (case: missing none)
capture records: 123360 checked in the SDRAM model, 0 mismatching, 0 written past the count; 142 read back over Ethernet in 126 commands, 0 mismatching, 0 readouts short or refused
capture bus use: 2097120 write bursts for 123360 records, 85.00 MB/s from the first WRITE to the last, against 80 MB/s of pixels and 175 MB/s usable at 125 MHz
capture readout spread: slot 0, 71 of 61680 records compared over Ethernet, numbers 0 to 61679, widest step 1000 (case: 71 records)
capture readout spread: slot 1, 71 of 61680 records compared over Ethernet, numbers 0 to 61679, widest step 1000 (case: 71 records)
SDRAM model: 5378410 commands, 0 faults, initialization sequence complete
RESULT tb case=capture_full_stripe_k21 PASS rows_checked=123376 mismatched_words=0 ... worst_row_cycles=527 sim_us=396129.9 wall_s=6979.6
```

| Run | Lines per slot | Rows per link | Rows exact | Records in the SDRAM (over Ethernet) | Dropped | Worst row | Worst latency | Wall |
|---|---|---|---|---|---|---|---|---|
| `capture_full`, no stripe (record *Raw capture at full depth*) | 61,680 | 0 | | 123,360 (20) | 0 | | | 7,012 s |
| `capture_full_stripe_k21` | 61,680 | 61,688 | 61,688 on each link | 123,360 (142) | 0 | 527 cycles | 14.59 us | 6,980 s |

The simulation took 6,980 s (56.8 us/s, against 49 to 51 us/s in the
cut-down runs), and 1 h 56 min with loading the case. Writing the case took
a further 1,082 s, so `make tb-capture-full-stripe` takes about 2 h 15 min
on one core.

## On the RTL of release 2.1

The run above is of the RTL of release 2.0. `make tb-capture-full-stripe`
ran again in a fresh clone of eb21603, the release 2.1 commit, on one core
beside its place and route and CI. It passed with the same figures: writing
the case took 1,128 s, the simulation 7,220 s, and the whole target 2 h 19 min
with 7.5 GB at its peak.

```
link A latency: worst 14.59 us from the last pixel of LAST to the end of the packet, 0 rows over 64 us, 0 rows without source lines
counter WORST_ROW: 527 (case: 480 to 560)
capture records: 123360 checked in the SDRAM model, 0 mismatching, 0 written past the count; 142 read back over Ethernet in 126 commands, 0 mismatching, 0 readouts short or refused
capture readout spread: slot 1, 71 of 61680 records compared over Ethernet, numbers 0 to 61679, widest step 1000 (case: 71 records)
RESULT tb case=capture_full_stripe_k21 PASS rows_checked=123376 mismatched_words=0 ... worst_row_cycles=527 sim_us=396129.9 wall_s=7220.3
```

## What was not checked

* The stripe has a small rotation, so its rows are cheap (526 core cycles
  at worst in the cut-down run, against 537 at full rotation in the long
  cases). Rows near the 560-cycle bound are not run beside the capture.
* The column origin stays between -17 and 0, as in the long cases.
* The readout reads 142 of the 123,360 records over Ethernet. The rest are
  compared in the SDRAM model's memory only, with the byte order that the
  case format assumes.
