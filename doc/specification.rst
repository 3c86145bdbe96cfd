Assembler specification
=======================

The assembler board takes the pixel streams of 16 beamlets from two detector
front ends and sends one design-aligned raster, row by row, to the
die-to-database comparator over two links. Each beamlet's pixels are corrected
with its own gain and offset and kept in a line buffer. A row engine in the
``core`` clock domain walks the design raster, maps every output pixel back
into beamlet coordinates, interpolates, blends the seams and rounds. Output
positions 0 to 1919 of a row leave on link A and 1920 to 3839 on link B.
Beside this path, a capture unit writes raw lines of up to two beamlets to an
SDRAM, and a gigabit Ethernet port carries the register bus and the capture
readout. The device is an LFE5U-85F-8 in CABGA756.

Every bit from the detector pins to the link pins is fixed in *Datapath
formats and arithmetic*, and this document does not repeat it. Here we give
the rules around that datapath: stripes, row scheduling, group loss, links,
capture, statistics, the host port, clocks and resets. The register and port
tables are in *Assembler interface*. Figures marked *(assumed)* are properties
of outside equipment that we rely on and cannot check on the board.

Rates and main sizes
--------------------

=================================  ==========================================
Figure                             How it follows
=================================  ==========================================
Core cycles per line period: 576   6.4 us at 90 MHz
Quads per half row: 480            1,920 output positions, four a cycle in
                                   each half engine
Packet slot on a link: 5.45 us     one row packet and its idle word at
                                   120 MHz, so a link keeps up with one row
                                   per line period with 0.95 us to spare
Line slots per beamlet: 32         derived under `Line window`_
Capture depth: 61,680 lines        derived under `Raw capture`_
Capture write rate: 85 MB/s        derived under `Raw capture`_
=================================  ==========================================

Stripes
-------

A stripe is the range of line indices ``[L0, L0 + NL - 1]`` together with
``NR`` design rows and the map that turns one into the other. Because the
line index runs on through stripe boundaries and never restarts, a stripe is
fixed by its first line alone, and the front ends need not know about it. A
line index that does restart is a sequence loss of its group (see `Group loss
and relock`_).

The geometric registers form two sets. The host writes the *shadow* set
(``E``, ``D``, the stripe and affine registers and the knot table) at any
time while it is not armed. Writing ``ARM`` = 1 queues the shadow set. At the
next stripe boundary, or at once if no stripe is active, the whole shadow set
is copied into the *active* set and the new stripe's row 0 becomes the next
row to plan. The shadow set keeps the values just taken, so for the next
stripe the host rewrites only what changes. A write to the shadow set while
``ARM`` is pending is refused, and a second ``ARM`` = 1 while one is pending is
refused too. Gain, offset and delay taps are not part of the shadow set. A
receiver samples them at each line start, so a new value applies from the
next line that starts after the write, and a line that starts within 6
``det`` cycles of the write may use either value. A line never takes a mix
of old and new bits, because a new value is taken only once two
synchronizer samples agree.

The stripe boundary is the moment the last row of the active stripe (row
``NR - 1``) has been started, skipped or closed, and all its quads have left
the half engines. Taking the new set costs one cycle per knot plus a few, and
the rows of the new stripe are planned after that.

The row planner clips each row's line range to the stripe (see *Datapath
formats and arithmetic*, section Row planner). The last rows of a stripe
therefore never wait for a line beyond ``L0 + NL - 1`` and never use one, and
nothing ever mixes the lines of two stripes. Pixels that would need a line
outside the stripe are flagged instead.

