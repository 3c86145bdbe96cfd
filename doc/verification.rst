Verification
============

We verify the image against the NumPy reference model, which defines every
output pixel, header and flag. The model writes test cases as wire bytes for
both detector groups and the expected packets of both links. A Verilator
testbench drives the whole image at the bit level from independent, drifting
clocks, decodes both links and compares every packet. Protocols whose
ordering is the main job of a block are model-checked in Murphi before their
RTL. This document is the test plan. It says what each check must show, and which
parts exist today. No result is claimed here, and runs are recorded in
``runs/`` as they happen.

What exists
-----------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Part
     - State
   * - Reference model and case generator
     - written (``model/``), all committed cases and ten long ones written
       to ``build/``
   * - Model unit tests
     - 192 tests, all pass
   * - Top-level testbench
     - written (``tb/``): detector drivers, link decoders, case reader,
       register loading through the host port's bus master or over RGMII,
       an Ethernet host with sessions, trigger pin, SDRAM and capture
       checks, reset and edge clock handshake probes, status LED and
       heartbeat checks. The 117 cases (45 at 21 knots) and 55 self-tests
       pass on the RTL of commit 6928e8e (record *Release 2.2*)
   * - Unit testbenches
     - receiver, line buffer, line window, map engine, row engine and
       interpolator, link transmitter, statistics, host port, capture; each
       with planted faults that its checks catch
   * - Murphi models
     - line window, gather pipeline and host replay with sessions, all
       pass, each with broken copies that fail
   * - RGMII host and SDRAM models
     - the SDRAM model and a C++ host behind an RGMII PHY
       (``tb/tb_host.cpp``) run in the top-level testbench, the SystemVerilog
       host model in the host port's unit testbench
   * - Planted bugs
     - eight drawn, M1 to M3 caught in the CI run of commit d21036e, M5 by
       the lint and M6 by ``register_paths`` in runs of CI's check for each
       alone (record *Sessions at the top level, capture settings during a
       capture, planted bugs M5 and M6*). M4 is equivalent and not counted.
       M7 is caught by the pin check and M8 by ``identity``, and the whole
       table gives 7 caught, 0 missed (record *Planted bugs M7 and M8, M4
       equivalent*)
   * - Long runs
     - ``rotation_full``, ``rotation_full_reverse``, ``line_rate`` and
       their 21-knot variants pass with the RTL of releases 2.1 and 2.2,
       worst row 537 core cycles (records *Release 2.1* and *Release 2.2*). ``capture_full_k21`` passes
       at full depth (record *Release 2.0*). ``capture_full_stripe_k21`` passes at full depth
       beside a stripe of 61,688 rows, worst row 527 core cycles (record
       *Full-depth capture beside a stripe*)
   * - Row schedule trace
     - 108 of the 117 cases within 16 core cycles of the schedule model on
       the RTL of commit 6928e8e, each passing on its trace build, largest
       difference 10.2 cycles. The other nine arm no stripe and are reported
       as not traced (record *Release 2.2*)
   * - Coverage
     - top-level testbench alone 96.3 % of the 21-knot image and 97.3 % of
       the 17-knot image, merged with the unit testbenches 98.6 % (CI run
       of commit d19781b)
   * - Gate-level run
     - six 21-knot cases pass in full on the release netlist with its
       10 ms PHY reset (``make tb-netlist``), on the netlists of releases
       2.0, 2.1 and 2.2 (records *Gate-level runs on the release netlist*
       and *Release 2.2*). On the release 2.2 netlist
       ``histogram_cut_57_k21`` and ``histogram_det_reset_k21`` pass too,
       and ``status_leds_k21`` fails on LED 13 alone, because the
       testbench finds no core heartbeat counter to preload in the
       flattened netlist
   * - Four-seed place and route
     - at release 2.0 (commit c4f0406), release 2.1 (commit eb21603) and
       release 2.2 (commit 6928e8e) all four seeds meet every clock with
       bitstreams packed and no hold violation reported; seed 3 is
       committed (records *Release 2.0*, *Release 2.1* and *Release 2.2*)
   * - Four-state run
     - replays the pins of ``four_state_traffic_k21`` from Verilator at 21
       knots: both links, registers and a capture over Ethernet, every
       domain reset in traffic. Passes on the RTL of commit 4151aa5, of
       release 2.1, eb21603 (record *Four-state run under traffic*), and of
       release 2.2, 6928e8e (record *Release 2.2*)

Reference model
---------------

The model implements *Datapath formats and arithmetic* line for line, and the
scheduling rules of *Assembler specification* as far as they decide which
rows are sent, invalid or flagged. Its unit tests run in CI and check the
model against independent computations:

* identity: nominal calibration maps design pixel ``(r, k)`` to the raw pixel
  the datapath names, for every beamlet and both knot counts;
* per-stripe setup: the series for sine and cosine against floating point,
  within the stated error, over the whole ``THETA`` range;
* per-pixel map and bilinear: a scalar version written with Python integers
  against the vectorized model, on random pixels of random calibrations;
* seams: weights, the quad rule and the beamlet ranges of the two halves;
* flags: each of the five usability rules alone, including offsets of 8.5
  and 20 pixels either way;
* planner: clipping at both stripe ends, the span limit and empty rows;
* fetch cycles: the block rule of the fetch window counted pixel by pixel
  against the model's fetch cycles, for third lines, third words and a quad
  that needs both, and the split fetches of random grids within the
  calibration limits against the row budget's derivation, whose crossing
  counts are checked by enumeration;
* CRC and framing: the CRC-16/CCITT-FALSE check value, header bytes and
  packet layout.

Top-level testbench
-------------------

The testbench reads a case, writes its registers before traffic, and drives
both detector groups from their wire-byte files at the clock offsets
the case gives. It decodes both links and checks:

* every packet, bit for bit, against the expected packets, in order, except
  rows the case allows to be missing;
* for every row with source lines, the time from the last pixel of ``LAST``
  to the last word of its packet, which must stay within 64 us, a row that
  the case does not expect included;
* the line error counts and the other statistics the case gives;
* that a link never stops sending words and that no register access hangs.

