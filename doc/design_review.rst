Design review
=============

The architecture was reviewed against the requirements before any design
work, by reviewers who had no part in it, and a second review covered the
later changes. Each row below is a fault shown on a concrete case, the fix that
went into the specification, and the test or run that must cover it. Rows
R14 to R20 came up while the specification was written, R21 to R26 while
the model and the RTL were written and run, R27 to R30 in the review of
host sessions, R31 when the resets were reworked, and R32 when the
cases beyond the limit of clipped rows ran. R33 to R35 came from the
review of the 21-knot image, R36 and R37 when the horizontal scale and
the ``KY`` step bound were derived, R38 to R40 when cables were pulled
inside a line header, and R41 to R43 at the status LEDs, a histogram across
a cut and the receive clock's constraint. The last column says which of
the named tests have run and passed. A name without a result has not been
run, mostly because the case does not exist yet (see the known issues in
the README).

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Group B's front end restarts its line count at 0 while rows are at
       line 12,000. B relocks with index 0, the start rule waits for both
       groups, no deadline is ever armed, and neither link sends a row for
       77 ms.
     - high
     - A relocked index is accepted only within the skew allowance of the
       other group. The deadline is armed by the first group to receive
       ``LAST``, and a group later than the allowance is left out and
       flagged.
     - Testbench case ``relock_restart_count`` (rows on time, B flagged and
       down): passes. Line window Murphi model: passes.
   * - R2
     - Link A is reset by register at quad 200 of a row. Half A stalls on
       the refused FIFO, half B and link B stop with it, and afterwards the
       framer pairs the next header with the old row's tail, shifting every
       later row by 800 pixels under a valid header. A relock cuts a capture
       record the same way.
     - high
     - Rows and records carry a start marker in their FIFO. After a reset at
       either end, the writer drops the rest and the reader discards to the
       next marker. A half engine is never stalled by a link in reset.
     - Case ``link_reset_midrow`` (each link, with an access in the first
       cycle after the reset): passes. Case ``capture_relock`` (a clock
       loss of group B mid-capture, the record cut by it dropped, the
       missing records exactly the model's): passes.
   * - R3
     - At 6 mrad the design grid walks sideways one column every 167 rows.
       After 1,334 rows column 0 has left the trim, and half A would later
       need beamlet 9.
     - high
     - Every row has its own column origin, carried in its header and
       defined exactly by the model.
     - Model tests. Cases ``rotation`` (CI) and ``rotation_full`` (release,
       origin moving more than 16 columns), with the split fetch rate
       reported.
   * - R4
     - Two free-running front ends 100 ppm apart drift one line apart every
       10,000 lines, and at full displacement the window runs out after
       about 3 lines of skew.
     - medium
     - Both front ends follow the common line trigger, the skew bound is an
       assumed figure, and the core leaves out a group beyond the
       allowance.
     - Cases ``skew_drift`` (both detector clocks drifting within +-100 ppm,
       no flags: passes) and ``skew_beyond`` (flags required: passes).
   * - R5
     - A data pair opens before the clock and frame pairs of a slowly pulled
       cable. Some 156 lines pass every header check and their rows leave
       unflagged with that sub-field built from an open input.
     - medium
     - The frame lane carries each beamlet's line CRC. A line is readable
       only after its CRC passes, and failures are counted.
     - Case ``stuck_pair`` (pixels flagged, error count up by exactly the
       bad lines, other beamlets bit-exact): passes.
   * - R6
     - The reply to a ``det_b`` reset is lost and the host retries, so the
       group relocks twice. A ``sys`` reset can never be acknowledged, and a
       retried capture start begins later than the host believes.
     - medium
     - Every command carries a sequence number and runs only if newer than
       the last one run. An exact repeat gets the stored reply. A ``sys``
       reset acts after its reply has left.
     - Host replay Murphi model with a lossy, repeating, reordering network:
       passes. Host port unit testbench (repeat, older number, lost reply,
       ``sys`` reset): passes. Top-level cases ``repeat_reset``,
       ``repeat_capture_start``, ``sys_reset`` over RGMII: pass.
   * - R7
     - Beamlet 0 sits 8.5 pixels off, so column 0 maps to x = -0.5. The
       bilinear wraps to word 63 of the same line, and the pixel leaves
       unflagged as the mean of columns 255 and 0.
     - medium
     - A pixel whose support leaves columns 0 to 255 is zero and flagged,
       and a bank address never wraps into a valid word.
     - Model tests, case ``offsets`` (8.5 and 20 pixels either way, flags
       bit-exact) and gather Murphi model: all pass.
   * - R8
     - SDRAM reads at 125 MHz (tAC 5.4 ns, tOH 3.0 ns, 0.5 ns of trace each
       way) arrive 10.3 to 15.5 ns after the launching edge, missing setup
       at the next ``sys`` edge by 2.6 ns and hold by 0.8 ns.
     - medium
     - Read data are captured on ``sdram_rd``, a phase-shifted clock with
       its own crossing into ``sys``. The interface budget marks the assumed
       figures.
     - SDRAM timing budget with the routed DQ capture delays of the release
       run.
   * - R9
     - The first window count leaves out the planner's margin line,
       so only one row may queue, not two. Without care the end event races
       the last EBR write through three pipeline stages.
     - low
     - The end event leaves only after the last word is written. The
       specification counts every line of the window and allows one queued
       row.
     - Line window Murphi model and case ``displacement`` (full +-12 lines
       with a queued row, no flags): both pass.
   * - R10
     - A seam pixel needs seven products. With five multipliers per lane the
       seam quads take two cycles, and with the 21x21 knot setup not
       overlapped a row needs about 589 cycles against 576.
     - low
     - Every lane computes both bilinears and the blend in parallel, and the
       knot setup of a row runs during the previous row.
     - Release run ``line_rate`` (6.4 us line period, 2,100 rows per link,
       full rotation) reporting ``WORST_ROW``, for 17 and 21 knots: 537
       cycles in both. Case ``worst_row`` (480 to 560 cycles): passes.
   * - R11
     - Both groups are down. Group A relocks and is compared with B's stale
       index, so it is refused. B then relocks and is compared with A's
       stale index, and both stay down for good.
     - high
     - The index is compared only while the other group is up. With both
       down, the first group to relock becomes the reference and the
       scheduler restarts from its index.
     - Line window Murphi model: passes. Case ``both_groups_down``:
       passes.
   * - R12
     - After a link reset the rows lost meanwhile are sent as invalid rows.
       A packet slot is only 0.95 us shorter than a line period, so the
       backlog takes many lines to drain, rows leave late, and a stalled
       half engine stops the other link.
     - medium
     - Rows produced while a link is in reset are not sent at all. The link
       resumes with the next whole row, and the row index shows the gap.
     - Case ``link_reset_midrow``: passes.
   * - R13
     - The last rows of a stripe wait for lines beyond its end, which never
       come as lines of this stripe, and then mix in the next stripe's
       lines.
     - medium
     - A stripe is a line range. The planner clips every row to it, and the
       pixels that would need a line outside it are flagged.
     - Case ``stripe_boundary`` and model tests of the planner: pass.
   * - R14
     - With +-12 lines of spread and as many rows as lines, the last 13 rows
       of a stripe are clipped to one ``LAST`` and become ready together.
       Only four are sure to start before the start limit, and past about
       ten the links cannot carry them within 64 us even as invalid rows.
       The image accepts such a stripe.
     - medium
     - A row that has not started by its send limit, 3,600 cycles after
       arming, is skipped and counted in ``ROWS_SKIPPED``, as a link reset
       does with its rows. Every row that is sent then ends within 62.1 us
       of its last pixel. Rows without source lines have no deadline. The
       host still keeps to three clipped rows (four while skew and trigger
       excess stay below 2.4 us, see R24), so that none is lost.
     - Row engine unit case ``send_limit`` (16 rows on one ``LAST``: five
       valid, four ``INVALID``, seven skipped and counted), which fails with
       the send limit taken out: passes. Case ``stripe_boundary`` with no
       late-row allowance in the testbench (worst row 58.6 us): passes.
       Model tests of the 64 us bound under piled rows: pass. Cases
       ``clipped_rows_skipped`` (31 rows on one ``LAST``, 22 to be skipped)
       and ``stripe_taken_late``: pass since the fix of R32.
   * - R15
     - A line's CRC arrives with the next header. If the deadline were armed
       by the end event, a trigger period above about 14 us would let rows
       leave more than 64 us after their last pixel.
     - medium
     - The deadline is armed 576 core cycles after the line's start event,
       when its last pixel is in. At the start limit, a group whose CRC has
       not arrived is left out, so the row still leaves on time.
     - Case ``slow_trigger`` (trigger period 40 us, every row on time):
       passes.
   * - R16
     - The replay state is cleared by a ``sys`` reset. The reply to a
       ``sys`` reset is lost, the host repeats the command, and the port,
       having forgotten the number, resets ``sys`` again.
     - medium
     - The stored sequence number and reply are reset only at power-on.
     - Host replay Murphi model with ``sys`` resets. Case ``sys_reset``
       with a repeated command: passes.
   * - R17
     - The architecture counts raw-pixel histograms in ``core``, but raw pixels
       exist only in the ``det`` domains, and no crossing carries 16 streams
       of 40 Mpixel/s to ``core``.
     - low
     - Histograms are updated on the ``det`` side of a true dual-port EBR
       and read from ``core``. Reads are refused while an accumulation
       runs.
     - Case ``histogram``, including a read during an accumulation and a
       group loss during one, read over Ethernet: passes.
   * - R18
     - Two record FIFOs, one per chosen beamlet, would need a write clock
       chosen by configuration whenever the two beamlets sit in different
       groups.
     - low
     - One record FIFO per group, holding the records of that group's
       chosen beamlets.
     - Cases ``capture_two_groups`` and ``capture_one_group``, every
       record compared in the SDRAM model and over Ethernet: pass.
   * - R19
     - The line window Murphi model sends a line's CRC result with the next
       start event and its end event after the last word, while the
       receiver RTL sends the start event at the line start and the CRC
       result with the end event. The model does not check the protocol
       that is built.
     - medium
     - The specification fixes the receiver's form, and the model was
       rewritten to it.
     - Line window Murphi model, rewritten: passes.
   * - R20
     - The same model accepts a lone relocking group only inside the row
       window, and lets rows advance while both groups are down. In the
       image no row is armed while both groups are down, so after a long
       double loss the row window never reaches the relocked index and
       both groups stay down, as in R11.
     - medium
     - The first group to relock while both are down is accepted whatever
       its index, and rows below its first line are skipped. The model
       follows.
     - Line window Murphi model: passes. Case ``both_groups_down`` (A out of
       33 rows and accepted after 36 lines): passes.
   * - R21
     - A seam that blends over the whole 16-pixel overlap needs column 256
       of the left beamlet at its last position, so at nominal calibration
       15 pixels of every row are zero and flagged, and any horizontal
       error flags more.
     - high
     - The blend covers the middle 8 pixels of the overlap, and the 4 on
       each side take one beamlet alone, which leaves 4 pixels of margin.
     - Model check of the identity case, model unit tests and case
       ``identity`` on the RTL: pass.
   * - R22
     - The datapath document bounded the omitted series terms of sine and
       cosine by 2^-30. For the cosine at 2^-6 rad the term is 2^-28.6.
     - low
     - The document gives 2^-28 for the cosine and 2^-36 for the sine, and
       the rotation that the 12-line budget allows.
     - Model unit test of the series bound: passes.
   * - R23
     - nextpnr gives the first edge clock of a bank index 0, so all four
       edge clocks became index 0 and the detector and link of one side
       needed the same CLKDIVF.
     - high
     - Link A takes edge clock 1 through the left bridge. Link B's frame
       pair moves to bank 3 beside detector B, which then takes index 1.
     - Pinout place and route (``runs/2026-12-20-pinout-check.md``):
       routes.
   * - R24
     - The clipped rows at a stripe end are ready 63 cycles after arming,
       later by the group skew and the trigger excess. At one line of skew
       only three, not four, start before the start limit. The model that
       listed the rows which may leave ``INVALID`` ignored the skew and took
       40 cycles of row turnaround where the RTL takes 44.
     - low
     - The specification derives four below 2.4 us of skew and trigger
       excess, three below 8.6 us and two at the skew allowance of two
       lines, and states the turnaround. The model schedules every row from
       each group's line times with the start, production and send limits
       and the link credits, and leaves a row open only within 16 cycles of
       a limit.
     - Case ``stripe_boundary`` (its four ``INVALID`` rows predicted, none
       left open): passes. The CI cases of commit ed582fd pass with no row
       arriving other than predicted. Model test of the skew delay: passes. Case
       ``skew_allowance`` (group B 1.95 line periods behind, rows 16 to 19
       ``INVALID`` where the old estimate wanted row 16 valid and left 17 to 19
       open): passes.
   * - R25
     - A row planned after its start limit had passed was started as a
       valid row and cut at the production limit, holding the engine for up
       to 238 cycles that the next row needed.
     - medium
     - The scheduler closes such a row ``INVALID`` at the decision.
     - Row engine unit check (no valid start past the limit), which failed
       on the old scheduler: passes.
   * - R26
     - nextpnr gives global networks 0 to 7 only to clocks that reach EBRs,
       PLLs or logic, hands out the lowest free network to the clocks it
       promotes, smallest first, and leaves a clock that finds none of the
       eight free on general routing without an error. With the capture
       unit in, nine clocks were promoted and the core clock, routed last,
       lost its global network.
     - high
     - ``sdram_rd``, which reaches only flops and I/O, goes through a DCCA
       in the clock block and takes network 8. ``flow/global_check.py``
       repeats the assignment before every placement and in ``make pack``.
     - ``make pack`` in CI: fails on the netlist before the fix, passes
       after it.
   * - R27
     - Sessions start again at 0 at power-on, so a session made after the
       board is switched off and on can carry the number of one made
       before. A host run works in session 1, the board is switched off and
       on, the run retries its capture start in session 1 and is restarted.
       The new run's open makes session 1 again, and the delayed capture
       start of the old run runs as the first command of the session. Had
       it been command 5,000, every command of the new run would be older
       and dropped.
     - high
     - The first open after power-on takes bits 15 to 0 of its own random
       sequence number as the session (1 if they are 0), and later opens
       count on from there. A session of before the power-on comes back with
       a chance of one in 65,535, accepted like session wrap. Specification,
       section Sessions.
     - Host replay Murphi model with the board switched off and on while the
       host works: passes. Its broken copy ``open_session_from_one`` fails
       with ``command of an old session run``. Host port unit testbench,
       the board switched off and on after a first open whose number ends
       in 0, and the delayed command of session 1 refused: passes, and an
       engine that makes session 1 fails it. Case ``session_power_cycle``
       (``reset_n`` held low while the host works, the first open after
       power-on against its own number, the delayed capture start of the
       old session refused): passes, and its copy that expects session 1
       fails.
   * - R28
     - The specification said that a host never gets ``SESSION`` for its own
       command, and gave it no rule for that reply. It does get one after a
       power cycle (R27), and when a second host opens a session. Host A's
       capture start (command 12 of session 8) runs and its reply is lost,
       host B opens session 9, and A's retry gets ``SESSION``. Taken as "not
       run" and sent again in a new session, the capture starts twice. A host
       that opened again with its old open number would, after a power
       cycle, get back the session that its own late commands name.
     - medium
     - The port serves one host at a time. After a ``SESSION`` reply to its
       own command, the host opens a session with an open number it has not
       used before and reads the board's state before it sends a capture
       start or a reset again. Specification, section Sessions, and the
       interface table of meeting requests.
     - Host replay Murphi model (the host opens again after the power
       cycle): passes. A second host is not modelled. Host port unit
       testbench, a second host opening while the first works: passes.
       Case ``session_takeover`` (a second host with its own addresses
       opens, the first gets ``SESSION`` and opens again with a new open
       number): passes. ``session_power_cycle`` (the host's command after
       the power cycle gets ``SESSION``): passes.
   * - R29
     - The order of the format, session and replay checks was not given. A
       packet with opcode 0x07 that names an old session could get
       ``OPCODE`` or ``SESSION``, and a register read with count 0 and an
       older number could get ``LENGTH`` or be dropped. The host engine runs
       the replay rule before the format checks, so the second is dropped.
     - low
     - The specification gives the order. An open goes to its own rules,
       and any other command is checked for its session, then by the
       replay rule, and last for its opcode and format, as the engine does
       already for the last two steps.
     - Host port unit testbench with an unknown opcode and a malformed
       read of an old session, a malformed repeat and a malformed older
       command: passes. Case ``session_stale_command`` with an unknown
       opcode and a read of count 0 of the old session, both answered
       ``SESSION``: passes.
   * - R30
     - A read of ``LAST_SEQUENCE`` could return the reading command's own
       number or the one before, so the first command after an open could
       read 1 or 0.
     - low
     - The register reads the last command run before the one that reads
       it, which is what the host engine does (the number is taken when the
       reply is stored). Interface, host port registers.
     - Host port unit testbench reading ``LAST_SEQUENCE`` as the first
       command of a session: passes. Case ``session_restart`` reading it
       as 0 with its first command and as 2 with its third: passes.
   * - R31
     - A ``det`` reset during traffic, with gains other than 1, non-zero
       offsets and delay taps of 3 to 35 on every lane. The receiver's
       gain and offset synchronizers and the tap steppers are reset with
       the domain, while the DELAYFs keep their delay and the values stay
       in the core registers.
     - none
     - No fix needed, the settings survive. After the reset the receiver
       takes gain and offset again once two samples agree, well before the
       first pixel of the first line written after the relock. Each stepper
       loads its DELAYF back to tap 0 with LOADN and walks it to the
       register value at 7 ``det`` cycles per tap (253 cycles, 3.2 us, for
       35 taps, 889 cycles for 127). A walk longer than the relock can fail
       the CRC of the first lines written, which are then flagged and
       counted. That is not tested.
     - Case ``reset_det_a`` (and ``reset_det_b``): pixels bit exact after
       the relock and every DELAYF at its register value at the end,
       passes. The testbench drives no lane skew, so the pixels alone
       would not show lost taps, and the tap comparison was seen to fail
       with the stepper's count kept through the reset.
   * - R32
     - 31 rows share one ``LAST``, and 22 of them are still waiting at
       their send limit. The scheduler registers its send limit compare,
       so a row armed with an age already past 3,600 cycles is seen only
       as past its start limit in its first armed cycle. Rows 14, 21 and
       29 met a free link credit in that cycle, left ``INVALID`` at ages
       of 3,860 to 4,847 cycles and ended up to 75.3 us after their
       ``LAST``. A stripe taken after its first lines have passed sends
       its first rows this way 91 us after their ``LAST``.
     - high
     - Arming now sets the registered send limit compare from the age it
       takes, so a row armed past its send limit is skipped in its first
       armed cycle. The compare stays off the start decision's path.
     - Cases ``clipped_rows_skipped`` and ``stripe_taken_late``: failed
       before the fix (the scheduler trace shows each extra row starting
       one cycle after it was armed) and pass after it, with
       ``skew_allowance``, ``stripe_boundary``, ``fetch_window`` and the row
       engine unit cases.
   * - R33
     - The scheduling model that predicts which rows of a case leave
       ``INVALID`` or are skipped takes its plan latencies (71 cycles after
       a row that costs the half engines nothing, 64 after a skipped row)
       from the trace of the 17-knot image. With 21 knots the row setup
       streams 42 knot words instead of 34 and takes 62 cycles instead of
       54, so each of these plans comes 8 cycles later than modelled, and
       the error adds up along a chain of such rows. In ``stripe_taken_late``
       built for 21 knots, the RTL starts rows 11 to 15 of the second stripe
       92 cycles later than the model, and in ``clipped_rows_skipped`` it
       skips the last row 170 cycles later, while a row is left open only
       within 16 cycles of a limit. With the second stripe six lines
       instead of four into the first, the model expects row 8 valid at an
       age of 2,494 cycles. The RTL plans it at 2,562, past the start limit,
       and sends it ``INVALID``, so the case fails with 643 wrong words on
       each link.
     - medium
     - Both plan latencies grow by 2 (K - 17) cycles, as the stripe take
       in the model already does, and ``make tb-trace`` also builds the
       testbench with 21 knots and compares the 21-knot cases. With the
       change the three cases above agree with the RTL within 4.3 cycles,
       and the six-line case passes.
     - ``make tb-trace``, which now also runs a 21-knot trace build:
       ``stripe_taken_late_k21``, ``stripe_taken_late_six_k21`` (second
       stripe six lines into the first, row 8 ``INVALID``) and
       ``clipped_rows_skipped_k21`` pass bit for bit, and their row starts
       agree with the RTL within 4.3, 4.3 and 2.9 cycles. With the 17-knot
       plan latencies in a copy of the model the trace fails all three by
       100, 369 and 170 cycles, with row 8 of the six-line case valid in
       the model, and that case generated from the copy fails on row 8 of
       both links. ``stripe_boundary_k21`` passes the trace with every
       other committed case (run record *Header cut fixes*).
   * - R34
     - With knot columns 192 pixels apart instead of 240, the same
       difference between neighbouring knots gives a y gradient 25 %
       steeper, and every quad that reaches a third line costs a split
       fetch. A grid whose ``KY`` alternates between -2.125 and +2.125
       lines from one knot column to the next, with no rotation, is well
       inside the +-12 lines of the calibration limit. At 21 knots its rows
       take 569 cycles (``WORST_ROW`` of the RTL, and the model's figure)
       against the 560 of the row engine budget, while the same grid at 17
       knots takes 544. At 4.125 lines either way a row takes 599 cycles,
       more than a line period, so the rows fall behind the lines and about
       one in 23 leaves ``INVALID`` (three of 160 rows on the RTL). At 17
       knots the model first exceeds 560 cycles at 3.25 lines either way.
     - medium
     - The calibration limits of the specification bound the ``KY``
       difference between neighbouring knot columns, for example to 2 lines
       (2,048 units), for which the model gives at most 544 cycles at 21
       knots over eight line phases and rotations of -6, 0 and +6 mrad. The
       split fetch estimate of the row engine budget then counts this
       gradient beside the rotation.
     - ``knot_gradient_k21`` (``KY`` steps of 2 lines at 4 mrad) passes
       with ``WORST_ROW`` at 544, and fails with its bound lowered to 543.
       ``knot_gradient_steep_k21`` (steps of 8.25 lines, 150 rows) passes:
       ``WORST_ROW`` reads 599 cycles as modelled, rows 103, 126 and 149
       leave ``INVALID`` as predicted, and rows 102, 124, 125, 147 and 148,
       within 16 cycles of a limit, are left open (the RTL closes 125 and
       148 at their production limit, five ``INVALID`` rows). It failed on rows 148
       and 149 while the model freed the engine 20 cycles after a close
       instead of 10. ``knot_gradient_beyond_k21`` (the 569-cycle grid,
       24 rows) passes with ``WORST_ROW`` at 569 as modelled and no row
       ``INVALID``, as the model predicts for rows shorter than a line
       period. The bound itself is derived under R37.
   * - R35
     - The interface gives ``VERSION`` the reset value 0x01000011. Its bits
       7 to 0 carry the knot count, so the 21-knot image reads 0x01000015,
       as both testbenches expect, and a check written from the table fails
       it.
     - low
     - The 21-knot image of release 2.0 also carries image version 2, and
       the table gives both values: 0x02000015 at 21 knots and 0x01000011
       at 17.
     - The register checks of ``make map-unit-17`` and ``map-unit-21`` read
       0x01000011 and 0x02000015 against the table's values, and the
       top-level testbench compares bits 7 to 0 with every case's knot
       count.
   * - R36
     - The fetch window of the datapath document says that within the
       calibration limits a quad needs at most two words, and the
       specification gives no limit on the horizontal scale. Any x step
       above 1 makes some quads span five columns, and a quad whose first
       pixel sits at column ``4w + 3.99`` at an x step of 1 + 1/160 needs
       words ``w`` to ``w + 2``. In ``scale_largest_k21`` (x step
       2^24 + 104,857, 21 knots, the 2-line ``KY`` grid at 5.7 mrad) 143
       quads of 24 rows need a third word, and the longest row takes 549
       cycles (``WORST_ROW`` of the RTL) against the 542 that its line
       crossings alone give. The row budget counted line crossings only.
     - low
     - The specification limits the x step, ``CXC`` / 2^24 with the
       ``KX`` slope, to 1 +- 1/160, the 24 pixels over a row that the
       displacement limit allows in y, and gives the ``A11`` range. The
       datapath document gives the block rule of the gather, which charges
       a third word like a third line, and the budget counts at most 9
       third words a half row. The model already charged the cycle as the
       gather does, and it now also counts the quads with a third word.
     - ``scale_largest_k21`` and ``scale_smallest_k21`` (x step
       2^24 - 104,857, no third word) pass bit for bit on both links with
       ``WORST_ROW`` at 549 and 543 as modelled. Generated from a copy of
       the model that charges no third word, ``scale_largest_k21`` expects
       543 and fails on the RTL's 548. In ``scale_queued_k21`` the rows
       queue, and ``make tb-trace`` finds every start within 0.4 cycles of
       the model, where that copy falls 72 cycles behind over 16 queued
       rows. The unit tests of the third word charge in the model tests
       pass and fail on that copy.
   * - R37
     - The 2-line bound on the ``KY`` step rested on a model scan of 24
       line phases and rotations of the alternating grid at an x step of 1,
       which gave 544 cycles. At the scale limit the same grid at 5.7 mrad
       takes 549 cycles (``scale_largest_k21``). A grid whose steps keep one
       direction over several columns can cross 27 line boundaries in a
       21-knot half row where the alternating grid crosses 25, and with 9
       third words that reaches the 36 split fetches of the budget. Rotation
       and a ``KY`` step at the bound cannot both be at their largest: at
       6 mrad a 2-line step takes the row past the 26-line span.
     - low
     - The specification derives the bound from the crossings that a
       ``KY`` step adds over a knot interval, counted for every pattern of
       steps at both knot counts: a 2-line step gives at most 27 + 9 = 36
       split fetches at 21 knots (560 cycles) and 31 at 17, and 2.125
       lines could give 40 at 21 knots. The rotation beside a step at its
       bound is limited to 5.7 mrad.
     - Model tests of the crossing counts (22, 27, 25 and 31), of random
       grids within the limits against the derivation, and of the
       alternating grid over eight line phases and three rotations at the
       largest scale: pass. ``scale_largest_k21`` and
       ``knot_gradient_beyond_k21`` pass.
   * - R38
     - Group B's cable is pulled 12 bytes into the header of line 15 at the
       6.4 us line period, with group B 1 us behind group A. Line 14 is
       never ended, so the RTL starts the row whose ``LAST`` is line 14
       only when the toggle monitor takes group B down. The schedule model
       waits for a group that cannot end ``LAST`` only when its clock
       stopped after that line's header, so it starts the row with group
       A's end of line 14, 58.3 cycles before the RTL, and ``make
       tb-trace`` fails the row.
     - low
     - Fixed in the schedule model. A clock stop before byte 36 of a line
       now counts from the line before, because the RTL ends that line only
       when the cut line's header check has left the receiver, which cuts
       at bytes 32 to 37 placed at byte 36 (not at 32, the end of the
       header). The generator refuses a header cut from byte 36 on.
     - ``relock_b_header_cut_lagging_k21`` (the failing case, group B
       behind) passes ``make tb-trace`` within 1.7 cycles, and fails it by
       58.3 cycles on row 9 with the previous model. The other seven header
       cut cases pass within 0.8 cycles (run record *Header cut fixes*).
   * - R39
     - The receiver is not reset until the edge clock restart stops its
       clock, about 0.3 us after the clock returns, and meanwhile it takes
       the returning bytes as the rest of the cut line. With the first 64
       pixels of the returning line at 255, a cut 12 bytes into a header
       adds 1 saturated pixel a beamlet, and cuts 4 and 20 bytes in add 3,
       that are no pixels of any line. A running histogram counts them
       too, and a cut from byte 19 to 31 of a header can be completed into
       a header error.
     - low
     - Fixed in the RTL. The core holds the receiver in reset from the
       clock loss until it sees the restart's ``det`` reset, through a
       reset synchronizer of its own that asserts without a ``det`` edge
       (clock crossing D13). No returning byte is taken, and the last eight
       bytes before the stop, still inside the receiver, are dropped, so
       the specification now gives the counts of a cut line exactly.
     - ``relock_a_header_cut_4_returning``, ``_20_returning`` and
       ``relock_b_header_cut_12_returning_k21`` (the failing copies, now
       committed) pass with exact counts and no header error, and read 7,
       11 and 9 more a beamlet than the model on the previous RTL.
       ``relock_b_header_cut`` and ``_k21`` count pixels 0 to 3 of the cut
       line and pass.
   * - R40
     - A cut inside the sync word of a line (2 bytes in, no idle byte
       before it) leaves the last two pixels of the line before in the
       receiver's four-byte pixel delay. The first returning byte breaks
       the sync word, and the loss of that gap error drops them from the
       saturation counts and a running histogram, although the line was
       received whole.
     - low
     - Resolved by the fix of R39, with no change of its own. No returning
       byte reaches the frame parser, so no gap error follows the cut. The
       last ``8 - C - G`` pixels of the line before are still not counted,
       because their bytes are inside the receiver when the clock stops,
       and the specification states that. The proposed change (the loss
       taken off the sample outputs) would not count them: on the held
       receiver it changes nothing, and on the previous one it brought back
       1 of the 2 pixels, because pixel 255 is never emitted after the loss.
     - ``relock_a_header_cut_2_line_before`` (the failing copy, last 8
       pixels of line 14 at 255, now committed) passes with 2 of them
       counted, and reads 4 more a beamlet on the previous RTL (6 against
       2). ``relock_a_header_cut`` passes.
   * - R41
     - With both groups locked and no stripe armed, ``status_led`` reads
       0x1F3F against 0x1F0F in the LED table of the interface document.
       The core puts the links on LEDs 0 and 1 and the groups on 2 and 3,
       drives LEDs 4 and 5 from the receivers' aligned flags, and ties 13
       and 15 to 0, so holding link A lights LED 2 and a stopped group
       clock leaves LED 15 dark. The top-level testbench left the port
       unconnected.
     - low
     - Fixed in the RTL. The core drives LEDs 0 to 5 from the groups, the
       links and the register block's active and armed flags, LED 13 from a
       heartbeat counter of its own, and LED 15 from a flop that a power-on
       reset synchronizer of its own clears, so it is dark in power-on reset
       although both groups are down then (crossing R7).
     - ``status_leds`` and ``status_leds_k21`` (every step of the LED
       table, heartbeats from preloaded counters): pass, and fail on the
       previous RTL (run record *Status LEDs and histograms across a cut*).
   * - R42
     - A running histogram keeps fewer pixels than ``SATURATED`` counts.
       With every pixel of group A at 255 and its clock stopped 57 bytes
       into the third counted line, ``SATURATED`` of beamlet 0 reads 561
       but bin 255 holds 560, at every cut from 12 to 250 bytes, and a
       ``det_a`` reset in mid-line leaves the bins 0 to 2 pixels short. The
       bin update ran two ``det`` edges behind the sample, so the update in
       flight was lost when the clock stopped, and the reset stopped it
       asynchronously one edge before the last sample that the saturation
       count takes.
     - low
     - Fixed in the RTL. Port A reads a bin one ``det`` cycle ahead, at the
       address of the receiver's gain stage, and writes it on the edge on
       which the saturation count takes the sample, so no update is left in
       flight. A ``det`` reset halts the histogram through a two-flop copy,
       two edges later, when the receiver's sample output is already low.
     - ``histogram_cut_12``, ``_57``, ``_250``, their 21-knot copies and
       ``histogram_det_reset`` and ``_k21``: pass, and fail on the previous
       RTL (560 against 561 at 57 bytes). The statistics unit testbench
       checks the bins exactly across a stopped clock and a ``det`` reset:
       passes.
   * - R43
     - The LPF constrains ``eth_rxc`` at 125 MHz, but the shortest receive
       cycle that RGMII allows is 7.2 ns, so an ``eth_rx`` path of 130 MHz
       would pass the release with every clock met.
     - low
     - Fixed in the constraints. ``eth_rxc`` is constrained at 139 MHz, the
       pin plan generator and the pin check expect that figure, and the
       receive FIFO's write pointer is bounded by 7.2 ns (crossing H1).
     - The release 2.2 place and route: ``eth_rx`` at 197.90 to 237.30 MHz
       against 139 MHz on all four seeds (run record *Release 2.2*). The
       pin check stops a packing whose ``eth_rxc`` line gives another
       figure, seen on a halved line (run record *Planted bugs M7 and M8, M4
       equivalent*).