Clipped rows all share the stripe's last line as their ``LAST``, so they are
armed together, become ready together and are produced back to back, after
the row that may still be in progress. The first is ready 63 core cycles
after its arm time (the rest of the next line's header), later by the group
skew and by whatever the trigger period exceeds 6.4 us. At 560 cycles a row,
the second starts by 1,183 cycles, the third by 1,743 cycles and the fourth
by 2,303 cycles plus that delay. Four are therefore sure to start before the
start limit below while skew and trigger excess stay below 2.4 us, three up
to 8.6 us (a skew of one line period), and two up to 14.9 us, which covers
the skew allowance of two line periods.

The clipped rows after those leave ``INVALID``, each as soon as a link credit
is free, and the ones still waiting at their send limit are skipped (see
`Start rule and deadline`_). With no skew, rows of 560 cycles and the row
before them already done, for example, five clipped rows start valid, the
next four leave ``INVALID`` and any further ones are skipped. The host
therefore scans enough lines that at most three rows are clipped (four if the
groups stay within 2.4 us), and normally scans a margin on both sides so that
none is.

A stripe whose first lines have already been written when it is taken is not
refused. Its rows are planned and scheduled by the rules below like any
other, which for rows whose lines are long gone means that they are skipped
at their send limit. The host arms the next stripe before its first line
arrives, which in practice means during the previous stripe.

Calibration limits
------------------

The line window and the row engine are sized for a calibration that keeps
every row within the limits below. The host may load values beyond them, and
the rows are then still assembled by the same rules, but the window count or
the row budget no longer holds (pixels flagged, rows clipped by ``SPAN``,
rows over 560 cycles).

==================  ====================================================  ==========================
Limit               Value                                                 Sized against it
==================  ====================================================  ==========================
Line displacement   within +-12 lines of a row's line across the whole    `Line window`_, the row
                    row, from the rotation, ``A21``, ``D`` and ``KY``     planner's span of 26 lines
                    together
``KY`` step         ``KY`` difference between neighbouring knot columns   `Row engine budget`_
                    within 2 lines (2,048 units)
Horizontal scale    x step between neighbouring output positions,         `Row engine budget`_
                    ``CXC`` / 2^24 plus the ``KX`` slope between the
                    knot columns around them, within 1 +- 1/160
==================  ====================================================  ==========================

The displacement limit lets the source line move by 24 lines along the
3,840 positions of a row, a slope of 1/160, which is also the sine of the
largest rotation (6.2 mrad). We give the horizontal scale the same 24 pixels
over the row. A real instrument's scale is never exactly 1, and whenever the
x step is above 1 some quads need three words (see the fetch window in
*Datapath formats and arithmetic*). The limit is also far inside the seams:
at 1 +- 1/160 the ends of a beamlet's 248 output positions move by 0.8 of a
column about its middle, against a margin of 4 columns on either side.

The x step is ``CXC = (A11 * PC + A12 * PS) >> 24`` (Per-stripe setup), so
the terms that change how many words a quad needs are ``A11``, ``PITCH`` and,
through the rotation's sine, ``A12``. With a flat ``KX``, ``CXC`` must lie
within 2^24 +- 104,857. At the nominal ``PITCH`` of 2^24 and ``A12 = 0``
that is ``A11`` from 2^24 - 104,586 to 2^24 + 105,131 at 5.7 mrad, where the
cosine takes 272 units off ``PC``, and 2^24 +- 104,857 without rotation.
``A12`` counts through ``PS`` only, at most 6.2 mrad of it. ``A21`` and
``A22`` move the lines, not the words, and fall under the displacement
limit. A ``KY`` step at its bound spends 2 of the 24 lines, so the rotation
beside it is at most 22 lines over the row, 5.7 mrad.

Row scheduling
--------------

Start rule and deadline
~~~~~~~~~~~~~~~~~~~~~~~

Each row has a planned range ``[FIRST, LAST]``. A group *has ended* a line
when the line's CRC result has reached the core, that is, after the header
of the following line has been checked (see `Line window`_). A row is ready
when every included group has ended ``LAST``. It starts, with its first
quad, when it is ready, the half engines have issued every quad of the
previous row, and every link that is ready has a free row credit. Rows start
in order.

A row's deadline is armed when the first included group has received the
last pixel of ``LAST``. The core does not wait for the next header to learn
this. A line lasts exactly 512 ``det`` cycles, and its start event is sent
once its sync word has been recognized, so the core arms the deadline 576
core cycles after the first start event of ``LAST`` from an included group,
which is never early. The core keeps the arrival time of every line start
with its slot, so a row planned after its ``LAST`` has arrived still knows
its arm time.

A group is left out of a row when it is down, or when the line it has ended
is more than 2 lines (the skew allowance) behind the line ended by the other
group while the row is waiting. The row then goes on without it. Every pixel
that uses one of the group's beamlets is flagged, the header's sub-field mask
gets those beamlets, and the header flag ``GROUP_A_OUT`` or ``GROUP_B_OUT`` is
set. The group is included again in the first row for which it is back
within the allowance. The front ends follow the inspector's common line
trigger, so in normal operation the skew stays well inside the allowance.

Three limits, counted in core cycles from the arm time, make sure that a row
leaves on time or not at all:

======================  ========  ===========================================
Limit                   Cycles    Action when reached
======================  ========  ===========================================
Start limit             2,520     A row that has not started is closed. If
                                  it waits only for a group to end ``LAST``,
                                  that group is left out and the row starts
                                  at once. If it waits for the engine or for a
                                  link credit, it becomes an ``INVALID`` row.
Production limit        3,096     A row still being produced is closed as an
                                  ``INVALID`` row. The quads already in the
                                  row FIFO are dropped by the link.
Send limit              3,600     A row that has not started is skipped. It
                                  is sent on no link and counted in
                                  ``ROWS_SKIPPED``, and the comparator sees
                                  the gap in the row index.
======================  ========  ===========================================

An ``INVALID`` row costs the half engines no cycles. Its header goes to each
ready link as soon as that link has a free credit, with ``quads_written``
telling the link how many quads to drop. The link sends it with all pixels
zero, as *Datapath formats and arithmetic* describes. A row without source
lines (``FIRST > LAST``) has no deadline. It starts ``INVALID`` as soon as
the engine is free and a credit is free on every ready link, and it is never
skipped.

The requirement is that a row leaves within 64 us of its last source line.
The latest row that is sent takes its credits at the send limit, 40.0 us
after arming. At most three packets are then ahead of it on each link, each
of them already whole in the row FIFO because rows are produced in order,
and the link sends them back to back. Its packet therefore ends by
40.0 + 4 x 5.45 = 61.8 us after arming. The deadline is armed less than
0.3 us after the last pixel (the event's crossing and the sync word), and
the front end clocks are within their tolerance, so the bound is met with
1.9 us to spare. A row that starts in time is faster. At most three packets
are ahead of it, and its own production ends by the production limit
(34.4 us), so its packet ends at most 49.8 us after arming.

Rows reach the send limit when they come faster than the links can carry
them, one packet slot each, as at the end of a stripe with many clipped
rows, or when their stripe is taken after their lines have passed. Sending
them later as ``INVALID`` rows would break the deadline, and skipping them
is what a link reset does with the rows it loses. A skipped row may be the
last of its stripe, so the comparator cannot rely on ``STRIPE_END`` alone
and takes a new ``SID`` as the start of the next stripe.

If the trigger period is longer than the line transfer, a line's CRC result
comes later, because it arrives only with the next header. From a trigger
period of about 33.6 us on, ``LAST`` is not yet checked at the start limit,
so rows leave on time but with the waiting groups left out. The front ends
keep sending lines between stripes, so this happens only when the inspector
slows its trigger.

Line window
~~~~~~~~~~~

Slot ``L mod 32`` of a beamlet holds line ``L``. The receiver sends the core
three kinds of event through a small dual-clock FIFO per group:

=========  ===================================================  ==============================
Event      Sent when                                            Carries
=========  ===================================================  ==============================
``START``  the receiver begins to write line ``L``, before its  ``L`` (previous index + 1)
           first word reaches the line buffer
``END``    the header of line ``L + 1`` has been checked,       ``L``, CRC result per beamlet,
           which is after the last word of ``L`` is written     stage position of ``L``
``DOWN``   a sync or sequence loss                              nothing
=========  ===================================================  ==============================

The core keeps, for each group and slot, a line index tag and one readable
bit per beamlet. ``START`` of ``L`` writes the tag of its slot and clears its
readable bits. ``END`` of ``L`` sets the readable bits of the beamlets whose
CRC matched, if the tag still holds ``L``. Let ``S`` be the newest line whose
``START`` the core has seen for the group. Line ``L`` is readable for beamlet
``b`` only if its slot's tag is ``L``, its bit for ``b`` is set, the group is
up and ``S - L <= 30``. The last condition is the guard line. The writer may
already be writing line ``S + 1`` before its ``START`` reaches the core, and
that line's slot is the one of ``S - 31``, which the rule excludes. The
events of one line take less than 0.1 us to cross and lines are 6.4 us apart,
so at most one ``START`` is ever in flight. The gather checks these
conditions for every fetch, so a line that has left the window is flagged and
never read.

The window needs 32 slots for one row in progress and one queued row at the
full displacement of the calibration limits:

======================================  =====  ===========================================
Item                                    Lines  Reason
======================================  =====  ===========================================
Row span                                26     +-12 lines of displacement is 25 lines,
                                               and the bilinear needs one more
Line being written                      1      the row starts only when the header of
                                               ``LAST + 1`` has brought the CRC of
                                               ``LAST``, so the writer is on ``LAST + 1``
Guard line                              1      a line is readable while the writer is at
                                               most 30 lines ahead
Skew allowance                          2      the leading group's writer may be 2 lines
                                               further on when the lagging group ends
                                               ``LAST``
Queued row                              1      a ready row waits at most one row time
                                               for the row in progress
Row in progress                         1      a row is produced within one line period
Total                                   32
======================================  =====  ===========================================

In other words, when the row has been produced, the leading group's writer
is on ``LAST + 5`` at the latest, and ``FIRST = LAST - 25`` is still readable
because ``(LAST + 5) - (LAST - 25) = 30``. Beyond these limits nothing is read
from an overwritten line. Pixels whose lines have left the window (a second
queued row, a row slower than a line period) or lie outside the clipped span
(header flag ``SPAN``) are flagged, and a group beyond the skew allowance is
left out.

Row engine budget
~~~~~~~~~~~~~~~~~

The two half engines start a row together, and the next row starts when both
have issued all their quads. A half row is 480 quads at one a cycle, plus one
cycle for each split fetch, a block that a quad reads beyond its first (a
third line or a third word, two for a quad that needs both). The
pipelines then take a turnaround of 44 cycles before a waiting next row makes
its first fetch, so a row takes 480 + splits + 44 cycles. At full rotation
about 2 % of quads cross a line boundary, about 10 split fetches per half row.

The fetch window in *Datapath formats and arithmetic* gives the blocks. A
quad reads one block more when a line boundary falls between two of its
pixels, and one more when its last pixel reaches a third word. We bound both
for the worst half row within the calibration limits.

*Third words.* A quad reaches a third word only at an x step ``s`` above 1.
Its first column must be the last of a word (``4w + 3``), with its first
pixel within ``3 (s - 1)`` of the next column, so that its last pixel lands
on ``4w + 7``. From one quad to the next the first pixel moves ``4 s``
columns, so its place in the word drifts by ``4 (s - 1)`` a quad, more than
that window, and it falls into the window at most once each time the drift
passes a word boundary. Over the 62 quads of a beamlet's stretch the drift is
``248 (s - 1)``, at most 1.55 columns at the scale limit, so each beamlet
gives at most one third word. A half row uses nine beamlets, so it has at
most 9. A ``KX`` whose slope turns inside a stretch can bring the drift back
across the same boundary, but the model finds no more than 4 third words a
half row on a ``KX`` that alternates at the scale limit.

*Lines.* Over a knot interval of ``P`` pixels the source line moves by the
``KY`` step between the interval's two knot columns plus the rotation's share
``CYC * P``. A run of intervals that moves the line one way by ``r`` lines
crosses at most ``ceil(r)`` line boundaries, and every crossing can fall
inside a quad, because ``P`` is a multiple of 4 and a regular grid repeats
its crossings at the same place in the quad. Since the displacement limit
holds the rotation's range and the ``KY`` range together within 24 lines,
steps that keep one direction over several columns spend the limit, and a
grid that turns at every column spends none of it. We counted the
crossings of every pattern of ``KY`` steps of ``-d``, 0 and ``+d`` over the
(K - 1) / 2 knot intervals of a half row, at every rotation up to 6.25 mrad
(in steps of 0.05 mrad) that the limit admits:

=====  =========================  =============  =================
Knots  Knot intervals a half row  ``d`` = 2      ``d`` = 2.125
=====  =========================  =============  =================
17     8                          22 crossings   25 crossings
21     10                         27 crossings   31 crossings
=====  =========================  =============  =================

The budget below leaves 560 - 480 - 44 = 36 split fetches a half row. With
a ``KY`` step of 2 lines the worst half row takes 27 + 9 = 36 at 21 knots,
exactly the budget, and 22 + 9 = 31 at 17 knots. At 2.125 lines it could
take 40 at 21 knots. The ``KY`` step limit of 2 lines is therefore set by
the 21-knot grid. The 17-knot grid alone would allow about 2.5 lines (26
crossings and 9 third words). Because a third word and a line crossing in
one quad need three blocks, the two counts add and never overlap.

The model stays below these bounds. On the grid that alternates between -1
and +1 line at the largest and the smallest scale, over eight line phases, rotations of -5.7,
0 and +5.7 mrad and eight draws of sub-pixel beamlet offsets, a row takes at
most 549 cycles with 21 knots and 546 with 17, and over 400 random grids
within the limits at most 547 and 544. Steeper grids are still
assembled by the same rules, but their rows can exceed 560 cycles. A grid
whose ``KY`` alternates between -2.125 and +2.125 lines from one column to
the next (a step of 4.25 lines) takes 569 cycles a row with 21 knots and
544 with 17, at its line phase, so its rows keep up with the lines of a
576-cycle period. Between -4.125 and +4.125 lines a row takes 599 cycles,
more than a line period, so the rows fall behind the lines and some leave
``INVALID`` at their start limit.

We require the worst row, counted from the first fetch of a row to the first
fetch of the next when that row is already waiting, to take at most 560 core
cycles, 16 cycles (2.8 %) below the 576 of a line period. The clock
tolerances (+-100 ppm on each front end and +-50 ppm on the oscillator,
*(assumed)*) cost less than 0.1 cycle of this. The rest keeps a row within
one line period even when its start is seen a few cycles late through the
event FIFO, which the window count above relies on. The core counts the
worst row in a register, and the full-length run reads it.

Group loss and relock
---------------------

A group goes down on a clock loss, a sync loss or a sequence loss, by the
receiver rules in *Datapath formats and arithmetic*. The core notices a clock
loss itself with its toggle monitor, and the receiver reports the other two
with a ``DOWN`` event. A group that is down has its tags cleared, its
sub-fields flagged and ``GROUP_A_OUT`` or ``GROUP_B_OUT`` set in every row,
while the other group and both links run on. Each down event is counted.

The relock runs without the host:

1. After a clock loss, the core waits until the toggle monitor has seen the
   clock for 64 core cycles without a gap, and then raises its restart
   request to the ``osc`` reset sequencer. The sequencer stops the
   ECLKSYNCB, resets the CLKDIVF, starts both again and holds the ``det``
   domain in reset throughout. It then raises its done level. The core
   lowers the request when it sees done, and the sequencer lowers done when
   it sees the request low. From the loss until the core sees the ``det``
   reset of the restart, the core also holds the receiver in reset, so the
   receiver takes none of the bytes that come back with the clock. After a
   sync or sequence loss the clock is fine, and the receiver goes straight
   to step 2.
2. The receiver searches the frame lane for the sync word at every bit
   position, which fixes the byte boundary of all lanes.
3. Two good consecutive headers, the second with the index of the first plus
   one, give the line index.
4. The receiver asks the core to clear the group's tags, with the line index
   of the second header, and writes no slot until the core has answered. The
   core clears the tags, decides whether to accept the index, and answers.
   The receiver raises its request only while it sees the answer low, and the
   core lowers its answer when it sees the request low, because after a
   refusal or a sync loss the ``det`` domain is not reset and the previous
   answer can still be high.
5. On acceptance the receiver writes from the next line on, and the group is
   up again when the core sees that line's ``START``. The first ``START``
   after acceptance must carry the accepted index plus one, and a ``DOWN``
   before it takes the group down again. On refusal the receiver goes back
   to step 3 and asks again with a later index.

The core accepts a relocked index only by comparing it with the other
group, and only while the other group is up or already accepted. An accepted
group that has not yet written its first line counts as the reference, or two
groups several lines apart could both be accepted after losing both. Then the index must lie within
the skew allowance of the newest line that the other group has started, so a
front end that restarted its count stays down while rows go on with the other
group. When the other group is down too, its last index is stale and is not
used. The first group to relock is accepted and becomes the reference, and
the scheduler restarts from its index. Rows whose ``LAST`` is below the first
line that the group will write are skipped and counted, and the comparator
sees the gap in the row index. The second group must then come back within
the skew allowance of the first. Without this rule both groups could stay
down for good, each refused against the other's stale index.

The restart request and done are a four-phase handshake, and every restart
runs through all four phases. We hold the request until done rather than let
one request edge run the whole restart, so that the core cannot ask for a new
restart before the sequencer has finished the last one, and neither side
depends on how soon the restart's ``det`` reset reaches the core. An ``osc``
reset clears the sequencer's control but not the request, so a restart that
it meets is simply run once more after it. The core asks for the next
restart only once done is low again, within 200 ns of its request falling.
The handshake adds nothing to the relock time, because the receiver starts
its search when the ``det`` reset ends, whatever the state of the handshake.

The line window messages, the tag clear handshake of step 4 and the gather
pipeline were model-checked before their RTL was written, and the rules they
settled are listed in *Protocol models*. The edge clock restart handshake is
a plain four-phase handshake and has no model. The line window unit
testbench and the relock cases check its phases.

The worst case of a relock after a clock loss, at the shortest line period
``T``, is well inside the bound of 16 lines. Times are counted from the
moment the clock is back:

===========================================  ==========================
Step                                         Done at the latest
===========================================  ==========================
Clock seen for 64 core cycles                0.7 us
Edge clock restart and ``det`` reset,        2.0 us
32 ``osc`` cycles
Sync word and first good header              ``T`` + 2.8 us
Second good header, tag clear handshake      2 ``T`` + 3.0 us
First line written, group up                 3 ``T`` + 2.0 us
First line readable (its ``END``)            4 ``T`` + 2.8 us, under
                                             5 lines
===========================================  ==========================

A bad header during steps 2 and 3 breaks the pair that it would have begun
or ended, so it can cost up to two lines: a bad CRC on the first header after
the return and a wrong index two headers later take the relock from 4 to 7
line starts (``relock_bad_headers``). With at most 11 lines to spare, a
reconnected cable may produce about 5 bad headers before the bound is
missed, and headers that alternate between good and bad never lock.

The row in production when a group goes down is not left out, so its header
carries no ``GROUP_A_OUT`` or ``GROUP_B_OUT`` and the stage position of the
row's start. From the first fetch after the loss on, each half row flags the
group's pixels, and its sub-field mask adds the group's beamlets used from
there. Rows made after the loss never read a line of the group from before
it, because the loss cleared the group's tags.

The two halves of that row see the loss in the same cycle. Both half engines
make the first fetch of a row in the same core cycle, every fetch checks the
slots against one table in the row engine, and each half then fetches its
quads in order, one a cycle. A quad that needs more than one block of two
lines and two words on one of its ports (a split fetch) takes one cycle for
each block of its busier port. So quad ``q`` of a half is first fetched
``q + s(q)`` cycles after the row's first fetch, where ``s(q)`` counts the
cycles beyond one of the quads before it, and a loss in cycle ``t`` reaches
every fetch step of either half from cycle ``t`` on and none before it. What
is free is the order of the steps of a split quad, which decides which of its
pixels still have the group, and the cycle of the loss itself, which follows
the toggle monitor or the event FIFO. Note that half B uses group A only in
its first quad (the seam of beamlets 7 and 8) and half A uses group B only in
its last, so the two boundaries constrain each other only when a loss of group
A comes in the first cycles of the row or one of group B in its last. For
example, a loss of group B in cycle 466 of a row without split fetches flags
half B from quad 466 on and quad 479 of half A, while one in cycle 481 leaves
half A whole.

A cable pulled before byte 36 of a line ends no line. The line before is
ended only by the check of the cut line's header. Of a line cut after ``C``
bytes the receiver has taken only bytes 0 to ``C - 4`` when the clock stops,
because the last three are still in its input stages (see `Statistics and
link health`_), and the check's end event needs three more ``det`` cycles,
one more byte, to reach the event FIFO. The line before has then been
received but never becomes readable, and its row leaves the group out and
waits for the toggle monitor, not for the group's ``END``. The row in
production at the loss is the one before it. From byte 36 on, a cut ends the
line before as usual and leaves only the cut line unended.

Comparator links
----------------

Each link transmitter has a row FIFO of 4 rows and a header FIFO, both
crossing from ``core`` to its ``link`` domain. A row takes a credit on every
link that is ready when it starts, and the credit comes back when the link has
sent the row's packet. The quads of a row carry a start marker on their first
quad, and the header follows the last. Because the link needs the header
first on the wire, a packet starts only when its whole row is in the FIFO.
The links send rows in the order they are produced, and the comparator cannot
stall them.

A link in reset must never stall the half engines, because the other link
would then starve. While a link is in reset (``link_ready`` low in the core),
the core discards everything it would write to that link. A row is sent on a
link only if the link was ready throughout the row's production, from its
first quad to its header. Rows whose production began while the link was in
reset, and rows that were in production or in the FIFO when the reset came,
are not sent at all, not even as ``INVALID`` rows, and they are counted. The
link resumes with the next whole row, and the row index in its header shows
the gap. Sending the lost rows later as invalid rows would build a backlog
that no spare link time can clear, since a packet slot is only 0.95 us
shorter than a line period.

A row counts as sent once the trailer word of its packet has entered the
transmitter's output register, because from then on nothing stops the word
from leaving. Every other row produced for a link counts as not sent, once:
a row the core dropped while the link was not ready, a row still in the FIFO
when the reset came, and a packet cut on the wire. The first is counted when
its header would have been written, and the other two when the link reset
ends. So after a link reset, ``ROWS_SENT`` of that link equals the packets
that reached the comparator whole, and ``ROWS_NOT_SENT`` equals the rows
missing from the link. The link side counts its trailers in a running count
that no reset clears, and the core reads it through a Gray-coded crossing.
The core takes the end of the reset from the rise of ``link_ready``, at
least 95 ns after the reset began (one ``osc`` cycle, the three-edge release
and the two-flop synchronizer), while the last trailer sent before the reset
reaches the core's count within 64 ns (one ``link`` cycle and five ``core``
cycles).

Raw capture
-----------

A capture copies the raw pixels (before gain and offset) of up to two chosen
beamlets into the SDRAM, one record per line. The host chooses the beamlets
and the number of lines per beamlet, then arms the capture. It starts at the
next rising edge of ``trigger_in`` (or at once by a register command), and
each chosen beamlet records from the first line that starts after the start
has reached its ``det`` domain. It ends when each chosen beamlet has its
lines, or when the host stops it. A start that comes while the SDRAM is
still being initialized (200 us after power-on or a ``sys`` reset) waits
until the initialization is done, so no record is taken that could not be
written.

The settings of a capture hold from its arm or start until it ends. While a
capture is armed or running, writes of ``CAPTURE_BEAMLETS`` and
``CAPTURE_LINES`` and a second arm or start are refused and change nothing,
and a setting written after the capture has ended applies from the next arm
or start. A line count taken during a capture could lie below the records
already written, and the writer, which ends a slot when its count equals
the line count, would then never end it. Because the line count cannot
change while records are written, the writer registers that comparison and
only has to follow a count that has just risen.

A record is complete when the header that follows its line has been checked,
because that header carries the line's CRC. The tap keeps the next line's
first pixels in a holdback FIFO of 16 entries of four pixels until then, and
gives up the record only when 12 entries of the next line have arrived
without its end, whatever the gap between the lines.

Each record is 272 bytes, a 16-byte header and then the 256 raw pixels in
order. Multi-byte fields are big endian.

=========  ================================================================
Bytes      Field
=========  ================================================================
0 to 1     magic 0x52 0x43
2          beamlet (0 to 15)
3          flags: bit 0 line CRC matched (clear when the next header's CRC
           was bad), bit 1 header CRC bad and index assumed, bit 2 first
           record of the capture, bits 7 to 3 zero
4 to 7     line index
8 to 11    stage position latched at line start
12 to 13   line CRC of this beamlet as received in the next header
14 to 15   CRC-16/CCITT-FALSE over bytes 0 to 13
=========  ================================================================

The taps sit in the ``det`` domains, and each group has one record FIFO
(``det_a`` or ``det_b`` to ``sys``) that holds the records of its chosen
beamlets, so two beamlets of one group share a FIFO. Because the line CRC
arrives with the next header, the tap writes the 256 pixels first and the
16 header bytes about 1 us later, and the SDRAM writer puts the header in
front of them. The first word of every record carries a start marker. After
a reset of either side, or a group loss mid-line, the writer drops a record
that has no header yet and the reader discards words up to the next marker,
so a partial record is never counted. After a ``sys`` reset, the words of
the record being written can hold its new pixels under the header of the
record written there before. A group that goes down stops its records, and
they go on with the first line written after the relock, with the gap
visible in the line index. A record that finds its FIFO full is dropped whole,
and the capture status reports the overflow.

The SDRAM is 256 Mbit x16 (32 MiB, 4 banks of 8,192 rows of 512 words). It
is split into two halves, one for each capture slot. Record ``n`` of slot
``s`` starts at word address ``s * 2^23 + 136 n``, and word addresses map to
column (bits 8 to 0), bank (bits 10 to 9) and row (bits 23 to 11), so
consecutive pages fall in different banks. Byte ``2k`` of a record is in bits
15 to 8 of its word ``k``. 32 MiB hold 123,361 whole records, 61,680 for
each slot, which is more than the 60,000 lines the requirements ask for. A
half holds 16,776,960 bytes of records, 256 bytes short of 16 MiB.

Two records of 272 bytes every 6.4 us are 85 MB/s, against 175 MB/s usable
at 125 MHz. The requirements quote 80 MB/s, which counts the raw pixels only
(2 x 256 bytes every 6.4 us). Both figures hold, and the controller is sized
for the larger one, which includes the record headers. The
controller issues one auto refresh every 960 ``sys`` cycles (7.68 us), which
keeps ahead of 8,192 rows every 64 ms, and reads with CAS latency 3 and
bursts of 8 *(assumed part)*. Read data are captured on ``sdram_rd``.

The host reads records over Ethernet, by slot and record number, after the
capture is done. Captures and readouts never share the SDRAM. A readout
command while a capture is armed or running is refused as busy. A capture
armed between two readout commands starts overwriting from record 0 at its
start, and every later readout command is refused until it is done. The
SDRAM contents survive every reset except a power cycle, so records stay
readable after a ``sys`` reset even though the record counts are cleared.

Statistics and link health
--------------------------

The statistics are read from ``core``, so they stay readable when a cable is
pulled, and nothing the host reads needs a running ``det`` clock.

Each beamlet has a histogram of 256 bins over its raw pixels. The host sets a
number of lines (1 to 1,023) and starts it. The bins of all 16 histograms
are cleared first (256 core cycles), and each group then counts the pixels of
that many lines from its first line that starts after that, so a line that
starts within 3 us of the write can be left out. The histograms then hold.
A bin therefore never exceeds 1,023 x 256 and fits its 18 bits. The bins sit
in one true dual-port EBR per beamlet, updated from the
``det`` side and read from the ``core`` side. While an accumulation runs,
every bin read is refused, so a read never meets an update. If a group
goes down during an accumulation, its histograms keep what they had counted,
and the accumulation ends when the other group has counted its lines (at
once if both are down).

The counters below are 32 bits, stop at their maximum instead of wrapping,
and are cleared together by one register write. A read returns a whole value,
either before or after an increment in the same cycle. A clear in the same
cycle as an increment wins.

=====================  ===============================================================
Counter                Counts
=====================  ===============================================================
Line errors            per beamlet, lines whose CRC failed, once per line
Saturated pixels       per beamlet, pixels saturated by the gain and offset rule
Header errors          per group, headers with a bad CRC
Group down             per group, transitions to down, for any cause
Relocks                per group, indices accepted by the lock sequence (counted as
                       the group comes up), the first lock after power-on or a
                       reset included
Rows left out          per group, rows that left the group out
Rows sent              per link, packets whose trailer left, ``INVALID`` ones included
Invalid rows           rows closed as ``INVALID``
Rows not sent          per link, rows lost to a link reset, a cut packet included
Rows skipped           rows skipped after both groups were down or at their
                       send limit
Span rows              rows with the ``SPAN`` flag
Worst row              the longest row in core cycles, as defined under
                       `Row engine budget`_ (a maximum, not a count)
=====================  ===============================================================

Saturation is counted in the ``det`` domain and crosses to ``core`` as a
Gray-coded running count that the core accumulates, so nothing counted before a
reset or a clock stop is lost.

A pixel is counted when it leaves the gain stage of a line that the receiver
writes, and the receiver takes a line's pixels as they arrive, from the end
of its sync word on and while it is still reading the header, because pixel
``n`` travels beside frame byte ``n``.

When a clock stops, the pixels of the last eight bytes before the stop are
still inside the receiver: three bytes in its input stages (the IDDRX2F, the
input register, the bit history and the byte register), four in the pixel
delay that lines pixel 0 up with the end of the sync word, and one in the gain
stage. The core holds
the receiver in reset from the clock loss on (`Group loss and relock`_), and
the first edge of the returning clock finds it in reset, so these pixels are
dropped and none of the returning bytes is taken as a pixel or a header byte.
A pixel is therefore counted exactly when at least eight more bytes followed
it on the wire before the clock stopped. A byte that the cut ends inside may
count as followed or not. For a line whose cable is pulled after its first
``C`` bytes, with ``G`` idle bytes between it and the line before, that
gives:

==================  ===========================================================
Cut                 Pixels counted
==================  ===========================================================
``C`` < 8           none of the cut line, and the line before without its last
                    ``8 - C - G`` pixels where that is above 0
``C`` >= 8          pixels 0 to ``C - 9`` of the cut line (none at 8), and the
                    line before whole
==================  ===========================================================

For example, a cut 12 bytes into a header counts pixels 0 to 3 of the cut
line, and a cut 2 bytes into the sync word, right after the line before,
leaves out that line's pixels 250 to 255. A cut header is never checked, so
it counts no header error. A running histogram takes the same pixels, and the
cut line counts as one of its lines when its pixel 0 is counted (``C`` > 8).
These counts assume the pipeline of the IDDRX2F simulation model, which has
less delay than the primitive. On the board more bytes can be held, and the
eight and the 36 of `Group loss and relock`_ grow with that delay.

Ethernet host port
------------------

The host port speaks RGMII to a gigabit PHY at 125 MHz. The PHY adds the
clock-to-data delay in both directions *(assumed, set by its straps)*, and
the image leaves MDC low and MDIO undriven. The PHY's reset is held for 10 ms
after power-on. A frame starts at its SFD after a preamble of any length.
The MAC checks the FCS of every received frame and drops bad ones. The port
answers ARP requests for its own IPv4 address, and accepts IPv4 frames with
a 20-byte header, no fragmentation and a good header checksum, carrying UDP to
port 0x4153. A UDP checksum that is not zero is checked. Replies leave from
UDP port 0x4153 to the source MAC, IP and port of the request, with a UDP
checksum of zero. Nothing else is answered.

The MAC address defaults to 02:41:53:4D:00:01 and the IP address to
192.168.10.50. Both are parameters of the top level, and the host can change
them through registers. A change takes effect after the reply to the command
that made it has left, so that reply still uses the old addresses. They are
reset only by a power-on reset (see *Assembler interface*, Host port).

Commands
~~~~~~~~

A UDP payload carries one command. Fields are big endian.

=========  ================================================================
Bytes      Field
=========  ================================================================
0 to 3     sequence number
4          opcode: 0x01 register read, 0x02 register write, 0x03 capture
           read, 0x04 open session
5          zero
6 to 7     count: registers (1 to 360) or records (1 to 5), zero for 0x04
8 to 9     register word address, or capture slot (0 or 1) for 0x03,
           otherwise zero
10 to 13   first record number, 0x03 only, otherwise zero
14 to 15   session number, and for 0x04 the session to leave
16 on      write data, count x 4 bytes, 0x02 only
=========  ================================================================

Bytes marked zero are ignored, except bytes 6 to 13 of an open session.

A register read or write accesses ``count`` consecutive addresses in
ascending order, one bus access each, and stops at the first access that
ends with an error. A capture read returns ``count`` whole records. The
reply has the same layout, with bit 7 of the opcode set, byte 5 holding the
status, the count replaced by the number of accesses or records completed,
and then the read data or records. Bytes 14 to 15 of a reply repeat the
command's session, except in the reply to an open session, where they carry
the port's session after the command. The largest reply fits one standard
Ethernet frame.

=======  ============  =====================================================
Status   Name          Meaning
=======  ============  =====================================================
0        ``OK``        every access completed
1        ``REFUSED``   a register refused the access (shadow write or
                       ``ARM`` while armed, histogram read while it runs,
                       write to a read-only register, a MAC or IP address
                       that would leave the board unreachable)
2        ``ADDRESS``   no register at that address
3        ``TIMEOUT``   the far clock did not answer (stopped clock)
4        ``RESET``     the register's domain is in reset
5        ``LENGTH``    count out of range, or UDP length not matching it
                       (for 0x04, bytes 6 to 13 not zero or a payload
                       other than 16 bytes)
6        ``OPCODE``    unknown opcode
7        ``BUSY``      capture read while a capture is armed or running
8        ``RANGE``     a slot above 1, or a record of the command beyond
                       the slot's capacity. Nothing is read (count 0).
9        ``SESSION``   the session field is not the current session, and
                       nothing was run
=======  ============  =====================================================

Replay rule
~~~~~~~~~~~

Domain resets and capture starts are not idempotent, and the network may
lose, repeat or reorder packets. The port therefore keeps the sequence number
of the last command it ran and that command's reply. Sequence numbers are
compared as serial numbers: ``s`` is newer than ``last`` when
``(s - last) mod 2^32`` is between 1 and 2^31 - 1.

* A command newer than the last one run is run, and its reply is stored.
* A command with the same number as the last one run is not run again. It
  gets the stored reply, even if its content differs.
* An older command is dropped without a reply.
* A command that fails the format checks (``LENGTH``, ``OPCODE``) is
  answered with that status and is not recorded.

After power-on no command has run, and the first well-formed command is run
whatever its number. The stored number and reply survive a ``sys`` reset, so
a repeated reset command is answered and not run again. A write that sets the
``sys`` bit of the reset register resets ``sys`` only after the reply has left
the MAC, its last FCS byte included. The other bits of the same write act at
once.

Sessions
~~~~~~~~

The replay rule expects the host to number its commands for as long as the
board is on. A host program that restarts and counts from 1 again, while the
port holds 5,000 as its last number, would have every command dropped as
older, and the board would stay unreachable until its power was cycled.
Sessions let a restarted host start a new numbering. The port keeps a current
session number, and every command names in bytes 14 to 15 the session it
belongs to. A restarted host first opens a new session, which makes the port
forget its last command, and then numbers from 1 again. Commands of the old
session that are still in the network name a session that is no longer
current, so they are refused.

A command other than 0x04 whose session field is not the current session is
answered with ``SESSION``, and it is neither run nor recorded. This check
comes before the replay rule, so a stale command never runs and never gets
the stored reply, whatever its number.

A packet is checked in this order. An open goes to the rules below. Any
other command is checked for its session, then goes through the replay
rule, and only a command that the replay rule would run is checked for its
opcode and format. So an unknown opcode that names an old session gets
``SESSION``, and a malformed repeat of the last command gets the stored
reply, while a malformed older command is dropped.

Open session (0x04) is not subject to the replay rule. Its bytes 14 to 15 name
the session that the host wants to leave. An open that fails the format check
is answered with ``LENGTH`` and changes nothing. Otherwise the port decides in
this order:

* An open whose sequence number is that of the open that made the current
  session is a repeat. It is answered with ``OK`` and the current session,
  and nothing changes.
* An open that names the current session is run. The first open after
  power-on takes bits 15 to 0 of its own sequence number as the new session
  (1 if they are 0). Every later open advances the session by one (16 bits,
  wrapping from 0xFFFF to 1, so 0 is never reached again). The last command
  and its reply are forgotten, and the open's sequence number is kept
  for the repeat check. The reply is ``OK`` with the new session.
* Any other open is answered with ``SESSION`` and the current session, and
  nothing changes.

After an open, the first well-formed command of the new session is run
whatever its number, as after power-on. The open itself is never recorded as
the last command, and ``LAST_SEQUENCE`` reads 0 until a command of the new
session has run. The session and the sequence number of the last open belong
to the replay state, which only a power-on reset clears. After one, the
session is 0 and no open has been run. A host that never opens a session
sends 0 in bytes 14 to 15 and sees the port as it was before sessions existed,
as long as no other host has opened one since power-on.

A host that starts knows no session. It picks a random sequence number for its
opens, which no earlier run of the program is then likely to have used, and
keeps it for every open until it has a session. It sends open session naming
session 0, which on a freshly powered board opens the session given by the low
half of the open's number. Otherwise the reply is ``SESSION`` with the current
session, and the host sends the open again, naming that session. An open is
repeated on a timeout like any other command, and only a reply with the open's
own sequence number is taken as its answer. For example, the board holds
session 7 and last number 5,000 when the host program restarts. Its open
(sequence 0x9E3A1C05, session 0) gets ``SESSION`` with session 7, and the same
open naming session 7 gets ``OK`` with session 8. Command 1 of session 8 then
runs, and a late copy of command 5,000 of session 7 is answered with
``SESSION`` and does not run.

An open must name the session it leaves. If an open were run whatever its
session field, a copy repeated by the network, or a late open of an earlier
run of the host, would move the session on while the host works in it. A
capture start that ran but lost its reply would then get ``SESSION`` on its
retry, and a host that took this as "not run" and sent it again in a new
session would start the capture twice. With the session named, an open can
move the session only away from the one its sender saw as current, so a late
open finds the session already moved on and changes nothing. The repeat check
is needed for the same reason. Without it, the retry of an open whose reply
was lost is refused, the host opens once more, and a late ``OK`` of the first
copy can be taken for the answer while the second open moves the session
away. Within one run of the host, therefore, its session changes only when
it opens another, as long as the board stays on and no other host opens a
session.

The first open after power-on does not simply make session 1, because
packets sent before the board was switched off and on can still name the
sessions made before. For example, a host program works in session 1 when
the board is switched off and on. It sends its capture start once more in
session 1, gets ``SESSION``, and is restarted. If the new run's open made
session 1 again, the delayed capture start of the old run would name the
current session and run as its first command, whatever its number. Taken
from the random number of the open, the new session equals a given session
of before the power-on with a chance of one in 65,535, which we accept as we
accept session wrap.

The port serves one host at a time. A ``SESSION`` reply to one of the host's
own commands means that the board has been switched off and on or that
another host has opened a session and taken the board over. The host then
opens a new session as a starting host does, with a sequence number that it
has not used for an open before, since an old number would give back the
session that its own late commands still name. Copies of the refused command
may have run before the session moved, so the host reads the board's state
(``CAPTURE_STATUS`` after a capture start) before it sends a capture start
or a reset again.

The port takes one command at a time, so an open that arrives while a
command runs waits until that command's reply has left. The command is
recorded under the old session, and the open then forgets it. Sessions wrap
after 65,535 opens, and a packet that stays in the network that long is not
considered.

Clocks
------

==============  ===========  ==========================================  ===============================
Domain          Frequency    Source                                      Logic
==============  ===========  ==========================================  ===============================
``osc``         25 MHz       oscillator on ``clk_25m``                   PLL reference, reset sequencer,
                                                                         edge clock restart
``det_a``       80 MHz       group A forwarded clock, ECLKSYNCB and      receiver, gain and offset, line
``det_b``                    CLKDIVF /2, no PLL                          buffer write, capture tap,
                                                                         histogram update
``core``        90 MHz       PLL UL, ``CLKOS``                           everything between receivers and
                                                                         links, core registers,
                                                                         statistics
``link_a``      120 MHz      CLKDIVF /2 of the 240 MHz edge clock from   link A transmitter
                             PLL UL ``CLKOP``
``link_b``      120 MHz      CLKDIVF /2 of the 240 MHz edge clock from   link B transmitter
                             PLL UR ``CLKOP``
``sys``         125 MHz      PLL LL, ``CLKOP``                           Ethernet transmit, host port,
                                                                         register bus master, SDRAM
                                                                         controller, capture writer
``sdram_rd``    125 MHz      PLL LL, ``CLKOS``, 45 degrees late          SDRAM read data capture
``eth_rx``      125 MHz      PHY receive clock on ``eth_rxc``            RGMII receive front end
==============  ===========  ==========================================  ===============================

The detector clocks bypass the PLLs because a PLL can take milliseconds to
lock, far longer than a relock may take. The ``det`` and ``link`` domains
run on the CLKDIVF outputs themselves, and the IDDRX2F and ODDRX2F of a side
take the same net as their ``SCLK``, so every port on a divided clock gets
that clock at its boundary.

The PLL settings come from ``ecppll``, with one change. For 25 MHz in and
240 MHz plus 90 MHz out, ``ecppll`` chooses a 480 MHz VCO, on which 90 MHz
cannot be made (it offers 96 MHz). We therefore run the link A PLL at a
720 MHz VCO, the smallest that 90 and 240 MHz both divide.

=========  =======  ========  =======  =========  ==============  ==============  =============
PLL        CLKI     CLKFB     VCO      CLKOP      CLKOS           Feedback        Source of the
           divider  divider            divider    divider         and phases      settings
=========  =======  ========  =======  =========  ==============  ==============  =============
UL (A)     5        48        720 MHz  3          8 (90 MHz)      CLKOP, CPHASE   by hand, as
                                       (240 MHz)                  1 on both       above
UR (B)     5        48        480 MHz  2          unused          CLKOP, CPHASE   ``ecppll -i 25
                                       (240 MHz)                  0               -o 240``
LL (sys)   1        5         625 MHz  5          5 (125 MHz),    CLKOP, CPHASE   ``ecppll -i 25
                                       (125 MHz)  CPHASE 2,       2, FPHASE 0     -o 125 --clkout1
                                                  FPHASE 5                        125 --phase1
                                                                                  45``
=========  =======  ========  =======  =========  ==============  ==============  =============

The 45 degrees of ``sdram_rd`` (1 ns) put its capture edge 1 ns after the
``sys`` edge that follows the round trip. The SDRAM interface budget sets
this phase from the assumed board and SDRAM figures, and the release run
checks it against the routed delays. The oscillator reaches the UR PLL on its
dedicated input and the other two over the primary clock network.

Each side has two edge clocks, and its CLKDIVF blocks are tied to them: index
0 feeds only CLKDIV 0 and index 1 only CLKDIV 1. The detector and the link of
one side therefore use different indices.

=====  ==========  ===========================================  ===========  ============
Side   Edge clock  Source                                       CLKDIVF      Domain
=====  ==========  ===========================================  ===========  ============
left   0           ``det_a_clk_p`` (PCLKT6_1), ECLKSYNC bank 6  CLKDIV_L0    ``det_a``
left   1           PLL UL ``CLKOP`` through the left            CLKDIV_L1    ``link_a``
                   ECLKBRIDGECS, bank 7
right  0           PLL UR ``CLKOP``, ECLKSYNC bank 2, shared    CLKDIV_R0    ``link_b``
                   with bank 3
right  1           ``det_b_clk_p`` (PCLKT3_1), ECLKSYNC bank 3  CLKDIV_R1    ``det_b``
=====  ==========  ===========================================  ===========  ============

The first place and route of the pin plan settled this assignment. nextpnr
gives the first edge clock it meets in a bank index 0, so link A takes index
1 through the edge clock bridge, which always drives index 1. The right
bridge drives only index 0, so link B's frame pair sits in bank 3 beside its
other pairs in bank 2, which gives bank 3 both edge clocks and leaves index
1 there to detector B. This depends on nextpnr promoting the link clocks
before the detector clocks. If a later netlist changes that order, packing
stops with a routing error for the edge clock, and it cannot give a wrong
design silently. The run is recorded in ``runs/2026-12-20-pinout-check.md``.
All three PLLs use internal feedback.

Each clock runs on its own global network. nextpnr gives networks 0 to 7 only
to clocks that reach EBRs, PLLs or logic, the smallest clock first, and
``flow/global_check.py`` repeats that assignment before every placement and
stops the run if a clock would be left on general routing (design review
R26). The assignment below is that of the routed design of commit 6b09491
(``runs/2026-12-21-four-seeds-without-allow-fail.md``).

==============  ==============  =========================================
Network         Clock           Note
==============  ==============  =========================================
0               ``clk_25m``     oscillator pin
1               ``eth_rxc``     PHY receive clock pin
2               ``link_b``      CLKDIV_R0 output
3               ``link_a``      CLKDIV_L1 output
4               ``sys``         PLL LL ``CLKOP``
5               ``det_b``       CLKDIV_R1 output
6               ``det_a``       CLKDIV_L0 output
7               ``core``        PLL UL ``CLKOS``
8               ``sdram_rd``    PLL LL ``CLKOS`` through a DCCA
==============  ==============  =========================================

Clock crossings
~~~~~~~~~~~~~~~

Every crossing uses one of three structures: a dual-clock FIFO with
Gray-coded pointers, a request and acknowledge handshake, or a two-flop
synchronizer on a level that is quasi-static or monotonic. The line buffer is
a dual-clock memory whose safety comes from the line window rules above.
``sys`` and ``sdram_rd`` are two outputs of one PLL, so the SDRAM read tag
and the write data go between them as ordinary paths, taken on the falling
``sdram_rd`` edge 5 ns after the ``sys`` edge, with their routed delay
checked against that budget.

=========================  =======================  =====================================================
Crossing                   Domains                  Structure
=========================  =======================  =====================================================
Line buffer                ``det_x`` to core        dual-clock EBR, read only under the line window rules
Line events                ``det_x`` to core        FIFO, distributed RAM
Relock request and answer  ``det_x`` and core       handshake, index held stable under the request
Clock monitor              ``det_x`` to core        toggle bit, two-flop, edge counting
Gain, offset, delay taps   core to ``det_x``        two-flop, taken when two samples agree
Window reset               core to ``det_x``        reset synchronizer
Receiver hold              core to ``det_x``        reset synchronizer
Histogram bins             ``det_x`` and core       true dual-port EBR, reads refused while it runs
Histogram start and done   core and ``det_x``       handshake
Saturation counts          ``det_x`` to core        two-flop on a Gray-coded running count
Edge clock restart         core and ``osc``         request and done levels, two-flop each way, four-phase
Row FIFO and credits       core to ``link_x``       FIFO, EBR, start marker per row
Row headers                core to ``link_x``       FIFO, distributed RAM
Link ready                 ``link_x`` to core       two-flop on the reset level
Rows sent                  ``link_x`` to core       two-flop on a Gray-coded running count
Register bridge            ``sys`` and core         handshake, timeout after 1,024 ``sys`` cycles
Reset requests             ``sys`` to ``osc``       handshake
Capture records            ``det_x`` to ``sys``     FIFO, EBR, start marker per record
Capture run                ``sys`` to ``det_x``     two-flop, quasi-static for the whole capture
Trigger input              pin to ``sys``           two-flop, then edge detection
Received frames            ``eth_rx`` to ``sys``    FIFO, EBR, end marker per frame
SDRAM read data            ``sdram_rd`` to ``sys``  FIFO, distributed RAM
SDRAM read tag, write      ``sys`` to ``sdram_rd``  related clocks, falling ``sdram_rd`` edge, routed
data and drive enables                              delay within 4.5 ns
Domain resets              ``osc`` to each          reset synchronizer in the domain
=========================  =======================  =====================================================

Resets
------

A power-on reset (``reset_n`` low, or configuration) holds every domain
until all three PLLs have locked. Switching the board off and on configures
the FPGA again before ``reset_n`` rises, so every flip-flop and block RAM
starts from its initial value, including the logic that has no reset (the
toggles of the pulse synchronizers, the counting side of the count
crossings, the link transmitters' output stages and the RGMII clock
divider), and the image starts as at its first power-on. The ``osc`` sequencer then releases
``sys``, ``core``, the links, ``sdram_rd`` and ``eth_rx``, starts the edge
clocks, and releases the ``det`` domains last. Each domain has a reset
synchronizer that asserts at once and releases on its own clock.

==================================  ==========================================================
Power-on step                       Condition, on ``osc``
==================================  ==========================================================
Board reset released                ``reset_n`` high for three cycles
Start-up count                      1,023 cycles (about 41 us)
PLLs locked                         all three lock signals high, through a two-flop synchronizer
``sys``, ``core``, link edge        start-up done and the PLL of each domain locked
clocks released
``sdram_rd``, ``eth_rx`` released   one cycle after ``sys``
``det`` edge clocks started         both link edge clocks running
``det_a``, ``det_b`` released       after their edge clock restart
PHY reset (``eth_reset_n``)         250,000 cycles (10 ms) after start-up done
==================================  ==========================================================

Each domain's reset synchronizer then releases on three edges of its own
clock. The ``core`` reset drives about 7,700 flops, so its synchronizer has
eight copies of the last stage: one for the rest of the core, one for the
register control, two for the register tables and four for the map engine.
They all release on the same edge. With a single net, the router rerouted all of
its arcs every time one of them was ripped up, and routing stalled on some
seeds (``runs/2026-12-21-reset-fanout.md``).

After that, each domain can be reset alone through the reset register. Its
bits hold a domain in reset until they are written back to 0, except the
``sys``, ``eth_rx`` and ``osc`` bits, which give one reset of 15 ``osc``
cycles (600 ns) each. A write that reaches the sequencer during an ``osc`` reset waits
and acts when that reset ends, the one-shot bits included. A ``det``
domain is also reset by every edge clock restart. A PLL that loses lock
holds the domains it clocks in reset until it has locked again.

Four rules hold for every reset:

* The two ends of every crossing are reset together. A crossing structure is
  in reset, on both sides, while either of its domains is.
* No port accepts a transfer while the logic behind it is in reset. Streams
  that cross in FIFOs carry a start marker on each row or record, so after a
  reset at either end the writer drops the rest of its row or record and the
  reader discards up to the next marker.
* A register access never hangs. An access to a domain in reset ends at once
  with status ``RESET``, and an access whose far clock has stopped ends with
  ``TIMEOUT`` when the bridge times out. An access in the first cycle after a
  reset ends is served normally.
* Logic that keeps running never decides on a reset level that rises
  asynchronously. Where it needs one as data (``link_ready``, the read
  resets of the record, SDRAM read and frame FIFOs), the level comes through
  a two-flop synchronizer, and its last flop feeds every use.

=============  =========================================  ==========================================  ====================================
Domain reset   Cleared                                    Meanwhile                                   Afterwards
=============  =========================================  ==========================================  ====================================
``osc``        reset sequencer, edge clock restart        domain resets already held stay held, new   pending requests are served
               control                                    requests wait, the PLLs keep running
``det_a``      receiver A, gain and offset stage, line    group A is down (counted), its event FIFO,  group A relocks from the sync
               buffer write side, capture tap and         relock handshake and record FIFO are reset  search, without an edge clock
               histogram update of beamlets 0 to 7        on both ends, its histograms stop counting  restart
``det_b``      the same for group B                       the same for group B                        the same for group B
``core``       all core logic and core registers          core registers answer ``RESET``, both       both groups relock as after a
               (reset values, knot tables zero), tags,    groups' event FIFOs and both links' row     loss of both, the first becoming
               scheduler, statistics, active and armed    and header FIFOs are reset on both ends,    the reference, no stripe runs until
               stripe                                     the receivers restart their lock, the       the host arms one
                                                          links send idle words
``link_a``     link A transmitter, its row and header     link A sends idle words with its clock      link A sends the next whole row,
               FIFOs on both ends                         pair running, the core discards link A's    the row index shows the gap
                                                          quads and headers, link B runs on
``link_b``     the same for link B                        the same for link B                         the same for link B
``sys``        host port (but not its replay state and    received frames are lost, both record       SDRAM initialized again, contents
               addresses), register bus master, reset     FIFOs and the frame FIFO are reset on both  kept, capture idle with counts 0,
               register, SDRAM controller, capture        ends, the bridge returns to idle, held      host port ready for the next
               writer, capture registers (reset values)   domain resets are released                  command
``sdram_rd``   SDRAM read capture and its FIFO            a capture read in progress ends with        next capture read is normal
                                                          ``RESET``
``eth_rx``     RGMII receive front end                    the frame FIFO is reset on both ends,       the next whole frame is received
                                                          frames are lost and a cut frame is dropped
=============  =========================================  ==========================================  ====================================

The host reaches the board through ``eth_rx``, the frame FIFO and the host
port in ``sys``, so no register write may stop that path for good. A held
``eth_rx`` reset would, because the write that clears it could never be
received, and that is why the ``eth_rx`` bit gives one reset only. Every
write that touches the path is listed below with what it does to it.

==================================  ==============================================================
Write                               Effect on the host's path
==================================  ==============================================================
``RESET`` bit 7 (``eth_rx``)        one reset, frames that arrive during it are lost and the host
                                    sends them again under the replay rule
``RESET`` bit 5 (``sys``)           one reset after the reply has left, held domain resets
                                    released, the port serves the next command
``RESET`` bit 8 (``osc``)           one reset of the sequencer, a ``sys`` or ``eth_rx`` reset
                                    written with it or during it acts when it ends
``RESET`` bits 0 to 4 and 6         not on the path, cleared by a later write or a ``sys`` reset
``MAC_HI``, ``MAC_LO``,             kept until power-on. A write that would give a group MAC
``IP_ADDRESS``                      address (``MAC_HI`` bit 8, bit 0 of the first byte, set) or an
                                    IP address whose first byte is 0, 127 or 224 and above
                                    (255.255.255.255 included) is refused and changes nothing
==================================  ==============================================================

A host can still move the board to a unicast address that it does not use
itself, but it can then reach the board again through ARP or by the
address it wrote. It should write ``MAC_HI`` and ``MAC_LO`` in one command,
or the board answers under a mixed address between the two.

The RGMII receiver takes a frame as whole when its start of frame delimiter
arrives after the ``eth_rx`` reset ends, so a frame whose preamble began
during the reset is received, and one whose data had begun is dropped.

A ``sys`` reset is short enough that the SDRAM misses no refresh that
matters. Its initialization waits 200 us, far inside the 64 ms retention, so
captured records survive it.