A case reaches the register bus in one of two ways. By default a register
master in the testbench is forced onto the host port's request, which can
place an access in a given ``sys`` cycle. With ``"host": "ethernet"`` a host
model drives the RGMII receive pins as a PHY with internal delays would,
resolves the board by ARP and sends every access as a UDP command. It
decodes the transmit pins and fails the case on a bad preamble, FCS or gap,
a reply with a wrong address, checksum or length, a reply that no command
waits for, and a command left without a reply. ``identity``, ``rotation``
and the host replay cases run this way. Timed commands in a case, with fixed
sequence numbers, repeated copies and the reply each must get, test the
replay rule of *Assembler specification* on the whole image.

The generator decides which rows leave ``INVALID`` and which are skipped at
their send limit by scheduling every row in core cycles, from the line times
of each group in the case, the fetch cycles of each row and the link credits
(``model/asmodel/schedule.py``). Its few latencies were read from a build of
the testbench that traces the scheduler, and ``make tb-trace`` compares every
row's start and outcome with the RTL's on every case, the K = 21 cases on a
second trace build with 21 knots. Only a row decided
within 16 cycles of a limit is left open, with its ``INVALID`` packet allowed,
or allowed to be missing near the send limit.

Where the specification leaves a row's outcome to timing, the case lists the
other packets that the row may arrive as, each computed by the model. This is
used for the row whose ``LAST`` is the index that a group has just relocked
on, which may leave the group out or include it with its pixels flagged.

The checks themselves are tested in the same run. ``tb/run_cases.py`` makes
bad copies of some cases (a corrupted expected word, a row taken out of the
expect file, a wrong counter range, a missing other packet, a narrower gap,
a wrong reply to an access around a reset, a deadline of 50 us in place of
64 us, a skipped, ``INVALID`` or ``SPAN`` row count off by one, a changed histogram bin or saturation count, a refused read expected
to pass, a relock limit below the measured time, the relock timed on the wrong
group, a loss row's packet without its group replaced by the expected one or
named for the other group, relock figures without the search delay, one
restart handshake too many, a loss row whose half B is given 20 extra cycles
before its first quad, a column origin walk stated the wrong way, a histogram
taken as saturating whose pixels are not, a reset line counted with four held
bytes, an LED expected lit in power-on reset, a heartbeat toggle expected ten
edges early), and each
copy must fail for its own reason. ``tb/tb_selfcheck.cpp`` also feeds the
fetch boundary rule loss rows made by hand, one that keeps it and six that
break it, and a good and a bad one through the row checker, pairs of half row
boundaries that meet in one loss cycle and three that do not, and column
origins that walk with and against the stated direction.

Statistics and relock
~~~~~~~~~~~~~~~~~~~~~

``tb/tb_stats.cpp`` adds the checks that a case asks for with its
statistics keys. It issues the case's register accesses at their line
periods and compares the reply status and data. At the end it reads every
histogram bin and the ``SATURATED`` counters and compares them with the
model, which counts the raw wire pixels of each group's written lines from
the first line start after the accumulation begins, and stops counting a
group at its first line that is not written.

For a relock case it finds the moment the forwarded clock comes back (the
first edge after more than 1 us without one) and the moment the core's line
window first shows a readable line of that group, and counts the group's
line starts between them. The figure is printed as ``relock_lines a 4`` and
must not exceed 16 lines nor differ from the model. Every packet on both
links is also checked for a beamlet of the other group in its sub-field mask
or the other group's ``GROUP_x_OUT`` flag. The probe sits in the testbench
shell, so the figure is measured on the RTL only.

``relock_a`` and ``relock_b`` run at the 12 us trigger period of the reset
cases, with the clock stop 2.5 us into a gap, so that no row is in
production when the group goes down. At the 6.4 us line period a row is
nearly always in production then, which ``relock_a_line_rate`` and
``relock_b_line_rate`` cover by stopping the clock 128 bytes into a line.
The header of that line has ended the line before, so the row whose
``LAST`` is that earlier line has started with the group included and is
about a third of the way through when the toggle monitor takes the group
down. Every fetch after that fails the readable rule for the group's
beamlets.

The testbench checks such a row (a *loss row*, named by the case with its
group) by the fetch boundary rule. The case gives two packets for it, the
expected one with the group included and one built by the model with the
group left out. The half engines fetch one quad a cycle in order, so in each
half row there is one boundary quad ``n`` (0 to 480) for which

* every pixel of the quads before ``n`` is that of the packet with the group
  included,
* every pixel of the quads after ``n`` is that of the packet without it,
* each pixel of quad ``n`` is one or the other, because a split fetch reads
  the quad in two cycles,
* the sub-field mask is that of the packet with the group included, plus
  every beamlet of the group that a pixel of the quads from ``n`` (or from
  ``n + 1``) on uses by the beamlet selection of *Datapath formats and
  arithmetic*, and ``FLAGGED`` follows the mask,
