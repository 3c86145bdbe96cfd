# Test case format

Every directory here holds one top-level test case, written by `model/generate_cases.py` from the
NumPy reference model. The files are generated and are never edited by hand. The long cases
(`rotation_full`, `rotation_full_reverse`, `line_rate`, `capture_full`, `capture_full_stripe`, and each with `_k21`) are written to a directory
under `build/` with `--out`, in the same format. A case contains the files below.

| File | Content |
|---|---|
| `case.json` | parameters, timed events and the expected summary |
| `regs.txt` | register writes, applied in order before any detector traffic |
| `det_a.txt`, `det_b.txt` | wire bytes of detector group A and B, one record per line period |
| `expect_a.txt`, `expect_b.txt` | expected row packets of comparator link A and B, in order |
| `invalid_a.txt`, `invalid_b.txt` | the `INVALID` packets of rows that may also leave `INVALID` |
| `alternative_a.txt`, `alternative_b.txt` | optional, other packets that a row may arrive as, see below |
| `loss_a.txt`, `loss_b.txt` | optional, the loss rows built with their group left out, see below |
| `histogram.txt` | optional, expected histogram bins, see below |
| `capture_0.txt`, `capture_1.txt` | capture cases only, the records that capture slot 0 and 1 must hold |
| `summary.txt` | a short human-readable summary, not read by the testbench |

In every text file a line that starts with `#` is a comment and is skipped by readers. The first
line of each generated text file is such a comment naming the generator. Numbers in the text files
are hexadecimal without a prefix unless stated otherwise. Fields are separated by single spaces.

## case.json

| Key | Type | Meaning |
|---|---|---|
| `generator` | string | the script that wrote the case |
| `name`, `description` | string | case name (same as the directory) and a sentence on its purpose |
| `host` | string | optional, the register path: `"sys"` (the default) forces the register bus master of the testbench onto the host port's request, `"ethernet"` sends every access as a command through the RGMII host port, see below |
| `host_seed` | int | optional, seed of the generator that gives the hosts their open numbers, see below |
| `knots` | int | K, the knot grid size the image is built with (17 or 21) |
| `line_periods` | int | number of records in each `det_*.txt` |
| `first_line_index` | int | line index carried by record 0 in both groups |
| `trigger_period_ns` | number | period of the common line trigger |
| `ppm` | object | clock offsets in ppm, keys `det_a`, `det_b` (the forwarded detector clocks) and `osc` (the 25 MHz oscillator, from which the PLLs derive `core`, `link_a`, `link_b` and `sys`); positive means faster |
| `events` | list | timed events, see below |
| `rows_expected` | object | number of packets in `expect_a.txt` and `expect_b.txt`, keys `a` and `b` |
| `rows_allowed_missing` | list | rows that may be absent from a link, see below |
| `rows_may_be_invalid` | list | rows that may arrive as their `INVALID` packet instead, see below |
| `line_errors` | list of 16 ints | line error count of each beamlet at the end of the case |
| `header_errors` | list of 2 ints | headers with a bad CRC in group A and B |
| `expected` | object | summary of the expected output, see below |
| `stripes` | list | per stripe: `sid`, `l0`, `nl`, `nr`, `column_origin_min`, `column_origin_max` |
| `column_origin_walks` | list | optional, per stripe `sid`, `direction` (`"up"` or `"down"`) and `steps`: the column origin of the stripe's rows, in the order they arrive, steps by one column in that direction and never back, at least `steps` times |
| `counters` | object | optional, statistics at the end of the case, see below |
| `worst_row` | `[low, high]` or null | bounds of `WORST_ROW` in core cycles, null where the case does not bound it |
| `saturated` | list of 16 ints | optional, `SATURATED` of each beamlet at the end of the case |
| `histogram` | object | optional, a histogram accumulation and its bins, see below |
| `accesses` | list | optional, register accesses of the host and their replies, see below |
| `relock` | object | optional, the relock of a group that is timed, see below |
| `restart_handshakes` | object | optional, keys `a` and `b`: edge clock restarts of each group that must run through all four phases of their handshake |
| `loss_rows` | list | optional, rows in production when a group goes down, see below |
| `host_commands` | list | optional, commands that the host sends at line periods, see below (needs `"host": "ethernet"`) |
| `resets` | object | optional, domain name to the number of times the domain must enter reset after the register load |
| `end_reads` | list | optional, registers read over Ethernet after the statistics, as accesses with `addr`, `rdata` and `mask` |
| `capture` | object | optional, a raw capture and the records it must leave, see below |
| `reset_line` | object | optional, a line cut by a reset of its `det` domain during a histogram accumulation, see below |
| `leds` | object | optional, `status_led` steps and heartbeat counter loads, see below |