* every other header byte is that of the packet with the group included,
  because the group was not left out of the row (no ``GROUP_x_OUT``, not
  counted in ``LEFT_OUT``, stage position as at the row's start), and both
  CRCs are right.

The checker does not need to know when the loss came. It finds every ``n``
that the pixels allow and accepts the packet if the mask fits one of them,
and the log names the range (for example quad 150 to 151 of link A's half
for group A). A row whose pixels of the group are all used before the loss,
such as link B's half for group A, simply matches its expected packet.

The two halves are then compared with each other, by the rule of *Assembler
specification* (Group loss and relock) that both see the loss in the same
cycle. The case gives, for each loss row, the quads of each half whose fetch
takes more than one cycle (``extra_cycles``, from the model's split fetches).
The testbench turns each half's range of boundary quads into the range of
cycles after the row's first fetch in which the loss can have come, with
quad ``q`` first fetched ``q`` cycles after the first fetch plus the extra
cycles before it, and the two ranges must meet. The log gives both, for
example ``A - to 480, B 466 to 468`` for a loss of group B that half A saw
in its last quad. Because half B uses group A only in its first quad and half
A uses group B only in its last, the comparison narrows a loss of group B
near the end of a row and one of group A in the first cycles, and elsewhere
one half gives only an open range. ``relock_b_header_cut_k21`` puts a loss of
group B in cycle 466 to 468, so quad 479 of half A must be flagged, and the
bad copy with 20 extra cycles before half B's first quad fails it.

A cable pulled before byte 36 of a line ends no line, so the line before is
received but never readable and its row leaves the group out, and the row in
production at the loss is the one before. ``relock_a_header_cut`` pulls group
A 2 bytes into a header, inside the sync word, and ``relock_b_header_cut`` and
``relock_b_header_cut_k21`` pull group B 12 bytes in, after the index and the
stage position. All three check the saturation counts by the specification's
rule for a cut line (a pixel counts when eight more bytes followed it), here
none of the cut line and pixels 0 to 3, with the cut line's pixels saturated
on the wire. Four copies saturate the pixels that the rule leaves out:
``relock_a_header_cut_2_line_before`` the last 8 pixels of the line before a
cut in the sync word (2 of them count), and
``relock_a_header_cut_4_returning``, ``relock_a_header_cut_20_returning`` and
``relock_b_header_cut_12_returning_k21`` the first 64 pixels of the line that
comes back with the clock (none count, and the cut header counts no header
error). Each reads more than the model on a receiver that is not held in reset
while its clock is stopped. In ``relock_b_header_cut_lagging_k21`` group B is
1 us behind A, so the row whose ``LAST`` is the unended line waits for the
toggle monitor, and ``make tb-trace`` fails it by 58.3 cycles with a schedule
model that waits only for a clock stopped after that line's header. In the
other header cut cases the pulled group leads by 1 us and the row waits for
the other group's end.

Rows made after a relock read none of the group's lines from before the
loss, because the loss cleared their tags. The plain stripes of the other
relock cases never reach back that far. In ``relock_a_line_rate_rotated``
and ``row_counts_link_reset``, whose rows span 25 and 26 lines, the model
flags those pixels.

The edge clock restart runs as a four-phase handshake of request and done.
Where a case gives ``restart_handshakes``, the testbench follows both
levels in the core for each group and requires every restart to pass
through all four phases in order, with the number of restarts the case
gives.

Histograms across a cut
~~~~~~~~~~~~~~~~~~~~~~~

A running histogram takes the same pixels as ``SATURATED``, and a line cut
by a cable pull is one of its lines when its pixel 0 is counted. The
``histogram_cut_`` cases make this exact. Every pixel of the lines that an
accumulation of six lines counts is 255 at unit gain, every other pixel is
0x64, and the lines are 400 idle bytes apart, so the bins of each beamlet
must sum to its ``SATURATED`` and all sit in bin 255. The host clears the
statistics and starts the accumulation 3 us into a gap, 7 us before the
next line of either group. Group A's clock stops ``C`` bytes into its third
counted line and stays stopped, and group B ends the accumulation with its
six lines. The testbench reads ``SATURATED`` and the bins with A still
stopped and prints every beamlet's figures. The model gives both by the
rule for a cut line, 512 + ``C`` - 8 for group A's beamlets (561 at 57
bytes) and 1,536 for group B's, so the case cannot pass with the bins and
``SATURATED`` wrong in the same way. The cuts are 2 bytes in (inside the
sync word, so the line counts no pixel), 12 (inside the header), 57 and
250.

``histogram_det_reset`` holds det_a in reset (``RESET`` bit 1) from about
128 bytes into A's third counted line instead. The moment the reset arrives
depends on the register path, so the testbench takes it from the reset
probe of det_a, counts the bytes of the line that had arrived by then, and
adds that count less eight to group A's figures. One pixel either way is
accepted for the byte that the reset ends inside. The bins must equal
``SATURATED`` exactly.

Status LEDs
~~~~~~~~~~~

``status_leds`` compares all sixteen LEDs with the LED table of *Assembler
interface* at each step below. Where the state is a core or group state,
the testbench reads ``STATUS`` first and samples the LEDs when the read is
answered, so the step also shows the state that the LEDs must follow. The
case runs at the 12 us trigger period with the forced register master.

==========================================================  ===========  ==========  ==============
Step                                                        Line period  ``STATUS``  ``status_led``
==========================================================  ===========  ==========  ==============
configuration, and ``reset_n`` low at 450 ns                --           --          0x0000
both groups up, no stripe armed                             20           0x30F       0x1F0F
``RESET`` = 0x8, link A held                                22           0x30B       0x9F0B
``RESET`` = 0, group A's clock stopped                      26           0x20E       0x9F0E
L0, NL, NR, SID, PY and ``ARM`` = 1 written, the set taken  40           0x31F       0x1F1F
a second stripe armed while the first runs                  41           0x33F       0x1F3F
both stripes done                                           59           0x30F       0x1F0F
``reset_n`` held low for 20 us                              62           --          0x0000
==========================================================  ===========  ==========  ==============

The heartbeats on LEDs 13 and 14 toggle every 2^26 cycles (0.75 s of
``core`` time and 0.54 s of ``sys`` time), which no case can simulate. The
testbench therefore preloads each counter over VPI (``heartbeat`` in
``assembler_core`` and ``sys_heartbeat`` in ``assembler_top``, both 27 bits,
made public by ``tb/tb_public.vlt``) 500 counts before its bit 26 rises, and
again 500 counts before it falls, and the LED must change 500 edges of its
clock after each load, one early to four late for the output register. Only
those last 500 counts of a half period are simulated. An image without the
counter fails the case with the counter's name.

Row time
~~~~~~~~

*Assembler specification* counts a row from its first fetch to the first
fetch of the next row when that row is already waiting, and the full-length
run reads the worst of them in ``WORST_ROW``. When the next row is not yet
ready, the count ends where a waiting row would have made its first fetch,
so every row that uses the half engines has a row time, and the register
holds a figure in the sustained runs too, where rows never queue. A case
within the calibration limits may bound ``WORST_ROW``. The lower bound of 480
cycles, one per quad, catches a register that reads 0, and the upper bound is
the specification's 560. ``worst_row`` runs 24 unqueued rows at full rotation
at the 6.4 us line period for this check.

Resets
~~~~~~

A reset case writes the reset register during traffic, at a set time after a
line end, so that the reset falls either between rows or in the middle of one.
The model gives the outcome from the reset table of *Assembler specification*:
which lines the receiver misses, which rows leave a group out, which rows a
link does not send. The testbench checks, besides the rows:

* the statistics the case gives (group down, relocks, rows left out, rows
  sent, not sent, invalid, skipped and with ``SPAN``), and for a link reset that
  ``ROWS_NOT_SENT`` equals the rows missing on that link, a packet cut on
  the wire included, that they form one gap, and that ``ROWS_SENT`` equals
  the packets decoded;
* that every DELAYF holds the taps last written to its register at the end
  of the case. The testbench drives no skew between lanes, and
  ``reset_det_a`` was bit-exact even with group A's taps left at 0 after
  the reset, so only this comparison shows lost taps;
* a register access while the domain is in reset, with the reply the
  specification gives (``RESET`` status for a core register during a
  ``core`` reset, a normal reply otherwise);
* a register access in the first cycle after the reset ends, which must be
  served normally. For ``core`` and ``sys`` the testbench watches the reset
  synchronizer on the ``sys`` side, so the bridge takes the access at the
  first edge with the domain out of reset. For the other domains no register
  sits behind the reset, and the access is presented at the first ``sys``
  edge after the reset was seen to end;
* that no port takes a transfer while the logic behind it is in reset. Probes
  in the testbench shell watch, in each domain's own clock, the core's
  register slave and its outputs to the links, each link's row and header
  FIFO write pointers, the link pins (idle words only), the line buffer
  writes and line events of each receiver, the ``sys`` register
  acknowledge and Ethernet transmit, the SDRAM read FIFO, the received frame
  FIFO, and the held reset requests in the ``osc`` sequencer. The
  ``sdram_rd`` probe sees no traffic in these cases, because no capture
  readout runs in them.

The reset cases keep the forced register master, because the access in the
first cycle after a reset cannot be timed over Ethernet. ``reset_sdram_rd_ethernet``
runs the ``sdram_rd`` reset of ``reset_sdram_rd`` with every write and read
over Ethernet. The ``eth_rx`` bit gives one reset per write, like the ``sys``
and ``osc`` bits, and ``reset_eth_rx_ethernet`` writes it over Ethernet and
then reaches the board with every later command.

.. list-table::
   :header-rows: 1
   :widths: 24 56 10 10

   * - Case
     - What it must show
     - Where
     - State
   * - ``identity``, ``identity_k21``
     - nominal calibration, short frames, every row bit-exact, for both knot counts
     - CI
     - generated
   * - ``rotation``, ``rotation_k21``
     - full rotation, bit-exact, column origin moving
     - CI
     - generated
   * - ``rotation_full``
     - full rotation until the column origin has moved more than 16 columns, bit-exact, split fetch rate reported
     - release
     - generated
   * - ``rotation_reverse``, ``rotation_reverse_k21``, ``rotation_full_reverse``, ``rotation_full_reverse_k21``
     - the rotation's sign turned (-6 mrad), so that the column origin walks down one column at a time and never up, from 0 to -1 at row 84 of 96 rows and from 0 to -17 over 2,800 rows, bit-exact, ``WORST_ROW`` between 480 and 560
     - CI (96 rows), release
     - generated, passes (worst row 536 and 537 cycles in 96 rows, 537 in 2,800 rows)
   * - ``column_origin``, ``column_origin_k21``
     - two stripes of 130 rows at 3.9 mrad (``SIN`` of exactly 2^16 and -2^16 units), the column origin walking up from 0 to +1 at row 128, whose origin lies half way at 0.5, and down from -3 to -4 at row 129, with row 128 half way at -3.5 and rounded up to -3, bit-exact, the direction of each walk checked on both links, ``WORST_ROW`` between 480 and 560
     - CI
     - generated, passes (worst row 533 cycles)
   * - ``displacement``
     - the full +-12-line displacement with a queued row, bit-exact and no flags
     - CI
     - generated
   * - ``offsets``
     - horizontal offsets of 8.5 and 20 pixels either way, flags bit-exact
     - CI
     - generated
   * - ``stuck_pair``
     - one data pair stuck for some lines, its pixels flagged, its line error count up by exactly the bad lines
     - CI
     - generated
   * - ``line_rate``
     - 6.4 us line period for at least 2,000 rows at full rotation, ``WORST_ROW`` at most 560, for 17 and 21 knots
     - release
     - generated
   * - ``worst_row``
     - 24 rows at full rotation at the 6.4 us line period, none queued, ``WORST_ROW`` between 480 and 560
     - CI
     - generated
   * - ``skew_drift``
     - both detector clocks drifting within +-100 ppm on a common trigger, no flags
     - CI
     - generated
   * - ``skew_beyond``
     - group B two and a half line periods behind A, accepted at its relock, left out and flagged in every row
     - CI
     - generated
   * - ``skew_allowance``
     - group B 1.95 line periods behind A and included in every row, seven rows on the stripe's last line, of which the fourth and later leave ``INVALID`` at the start limit
     - CI
     - generated
   * - ``slow_trigger``
     - trigger period 40 us, every row starts at its start limit with both groups left out, on time
     - CI
     - generated
   * - ``header_error``
     - one bad header, two lines failed for the group's eight beamlets
     - CI
     - generated
   * - ``header_errors``
     - two bad headers in a row, group A down and relocked, both failed lines counted
     - CI
     - generated
   * - ``relock_restart_count``
     - group B's clock stops for three lines and returns with its count restarted at 0, B stays down and left out, every row on time
     - CI
     - generated
   * - ``both_groups_down``
     - both clocks stop after the same line, B returns after 3 lines and is accepted whatever its index, 5 rows skipped and counted, A returns after 36 lines and is accepted against B
     - CI
     - generated
   * - ``link_reset_midrow``
     - link A reset alone in mid-row for two line periods, later link B, the other link unaffected, exactly three rows not sent and counted, one gap in the row index, then bit-exact rows
     - CI
     - generated
   * - ``link_reset_on_wire``
     - link A reset alone while a packet is on the wire, later link B, the cut packet, the row in production and the row begun during the reset not sent and each counted once, ``ROWS_SENT`` equal to the packets decoded
     - CI
     - generated
   * - ``stripe_boundary``
     - two stripes back to back, clipped rows flagged, four clipped rows at the end of the first, nine at the end of the second, whose last four leave ``INVALID`` on time
     - CI
     - generated
   * - ``clipped_rows_skipped``
     - 32 rows half a line apart with rows 1 to 31 on the stripe's last line, rows 0 to 5 valid, 6 to 9 ``INVALID`` on time, 10 to 31 skipped at their send limit and counted (row 31 carries ``STRIPE_END``), then the next stripe whole under its own ``SID``
     - CI
     - generated, passes (fixed under *Design review*, R32)
   * - ``stripe_taken_late``
     - a second stripe that starts four lines into the first and is taken when the first ends, its rows 0 to 7 skipped at their send limit, 8 and 9 ``INVALID``, 10 to 15 valid
     - CI
     - generated, passes (fixed under *Design review*, R32)
   * - ``stripe_taken_late_k21``, ``stripe_taken_late_six_k21``
     - ``stripe_taken_late`` with 21 knots, the second stripe four or six lines into the first, its rows 0 to 8 (or 0 to 5) skipped at their send limit, 9 and 10 (or 6 to 8) ``INVALID``, the rest valid
     - CI
     - generated, passes
   * - ``clipped_rows_skipped_k21``
     - ``clipped_rows_skipped`` with 21 knots, rows 6 to 9 ``INVALID`` and 10 to 31 skipped as with 17, the skips 72 cycles apart
     - CI
     - generated, passes
   * - ``knot_gradient_k21``
     - ``KY`` stepping by the specification's 2 lines between neighbouring knot columns at a rotation of 4 mrad, 544 cycles a row in the model, ``WORST_ROW`` between 480 and 560
     - CI
     - generated, passes
   * - ``knot_gradient_steep_k21``
     - ``KY`` stepping by 8.25 lines, 599 cycles a row at the 6.4 us line period, so the rows fall behind the lines, rows 103, 126 and 149 ``INVALID`` at their start limit as the model predicts, rows 102, 124, 125, 147 and 148 within 16 cycles of a limit left open, ``WORST_ROW`` exactly 599
     - CI
     - generated, passes
   * - ``knot_gradient_beyond_k21``
     - ``KY`` stepping by 4.25 lines without rotation, beyond the specification's bound, 569 cycles a row, past the budget of 560 but within a line period, so no row leaves ``INVALID``, as the model predicts, ``WORST_ROW`` exactly 569
     - CI
     - generated, passes
   * - ``scale_largest_k21``, ``scale_smallest_k21``
     - the x step at the specification's limits (2^24 + 104,857 and 2^24 - 104,857) with the beamlet origins following it, the 2-line ``KY`` grid at 5.7 mrad, bit-exact with no flags, third words in the first and none in the second, ``WORST_ROW`` exactly the model's longest row and at most 560
     - CI
     - generated, passes (549 and 543 cycles)
   * - ``scale_queued_k21``
     - ``scale_largest_k21`` with rows 0.9 lines apart, so that from row 8 on each row starts when the one before it ends, every row's start within 16 cycles of the model in ``make tb-trace``, third words included, ``WORST_ROW`` exactly the model's longest row
     - CI, ``make tb-trace``
     - generated, passes (550 cycles, every start within 0.4 cycles)
   * - ``reset_det_a``, ``reset_det_b``
     - a detector domain reset alone between rows for four line periods, rows meanwhile leave the group out, relock without an edge clock restart, group counts, gains other than 1 and delay taps of 3 to 35 kept through the reset
     - CI
     - generated
   * - ``reset_core``
     - a ``core`` reset in mid-row, ``RESET`` status during it, the rest of the stripe never sent, a second stripe from the register reset values (unit gain, zero knots) after both groups relock
     - CI
     - generated
   * - ``reset_sys``
     - a ``sys`` reset with ``sdram_rd`` held in reset, the held reset released, rows unaffected
     - CI
     - generated
   * - ``reset_osc``
     - an ``osc`` reset with ``sdram_rd`` held, a new ``eth_rx`` request during it that waits and then acts, rows unaffected
     - CI
     - generated
   * - ``reset_sdram_rd``, ``reset_eth_rx``
     - the ``sdram_rd`` reset alone for two line periods, one ``eth_rx`` reset by a write of its bit, rows unaffected
     - CI
     - generated
   * - ``reset_sdram_rd_ethernet``
     - the ``sdram_rd`` reset of ``reset_sdram_rd`` with registers, reset writes and reads over Ethernet
     - CI
     - generated
   * - ``reset_eth_rx_ethernet``
     - the ``eth_rx`` bit written over Ethernet during traffic, its reply received, one reset of the receive front end, ``RESET`` read as 0 afterwards and every later command answered
     - CI
     - generated, passes since the RGMII receiver leaves reset into the delimiter search (it failed on the frame sent as the reset ended)
   * - ``reset_sys_osc``, ``reset_sys_osc_ethernet``, ``reset_eth_rx_osc``
     - one ``RESET`` write of the ``osc`` bit with the ``sys`` or ``eth_rx`` bit during traffic and with ``sdram_rd`` held, each domain reset once, the ``sys`` or ``eth_rx`` reset beginning only after the ``osc`` reset has ended and the ``sys`` reset only after the reply is back, ``RESET`` read in the first ``sys`` cycle after the ``sys`` reset with the forced master, the next command answered over Ethernet, rows unaffected
     - CI
     - generated, passes
   * - ``register_paths``
     - reset values, read-back of an armed shadow set, refused writes and unknown addresses of the statistics, capture and host port slaves with their codes, DELAYF taps moved and returned, ``STAT_CLEAR``
     - CI
     - generated
   * - ``core_error_codes``
     - ``ARM`` and shadow writes while armed, writes to read-only core registers and unknown core addresses, each with its code
     - CI
     - generated, passes
   * - ``capture_refresh``
     - a capture of two beamlets started by register, written to the SDRAM across refreshes, done with every record counted
     - CI
     - generated
   * - ``register_races``
     - knot write during a stripe, histogram read during an accumulation
     - CI
     - planned
   * - ``histogram``
     - an accumulation of 10 lines with a stuck pair in it and group B's clock lost after 4, a bin read and a second start refused meanwhile, all 4,096 bins, ``SATURATED`` and the error counts against the model, over Ethernet
     - CI
     - generated
   * - ``histogram_cut_2``, ``histogram_cut_12``, ``histogram_cut_57``, ``histogram_cut_250``, ``histogram_cut_12_k21``, ``histogram_cut_57_k21``, ``histogram_cut_250_k21``
     - an accumulation of six saturated lines with group A's cable pulled 2, 12, 57 or 250 bytes into its third counted line and left out, ``SATURATED`` of every beamlet by the rule for a cut line (512, 516, 561 and 754 for group A, 1,536 for group B), and the bins of every beamlet summing to its ``SATURATED``, all in bin 255, read with A still stopped
     - CI
     - generated, passes. The cuts past byte 8 fail on the RTL of eb21603, where every beamlet of group A holds one pixel less in its bins than ``SATURATED`` (560 against 561 at 57 bytes)
   * - ``histogram_det_reset``, ``histogram_det_reset_k21``
     - the accumulation of the cut cases with det_a held in reset from about 128 bytes into A's third counted line, ``SATURATED`` by the rule for a cut line from the time det_a entered reset, and the bins equal to it
     - CI
     - generated, passes. Fails on the RTL of eb21603, where the bins of group A hold 637 pixels against ``SATURATED`` 639 (134 bytes in, 638 by the rule)
   * - ``status_leds``, ``status_leds_k21``
     - the LED table at every step of *Status LEDs*, all sixteen LEDs compared at each, and the heartbeat toggles of LEDs 13 and 14 from preloaded counters
     - CI
     - generated, passes. Fails on the RTL of eb21603: 0x1F3F after start-up (LEDs 4 and 5 lit), LEDs 0 and 2 swapped and LED 15 dark with link A held or group A's clock stopped, LED 5 lit with the stripe taken, and no counter ``heartbeat`` in ``assembler_core`` for LED 13. LED 14 toggles 500 edges after each load
   * - ``relock_a``, ``relock_b``
     - a cable pull on one group between rows, the clock back at the start of a gap or 1 us before a line, the relock time in line starts at most 16 and equal to the model's, no row of the other group flagged, missing or late, over Ethernet
     - CI
     - generated
   * - ``relock_a_line_rate``, ``relock_b_line_rate``, ``relock_a_line_rate_rotated``
     - a cable pull at the 6.4 us line period 128 bytes into a line (the third at full rotation with knot distortion), the row in production keeping the fetch boundary rule, the clock back as a line starts and that line missed, the relock time at most 16 lines and equal to the model's, every row of the other group bit-exact and on time, and the edge clock restart through all four phases of its handshake, over Ethernet
     - CI
     - generated
   * - ``relock_a_header_cut``, ``relock_b_header_cut``, ``relock_b_header_cut_k21``
     - a cable pull at the 6.4 us line period inside a header, 2 bytes in for group A (inside the sync word, 17 knots) and 12 bytes in for group B (17 and 21 knots), the line before received but never ended and its row leaving the group out, the row before it in production at the loss and keeping the fetch boundary rule in both halves and their comparison, the exact saturation counts of the cut line (none and pixels 0 to 3), the relock within 16 lines and equal to the model's, the other group bit-exact and on time, over Ethernet
     - CI
     - generated, passes (relock 5 line starts, loss in cycles 442 to 444, 470 to 472 and 466 to 468 of the row)
   * - ``relock_a_header_cut_2_line_before``, ``relock_a_header_cut_4_returning``, ``relock_a_header_cut_20_returning``, ``relock_b_header_cut_12_returning_k21``
     - copies of the header cut cases with the pixels that a cut leaves out at 255: the last 8 of the line before a cut 2 bytes into the sync word (2 counted), and the first 64 of the returning line after cuts 4, 20 and 12 bytes in (none counted, no header error), the saturation counts exact, over Ethernet
     - CI
     - generated, passes; on the receiver before the hold they read 4, 7, 11 and 9 more a beamlet than the model
   * - ``relock_b_header_cut_lagging_k21``
     - ``relock_b_header_cut_k21`` with group B 1 us behind group A, so that the row of the unended line waits for the toggle monitor, checked by ``make tb-trace``
     - CI, ``make tb-trace``
     - generated, passes, row trace within 1.7 cycles (58.3 on row 9 with the schedule model before the fix)
   * - ``relock_a_line_rate_k21``
     - the cable pull of ``relock_a_line_rate`` on the 21-knot image, in CI and at gate level
     - CI, ``make tb-netlist``
     - generated, passes on the RTL and at gate level (relock in 5 line starts), with the split fetches of its loss row at eb21603
   * - ``relock_bad_headers``
     - after a cable pull, a bad header CRC and a good header with a wrong index while the receiver searches for two good consecutive headers, the lock three lines later (7 line starts against 4), the bad header counted, the other group and both links unaffected, over Ethernet
     - CI
     - generated
   * - ``row_counts_link_reset``
     - link A held in reset while rows with ``SPAN``, rows leaving group B out and four ``INVALID`` rows are made, ``LEFT_OUT``, ``ROWS_INVALID`` and ``SPAN_ROWS`` counting all of them and ``ROWS_NOT_SENT`` of link A the 21 rows lost
     - CI
     - generated
   * - ``capture_one_group``, ``capture_two_groups``
     - captures of two beamlets of one group and of both groups started by ``trigger_in``, every record byte for byte in the SDRAM model and over Ethernet, headers with their CRC fields and flags included, the rows beside them bit-exact
     - CI
     - generated
   * - ``capture_relock``
     - a clock loss and relock of one group during a capture, the missing records exactly those the model predicts, no partial record written or counted
     - CI
     - generated
   * - ``capture_slow_trigger``
     - a capture at a 12 us line period, every record whole
     - CI
     - generated
   * - ``capture_settings_running``
     - while a capture runs (about six records in), ``CAPTURE_LINES`` written with 2 and with 8, ``CAPTURE_BEAMLETS`` with other beamlets and ``CAPTURE_COMMAND`` with a start and an arm, each refused and the settings read back unchanged, the capture done with 20 whole records per slot, and a line count written after it taken
     - CI
     - generated, passes
   * - ``capture_full``
     - 61,680 lines for each of two beamlets at 6.4 us, none dropped, every record in the SDRAM model, the first and last five of each slot over Ethernet, the write rate against 175 MB/s (``make tb-capture-full``)
     - release
     - generated
   * - ``capture_full_stripe``
     - the capture of ``capture_full`` beside a stripe of 61,688 rows, one a line period, with knot distortion, varied gains and the column origin walking from -17 to 0, every row on both links bit-exact and within 64 us of its last line, every row within 560 core cycles, every record in the SDRAM model, and the first and last five and every 1,000th record of each slot over Ethernet (``make tb-capture-full-stripe``)
     - release
     - generated, ``capture_full_stripe_k21`` passes at full depth on the RTL of releases 2.0 and 2.1 (worst row 527 cycles, latency at most 14.59 us)
   * - ``repeat_reset``, ``repeat_capture_start``
     - an ``osc`` reset and a capture start, each sent twice with one sequence number, run once and both copies get the same reply, one capture of 6 lines
     - CI
     - generated
   * - ``sys_reset``
     - a ``sys`` reset by command, its reply received before the reset, one reset, a repeat of it answered and not run, the next command answered
     - CI
     - generated
   * - ``host_restart``
     - the host restarts at sequence number 1 while the port holds 5,000, its first command is dropped, it opens a session, which as the first open since power-on takes the low half of the open's number, and is served
     - CI
     - generated, passes
   * - ``session_restart``
     - the host works in its session and runs command 5,000, restarts, gets ``SESSION`` for an open naming session 0 and opens the next session naming the old one, numbers from 1, and reads ``LAST_SEQUENCE`` as 0 with its first command and as 2 with its third
     - CI
     - generated, passes
   * - ``session_repeated_open``
     - an open whose reply is lost, sent again with its number and answered ``OK`` with the same session, a third copy answered alike, then a capture start retried after its reply is lost, run once
     - CI
     - generated, passes
   * - ``session_stale_command``
     - a capture start of the old session delivered after the open with the number of the last command run, answered ``SESSION`` rather than the stored reply and not run, and an unknown opcode and a read of count 0 of the old session answered ``SESSION``, none of them recorded
     - CI
     - generated, passes
   * - ``session_power_cycle``
     - the board switched off and on (``reset_n`` low for 20 us, the image's initial values applied again as power returns) while the host works in a session, its next command answered ``SESSION``, the new run's open taking its session from its own number, and a delayed capture start of the old session answered ``SESSION`` and not run
     - CI
     - generated, passes
   * - ``session_takeover``
     - a second host with its own MAC, IP address and UDP port opens a session while the first works, the first host's next command gets ``SESSION``, it opens again with a new open number, and the second host's next command gets ``SESSION`` in turn
     - CI
     - generated, passes
   * - ``session_open_during_command``
     - a second host's open naming the current session reaches the port while a 289-register knot write of the first host runs, the write answered ``OK`` in the old session and the open only after it with the next session, ``LAST_SEQUENCE`` read as 0 in the new session, a repeat of the write answered ``SESSION`` and not run (a knot written in between reads back), and the first host opening again
     - CI
     - generated, passes
   * - Address writes, host port unit testbench
     - ``MAC_HI`` writes with bit 8 set and ``IP_ADDRESS`` writes with first byte 0, 127, 224, 239 or 255 (255.255.255.255 included) each refused with error 1 and ``rdata`` 1, the address read back unchanged and the board answering ARP and commands at it afterwards, a group ``MAC_HI`` in a two-word MAC write ending the command before ``MAC_LO``, and first bytes 1, 126, 128 and 223, a ``MAC_HI`` with every bit but bit 8 set and a ``MAC_LO`` with bit 8 set accepted and used by the next command, then both addresses restored
     - CI
     - passes

The host model opens a session as the specification's host does. Its open
numbers come from a generator seeded by the case (``host_seed``), so the
case generator predicts every session. An open names session 0 while the
host knows none, and after ``SESSION`` it goes again with the same number,
naming the session that the reply carries. A reply can be dropped before
the host sees it, and the command then goes again with its number after
the time-out. The second host of ``session_takeover`` shares the host
model's sender with the first, and the two send one command at a time
between them. The second host also has a sender of its own, which
``session_open_during_command`` uses so that its open reaches the port
while a command of the first host runs. The testbench checks from the frame
and reply times that the open arrived after that command's frame and before
its reply, and that the open was answered after it.
``make tb-host-mutants`` (outside CI) builds six broken copies of the host
engine into the top-level testbench, and each must fail at least one of
these cases.

``session_power_cycle`` switches the board off and on by holding ``reset_n``
low, which is the power-on reset of the design and clears the replay state.
As power returns, and while ``reset_n`` is still low, the testbench applies
the declared initial values of the whole image again, as the configuration
does on the board, so a register that has an initial value and no reset
starts from it as at the first power-on. The SDRAM and PLL models start
again with them, and the case fails if the SDRAM model still reads
initialized. Block RAM contents, and registers that have neither a reset nor
an initial value, keep what they held, where the board's configuration
would clear them.
The power cycle comes after the stripe's last row, and the statistics at
the end count from the power-on.

The capture, histogram, relock and host replay cases use the Ethernet
register path. The capture cases read their records with command 0x03, and
each record is also compared in the SDRAM model's memory, at the word
address the specification gives, so a record that is written to the wrong
place or read back from it is caught either way.

Protocol models
---------------

``make model`` runs the Murphi models outside CI. Each model runs at the
smallest size at which requests collide, and one that runs past five minutes
is cut down, with what it leaves out written here. Each design rule of a
model is switched off in a broken copy, which must fail, and every
counterexample becomes a testbench case.

.. list-table::
   :header-rows: 1
   :widths: 18 60 22

   * - Model
     - Covers
     - State
   * - Line window
     - writer, event FIFO, core tags, relock handshake, either side reset alone, an abstract second group and row
     - passes, 4,004,960 states, 82 s
   * - Gather pipeline
     - tag check to EBR read, cycle by cycle, with the writer advancing beside it
     - passes, 33,762 states, 1 s
   * - Host replay
     - sequence numbers, stored reply, ``sys`` reset and sessions, with a host that restarts twice and a board switched off and on while the host works, over a network that loses, repeats and reorders packets
     - passes, 3,046,335 states, 37 s

The runs, their broken copies and what each model leaves out are recorded in
``runs/2026-12-20-murphi-models.md`` and, for sessions and the figures above
(verifiers on three threads), ``runs/2026-12-21-host-sessions-model.md``. The
rules they settled are in *Protocol models*.

Planted bugs
------------

CI plants at least three bugs in copies of the design and fails unless a
check catches each. At least one sits in the constraints or flow settings
(for example a clock's frequency or an I/O standard). A script draws the
lines and picks each fault from a fixed list of operators (inverted
condition, off-by-one constant, swapped operands, dropped reset term, changed
constraint value). The table of drawn faults is committed before any run. A
row leaves it only if it does not build or its line is gone, later draws only
add rows, and a fault shown to be equivalent stays listed while another is
drawn.

A row shown to be equivalent is marked ``equivalent`` in its note, whose
reason gives the argument. The script then neither runs it nor counts it as
caught, and a run fails unless at least three rows without the mark remain,
one of them in the constraints. M4 is such a row. It widens the x products of
the interpolator from 18 to 19 bits, but a 10-bit signed step times a 7-bit
fraction is at most 64,897 either way and fits in 18 bits, and the 19-bit
sum is cut back to the 18 bits of ``c_top`` and ``c_bot``. The outputs are
the same bits, and a Yosys equivalence check of the lane with and without
the fault proves it. Only the lint's width warning saw M4, so M8 was drawn
in its place and must be caught in simulation.

The constraint operators are an I/O standard, a dropped termination and a
halved ``FREQUENCY``. The last matches the unit as the pin plan generator
writes it (``MHZ``) and keeps it, so a halved clock line such as
``FREQUENCY PORT "eth_rxc" 69.5 MHZ;`` is read by nextpnr and refused by the
pin check. M7, the constraint row drawn after M4, drops the termination of
``det_a_frame_p``, and M8 turns the request check of the line window into an
OR, which takes a group down as soon as its relock handshake ends.

A planted bug in the RTL runs only the top-level cases that pass on the
unchanged design, because a case that fails anyway would count every bug as
caught. The others are listed with their known issue in
``tests/mutants/failing_cases.tsv``. Where a bug stops every case in the same
way, its row in ``tests/mutants/notes.tsv`` names the cases that CI runs for
it and gives the reason, so that CI does not spend a whole simulation on one
bug. ``make planted-bugs-every-case`` runs every planted bug on every passing
case, outside CI.

A draw can be kept to given lines of one file (``draw --file`` with
``--lines``), so that a piece of logic that the drawn faults have missed
gets one of its own, still picked by the seed from the fixed operators. M5
and M6 were drawn this way from the five lines of the address refusal of
the host port. M5 breaks the first-byte compare of ``IP_ADDRESS`` and is
caught by the lint (the host port unit testbench fails on the same copy
too). M6 makes the port answer ``OK`` to a refused address write and to a
write of a read-only host port register, and ``register_paths`` catches it
through the second. No top-level case writes an unreachable address, so the
refusal itself is checked by the host port unit testbench alone.

Coverage, netlist and four-state runs
-------------------------------------

Line coverage from Verilator must reach 90 % of the RTL's lines from the
top-level testbench alone, on the image that is released. ``make coverage``
prints that figure per unit of ``rtl/`` for the 21-knot image, the 17-knot
image and both together, beside the merged figure with the unit
testbenches, and the lines left uncovered are listed with the case that
would reach them in the run records. The top-level simulation of CI runs on
images built with coverage (``make coverage-sim``), so CI builds no image of
its own for coverage. Eight knot-independent cases (detector, ``sys`` and
link resets, both groups down, the histogram and three captures) also run at
21 knots, so that the 21-knot image reaches the capture and statistics logic
on its own.

The gate-level runs use the JSON that synthesis writes for place and route,
written out as Verilog without a second synthesis, so the netlist keeps the
10 ms PHY reset of the release image. They run with the primitive models
under ``sim/ecp5/`` and must pass bit-exact. ``make tb-netlist`` runs
``identity_k21``, ``relock_a_line_rate_k21``, ``capture_two_groups_k21``,
``reset_core_k21``, ``reset_sys_k21`` and ``rotation_k21`` in full, and
``make smoke-netlist`` the first rows of ``identity_k21``. Over Ethernet
nothing loads before the PHY leaves its reset. The testbench requires the
PHY reset to end within 200 us after its 10 ms, or to be still asserted when
a case on the ``sys`` register master ends earlier. The reset, line window,
edge clock and delay tap probes read the same nets of the netlist under
their flat names. ``identity_k21`` ends with a read of ``SYS_STATUS`` (PLLs
locked, SDRAM initialized, receive clock present) beside the SDRAM model's
check of the initialization sequence.

A short four-state run in Icarus must show no unknown value on any control
output from the end of its domain's reset on: the link clock and frame pairs,
the SDRAM clock, command, clock enable, byte mask and DQ output enables, the
SDRAM address wherever the command reads it, the RGMII transmit clock and
control, MDC, MDIO and its enable, ``eth_reset_n``, the LEDs, every domain
reset and the inputs of the reset synchronizers, where an unknown does not
show at the output in simulation. The data pins must be known wherever data
is present: a link's data pairs within 9 ns after its frame pair was high,
``eth_txd`` while ``eth_tx_ctl`` is high, and DQ at every edge of a write
burst in the bytes that DQM leaves unmasked. It runs on the image that yosys
writes before technology mapping, because Icarus does not compile the RTL,
and flops without a reset or a declared initial value start unknown.

The traffic comes from the top-level testbench. ``four_state_traffic_k21``
runs there with its pins recorded (``--record``), every input change with
its time to the femtosecond and the SDRAM data bus as the FPGA pins see it,
and Icarus replays them. Both simulators run the PLL and I/O models of
``sim/ecp5``, so the replay stays in step, which the run checks by comparing
every recorded link and PHY output change with the Icarus pins. The case
resets every domain once over Ethernet during detector traffic, sends two
stripes on both links and captures three lines of two beamlets, which are read
back over Ethernet (record *Four-state run under traffic*).

Place and route
---------------

At a release ``nextpnr`` must meet every clock, setup and hold, on the
committed seed and on at least one of three others, with all four reported,
and with no allow-fail or allow-unconstrained option. Every port must have
its pin and I/O standard. Every clock crossing of *Assembler specification*
must show its routed delay within its bound, and the SDRAM and RGMII timing
budgets take their delays from the same run. The bitstream must pack.