A byte of a detector group lasts 25 ns divided by `1 + ppm * 1e-6` of that group. Line `n` of a
group starts on the first byte boundary at or after trigger `n`, which gives the gaps in the
`det_*.txt` records. Every stripe starts at least four records after record 0, so the lines that
the receivers spend on finding sync and the line index are never read by a row.

`line_errors` counts, for each beamlet, the lines that failed their CRC or were marked failed by a
bad header, among the lines whose verdict is known by the end of the case. The line of the last
record is never judged because no header follows it.

### Events

Each event is an object with `period` (decimal line period number) and `kind`, plus the keys
listed here. An event at period `n` takes effect on the named group at the end of its line
`n - 1`, before the gap bytes of record `n` are sent. Events that do not name a group (link and
domain resets) use the end of line `n - 1` of group A.

| `kind` | Extra keys | Action |
|---|---|---|
| `clock_stop` | `group` (`"a"` or `"b"`) | the forwarded clock stops, records from `n` on are `-` records until a `clock_restart` |
| `clock_restart` | `group` | the forwarded clock runs again from record `n` |
| `stuck_pair` | `group`, `lane` (0 to 7), `level` (0 or 1), `last_period` | the data pair is held at `level` from period `n` to `last_period` inclusive, gaps included |
| `link_reset_assert`, `link_reset_release` | `link` (`"a"` or `"b"`) | reset of one link domain through its register |
| `domain_reset_assert`, `domain_reset_release` | `domain` (`osc`, `core`, `det_a`, `det_b`, `link_a`, `link_b`, `sys`, `sdram_rd`, `eth_rx`) | reset of one clock domain through its register |
| `trigger` | `offset_ns`, `width_ns` (decimal) | `trigger_in` rises `offset_ns` after the end of line `n - 1` of group A and stays high for `width_ns` |
| `capture_trigger` | optional `offset_ns` | `trigger_in` is high for 1 us from `offset_ns` after the end of line `n - 1` of group A, otherwise it stays low |
| `power_cycle` | `off_ns`, optional `offset_ns` | `reset_n` is held low for `off_ns` from `offset_ns` after the end of line `n - 1` of group A, and the board starts again as at power-on |

A `power_cycle` stands for switching the board off and on. `reset_n` is the board's power-on
reset, so every domain, every register and the replay state of the host port start again, while
the detector traffic and the host go on. When power returns, and while `reset_n` is still low,
the testbench applies the declared initial values of the image once more, as the configuration
of the FPGA does on the board, so registers that have an initial value and no reset start as at
the first power-on. The SDRAM and PLL models start again with them, as the parts do, and the case
fails if the SDRAM model still reads initialized afterwards. Block RAM contents, and registers
that have neither a reset nor an initial value, keep what they held. The link clocks stop until start-up
is done, so their frequency is measured from the power-on. Statistics read at the end count from
the power-on.

The data bytes of a stuck pair are already in `det_*.txt`. The event only tells the driver to
hold the same level during the gaps, where the file has no bytes.

A `clock_stop` may carry `offset_bytes` (decimal). The clock then runs for that many idle bytes of
the gap of record `n` and stops for the rest of the record, so that a stop can fall between rows.
A `clock_restart` may carry `offset_bytes` too. The clock then stays stopped for that many bytes of
the gap of record `n` and runs for the rest of the gap, so that it can come back shortly before a
line.

A `clock_stop` may instead carry `line_bytes` (decimal, 1 to 255), for a cable pulled in the middle
of a line. The clock then runs for that many bytes of the line of record `n - 1`, its header
included, and stops for the rest of that line. Below 32 the cut falls inside the header, and
below 4 inside the sync word. Below 36 the line before is never ended, because the check of the cut
line's header does not leave the receiver before the clock stops. Record `n - 1` holds the whole line as the front end
would have sent it, and records from `n` on are `-` records as for any stop.

A reset event may carry these keys:

| Key | Meaning |
|---|---|
| `offset_ns` | the register write is issued this many nanoseconds after the end of line `n - 1` of group A |
| `during` | an access issued 16 `sys` cycles after the domain is seen in reset |
| `after` | an access that the register bus takes in the first `sys` cycle after the domain's reset ends |
| `reset_follows` | a domain that must enter its reset after this one has left it |
| `with` | other domains whose bits go in the same `RESET` write |
| `preceded_by` | a domain whose reset must start after the write and end before this domain enters its reset |

An access is an object with `addr`, optional `write` (1 for a write) and `data`, and the reply it
must get: `error` (default 0), and `rdata` compared under `mask` (default all bits; without `rdata`
the value is not checked). For `core` and `sys` the testbench watches the reset synchronizer on the
`sys` side, so the bridge takes the `after` access at the first edge with the domain out of reset.
For every other domain the access is presented at the first `sys` edge after its reset was seen to
end. The `after` access of a held reset belongs to its release event, and that of `sys`, `eth_rx`
and `osc` (one reset per write) to the assert event.

### Rows allowed missing

Each entry is `{"link": "a" or "b", "sid": SID, "first": r0, "last": r1}` (decimal). Rows `r0`
to `r1` of that stripe may be missing from that link, and every row that does arrive must match
its expected packet exactly. Rows not listed must all arrive, in the order of the expect file.

### Rows that may be invalid

Each entry is `{"sid": SID, "first": r0, "last": r1}` (decimal) and applies to both links. The
generator decides every row's outcome under the start, production and send limits of the
specification, from the START and END times of each group's lines as the detector files schedule
them, each row's fetch cycles and the link credits (`model/asmodel/schedule.py`). A row that the
rules send `INVALID` is in `expect_x.txt` as its `INVALID` packet, and a row skipped at its send
limit is left out of it and counted in `counters.rows_skipped`. A row decided within `MARGIN` core
cycles of a limit (16, in the same file) may go either way. If it may still leave valid, it is listed here and must match either
its line in `expect_x.txt` or its line in `invalid_x.txt`, which lists these rows in order in the
same format. If it would be skipped or sent `INVALID` at its send limit, it is expected `INVALID`
and also listed in `rows_allowed_missing`. A row not listed must match `expect_x.txt`.

Every packet of a row with source lines must end within 64 us of the last pixel of its `LAST` in
the group that sent that line first. A row without source lines (`FIRST > LAST`) has no deadline.

### Other packets of a row

`alternative_a.txt` and `alternative_b.txt` list, in the format of the expect files, other packets
that a row of the expect file may arrive as, any number per row. They cover a row whose outcome the
specification leaves to timing, for example whether a group that has just relocked is included in
the row whose `LAST` is the index it relocked on. Every other row must match its expected packet.

### Loss rows

Each entry of `loss_rows` is `{"sid": SID, "row": r, "group": "a" or "b", "extra_cycles": {"a": [...],
"b": [...]}}` (decimal), a row that has started with the group included and is in production when
the group goes down. `extra_cycles` lists, per half row, `[quad, cycles]` for every quad (0 to 479)
whose fetch takes cycles beyond one, as the model counts its split fetches.
`loss_a.txt` and `loss_b.txt` hold, in the format of the expect files, one packet of each loss row
that the link sends, built by the model with the group left out. A loss row that does not match
its expected packet must keep the fetch boundary rule of the test plan (*Verification*, Statistics
and relock): its pixels are those of the expected packet up to a boundary quad of the half row and
those of the loss packet after it, and its header is the expected one with the group's beamlets
that the quads from the boundary on use added to the sub-field mask.

The testbench then turns the boundary quads of each half into the cycles, from the row's first
fetch, in which the loss can have come, with quad `q` first fetched `q` cycles after the first
fetch plus the extra cycles of the quads before it, and fails the case when the two halves allow
no common cycle. A loss row without `extra_cycles`, or one that a link does not send, fails too.

### Counters

`counters` holds `[low, high]` ranges for the statistics read at the end: `down`, `relocks`,
`left_out`, `rows_sent` and `rows_not_sent` as a list of two ranges (group or link A, then B), and
`rows_invalid`, `rows_skipped` and `span_rows`. A key that is absent is not checked. Whenever a case resets a
link, the testbench also checks that `ROWS_NOT_SENT` of that link equals the rows missing from it,
a packet cut on the wire included, and that the missing rows form one gap. Where the case gives no
`rows_sent`, `ROWS_SENT` must equal the packets decoded on that link.

### Statistics

`saturated` counts the pixels that the gain and offset rule saturated, over every line that the
receiver wrote (the model's written lines, faults included). For a line cut inside its header
(`line_bytes` below 36) it follows the specification's rule for a cut line: a pixel counts when at
least 8 more bytes followed it before the clock stopped, so the cut line adds its pixels 0 to
`line_bytes - 9` and the line before loses its last `8 - line_bytes - gap` pixels where that is
above 0.

`histogram` holds `start_period` and `lines`: the host starts an accumulation of that many lines
with a write of `HIST_CONTROL` at the end of line `start_period - 1` of group A (it is also listed
under `accesses`). Each group counts from its next line start, and a group that goes down keeps what
it had counted. `counted` gives, per group, the first and last period whose pixels the model
counted, and `file` names the file of expected bins. At the end of the case the testbench reads all
4,096 bins and compares every one. With `"saturating": true` every pixel that the accumulation
counts is 255 and no other pixel saturates, so the testbench also requires the bins of every beamlet
to sum to the `SATURATED` it read and to sit in bin 255. A line cut by a clock stop adds its
counted pixels to both, as `saturated` gives them, and it is one of the accumulation's lines when
its pixel 0 is counted.

`reset_line` holds `group`, `period` and `held_bytes` (8) for a line of a saturating accumulation
in whose middle the group's `det` domain enters reset. Its counted pixels depend on when the reset
arrives, so `saturated` and the bins leave them out. The testbench takes the time at which the
domain entered reset from its probe, counts the bytes of the line that had arrived by then, and adds
that count less `held_bytes` to the `SATURATED` and bin 255 of the group's beamlets, where a count
one either way is accepted for the byte that the reset ends inside.

Each entry of `accesses` is `{"period": n or "end", "addr": a, "status": s}` (decimal), with
optional `write` (1) and `data`, `rdata` and `mask` as for a reset event's access, and `offset_ns`.
An access with a period is issued at the end of line `period - 1` of group A, `offset_ns` later,
and one with `"end"` when the statistics are read at the end of the case. `status` is the reply
status of the host port (0 `OK`, 1 `REFUSED`, and so on), and `rdata` is compared only when the
expected status is `OK`.

`relock` names the group whose cable is pulled (`group`), the period of the record during which
its clock comes back (`clock_return_period`), the period of its first readable line
(`first_readable_period`), and `relock_lines`, the line starts of the group from the clock's return
up to and including the one whose header makes that line readable. The testbench measures the same
from the core's line window, prints it as `relock_lines <group> <count>`, and fails when it exceeds
`limit_lines` or differs from the model. It also fails when any packet flags a beamlet of the other
group or sets its `GROUP_x_OUT` flag.

### Expected summary

`expected` holds, per link (`a`, `b`), the counts `rows`, `invalid`, `flagged`, `span`,
`stripe_end`, `group_a_out`, `group_b_out`, the OR of all sub-field masks `mask_or`, and
`flagged_pixels`, a list of 16 counts of pixels that were output as 0 because beamlet `b` was not
usable. These are derived from the expect files and serve as a quick cross-check.

### Register path

With `"host": "ethernet"` the testbench reaches the register bus the way the host does. A host
model behind an RGMII PHY resolves the board's MAC address by ARP and then sends UDP commands, one
at a time, numbered from 1. Register accesses to consecutive addresses that are queued together go
out as one read or write command, and the accesses after one that fails are sent again in a new
command. `regs.txt` and its timed blocks, the register writes of reset events, the identification
reads at the start and the statistics at the end all take this path. A command that gets no reply
within 500 us counts as a failed access, and every frame that the board sends must pass the host's
checks of preamble, FCS, gap, addresses and checksums.

The `during` and `after` accesses of a reset event are then sent as commands once the reset is
seen to start or end. They cannot be placed in a given `sys` cycle, so the access in the first
cycle after a reset is made only by the cases that keep the `sys` register master. This is why the
reset cases run with the master, and `reset_sdram_rd_ethernet` repeats `reset_sdram_rd` over
Ethernet beside it. Because the `eth_rx` bit gives one reset per write, `reset_eth_rx_ethernet`
can write it over Ethernet and reach the board again with the next command.

### Host commands

Each entry of `host_commands` is sent at the end of line `period - 1` of group A, behind whatever
the host has queued. The keys are listed below, numbers in decimal.

| Key | Meaning |
|---|---|
| `period` | line period at which the command is queued |
| `opcode` | command opcode (1 read, 2 write, 3 capture read, 4 open session) |
| `address`, `first` | bytes 8 to 9 and 10 to 13 of the command, default 0 |
| `data` | write data, one number per register |
| `count` | bytes 6 to 7, default the length of `data` for a write, 0 for an open session and 1 otherwise |
| `sequence`, `session` | fixed sequence number and session field, default the host's own |
| `restart` | the host program restarts first and numbers its commands from this value |
| `copies` | number of times the command is sent with one sequence number and session, default 1 |
| `gap_ns` | time from a reply to the next copy, default 2,000 |
| `timeout_us` | time the host waits for each reply, default 500 |
| `lost_replies` | the first this many replies are lost before the host sees them, and the command goes again with its number after each time-out, default 0 |
| `second_host` | true when a second host program, with its own MAC, IP address and UDP port, sends the command |
| `concurrent` | true when the second host sends the command on its own, without waiting for a command of the first host that is in flight (needs `second_host`), see below |
| `before_reset` | a domain whose reset must start after the first reply has been received, and must start |
| `reply` | the reply of the first copy, or null when the command must be dropped without one |

`reply` holds `status`, and optionally `count`, `session`, and `words` (read data, compared under
`mask`). Every later copy must get exactly the reply of the first, bytes included.
### Capture

A capture case writes `CAPTURE_BEAMLETS`, `CAPTURE_LINES` and the arm command at the end of
`regs.txt`, and a `trigger` event starts it. The generator places the trigger at least 1 us away
from every line start of both groups, so the first recorded line of each group is the first line
that starts after the trigger. The trigger must also come after the SDRAM is initialized (200 us
after the `sys` reset), because nothing holds a capture back before that and the record FIFOs
would overflow. The testbench reads `SYS_STATUS` when the trigger rises and fails the case if bit 3
is clear. Capture cases use `"host": "ethernet"`, since the records are read with command 0x03.

| Key | Meaning |
|---|---|
| `slots` | two entries, for slot 0 and 1, each null for a slot left off or an object with `beamlet`, `file` (the record file), `records` (how many the slot must hold), `first_line` and `last_line` (line indices of its first and last record) and `missing_lines` (indices between those two that have no record, for the report) |
| `lines` | `CAPTURE_LINES` |
| `status` | `CAPTURE_STATUS` at the end, 3 for done without overflow or stop |
| `trigger_count` | `TRIGGER_COUNT` at the end |
| `readout` | ranges `{"slot", "first", "count"}` read over Ethernet, in capture reads of up to five records |

After the drain the testbench reads `CAPTURE_STATUS`, both counts and `TRIGGER_COUNT` in one
register read and requires them to equal the case. It then compares every record of each enabled
slot, byte for byte, with the record in the SDRAM model at word address `slot * 2^23 + 136 n`, a
word holding two record bytes with the first in bits 15 to 8. It also requires the record after
the last one to be empty and the write bursts to number 17 per record. Where a slot has missing
lines the bursts may be more, because the pixels of a record cut by a group loss can be written
before the writer drops it. Every record in `readout`
is read over Ethernet and compared byte for byte in the same way, and the number of records
compared for each slot must equal the sum of its ranges' counts. `capture_full_stripe` reads the
first and last five records of each slot and every 1,000th record between them.

### Status LEDs

`leds` holds `steps` and `heartbeats`. Each step samples `status_led` and requires it to equal
`value` in the bits of `mask`.

| Key | Meaning |
|---|---|
| `name` | step name for the log |
| `period`, `offset_ns` | the step comes `offset_ns` after the end of line `period - 1` of group A |
| `at_ns` | instead of a period, the time from the start of the simulation (0 is the configuration, and `reset_n` is held low for the first 500 ns) |
| `status`, `status_mask` | optional, `STATUS` is read first and must equal `status` in the bits of `status_mask`, and the LEDs are sampled when the read is answered |
| `value`, `mask` | expected `status_led` and the LEDs compared |

A heartbeat entry loads a counter of the image over VPI, at `period` and `offset_ns` as for a step,
with `preload`, and requires LED `led` to change `cycles` edges of a clock of `clock_mhz` (with the
case's `osc` offset) after the load, one edge early to four late. `counter` is the counter's
hierarchical name below `assembler_top`. The counters toggle their LED every 2^26 cycles, which no
case can simulate, so each is preloaded `cycles` counts before its bit 26 rises or falls. A counter
that the image does not have, or that has other than 27 bits, fails the case.

## capture_0.txt and capture_1.txt

One line per record, in record order:

```
<n> <period> <r0 r1 ... r271>
```

`<n>` is the decimal record number and `<period>` the decimal line period of `det_*.txt` that the
record was taken from. The 272 record bytes follow as 544 hex characters, the 16-byte header first.
`reply` holds `status`, and optionally `count`, `session`, `opens` and `words` (read data, compared
under `mask`). Every later copy must get exactly the reply of the first, bytes included.

An open session without a fixed `sequence` or `session` is sent as a host starts one. The open
names the host's session, 0 while it knows none, and carries the host's open number. A `SESSION`
reply makes the host send the open again at once with the same number, naming the session that
the reply carries, and `opens` is then 2. After `OK` the host takes the reply's session and numbers
its commands from 1, and its next open draws a new number. A `SESSION` reply to a command of the
host's current session also makes it forget its session and its open number, as after a restart.

The two hosts draw their open numbers from one splitmix64 generator seeded with `host_seed`, each
number being the upper 32 bits of an output, in the order in which the opens go out. The first
open after power-on makes the session given by the low 16 bits of its number (1 if they are 0), so
the generator of the cases predicts every session from the seed. Both hosts go through the one
host model and send one command at a time, except a `concurrent` command. The second host sends
that one from its own sender as soon as the receive wire is free, and the two frames follow each
other on the PHY as through a switch. The testbench then requires that the command's frame ended
while a command of the first host was in flight (after that command's frame and before its
reply) and that its own reply came after the reply to that command.

## regs.txt

One register access per line, most of them writes:

```
W aaaa dddddddd
```

`aaaa` is the 16-bit word address and `dddddddd` the 32-bit data, both hexadecimal. The accesses
are applied in order through the register bus before any detector traffic, and each write must
complete with `error = 0`. A line `@ n` (decimal) starts a block of accesses that are issued at the
end of line `n - 1` of group A instead, for example the new stripe after a `core` reset. A line
`@ end` starts the last block, issued after the statistics are read at the end of the case.

Three more kinds of line name the reply that an access must get:

| Line | Access | Reply |
|---|---|---|
| `R aaaa dddddddd mmmmmmmm` | read | `error = 0`, `rdata` equal to `dddddddd` in the bits set in `mmmmmmmm` |
| `WE aaaa dddddddd cccccccc` | write of `dddddddd` | `error = 1`, `rdata` equal to the code `cccccccc` |
| `RE aaaa cccccccc` | read | `error = 1`, `rdata` equal to the code `cccccccc` |

The case fails if any of them gets another reply or none. Values of more than 32 bits (OX, OY, TX, TY) are written as two words, `_LO`
holding bits 31 to 0 and `_HI` bits 63 to 32 of the sign-extended value. Signed fields narrower
than 32 bits are sign-extended. A knot is written at `REG_KNOT + i * K + j` as
`{KY[15:0], KX[15:0]}`. Each stripe's set ends with `ARM = 1`. A case with two stripes writes the
second full set and its `ARM` right after the first `ARM`, which the core takes at once because no
stripe is active yet, so the second set is queued until the first stripe ends.

## det_a.txt and det_b.txt

One record per line period, `line_periods` records in all, for line indices
`first_line_index + n`. A record of a running clock is

```
<gap> <frame> <lane0> <lane1> <lane2> <lane3> <lane4> <lane5> <lane6> <lane7>
```

`<gap>` is the decimal number of whole idle bytes (0x00 on every data and frame lane) sent before
the line. For record 0 it counts from the start of detector traffic. `<frame>` and each
`<laneN>` are the 256 bytes of the line as 512 hex characters, byte 0 first, each byte sent most
significant bit first. The bytes are exactly as they appear on the wire, with faults already
injected (a stuck pair, a corrupted header).

A record while the clock is stopped is

```
<gap> -
```

and means that the clock stays stopped for `<gap> + 256` byte times of that group and nothing is
sent. After the last record the data and frame lanes stay at 0x00. The clock keeps running, unless
the last record is a `-` record, in which case it stays stopped until the end of the case.

## histogram.txt

One line per beamlet, `<b> <bin0> ... <bin255>`, with the beamlet number in decimal and each bin as
a hexadecimal count of raw pixels (before gain and offset) of that value.

## expect_a.txt and expect_b.txt

One line per row packet, in the order in which the link must send them:

```
<sid> <row> <w0> <w1> ... <w652>
```

`<sid>` and `<row>` are decimal. Each `<wN>` is 7 hex characters: the 4-bit frame nibble, then the
24-bit data word of the link cycle. Word 0 has frame nibble C, words 1 to 651 have 4, and word 652
has 6. The idle words between packets are not listed.
