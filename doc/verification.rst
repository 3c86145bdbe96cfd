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
     - written (``model/``), 26 committed cases and three long ones written
       to ``build/``
   * - Model unit tests
     - 135 tests, all pass
   * - Top-level testbench
     - written (``tb/``): detector drivers, link decoders, case reader,
       register loading through the host port's bus master, reset probes.
       Every row of the 26 CI cases matches bit for bit, and 24 cases pass.
       ``worst_row`` fails because ``WORST_ROW`` reads 0 when no row is
       queued, and ``header_errors`` because a line failed by the first of
       two bad headers is not counted (run records in ``runs/``)
   * - Unit testbenches
     - receiver, line buffer, line window, map engine, row engine and
       interpolator, link transmitter, statistics, host port, capture; each
       with planted faults that its checks catch
   * - Murphi models
     - line window, gather pipeline and host replay, all pass, each with
       broken copies that fail
   * - RGMII host and SDRAM models
     - written for the unit testbenches (``tb/models/``), not yet used by
       the top-level testbench
   * - Planted bugs
     - four drawn, all caught
   * - Coverage, gate-level run, four-seed place and route
     - not run
   * - Four-state run
     - passes, 400 us from power-on with every domain reset once from the register (``make four-state``)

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
* CRC and framing: the CRC-16/CCITT-FALSE check value, header bytes and
  packet layout.

Top-level testbench
-------------------

The testbench reads a case, writes its registers through the ``sys``
register master before traffic (later through an RGMII host model), and
drives both detector groups from their wire-byte files at the clock offsets
the case gives. It decodes both links and checks:

* every packet, bit for bit, against the expected packets, in order, except
  rows the case allows to be missing;
* for every row, the time from the last pixel of ``LAST`` to the last word of
  its packet, which must stay within 64 us;
* the line error counts and the other statistics the case gives;
* that a link never stops sending words and that no register access hangs.

Where the specification leaves a row's outcome to timing, the case lists the
other packets that the row may arrive as, each computed by the model. This is
used for the row whose ``LAST`` is the index that a group has just relocked
on, which may leave the group out or include it with its pixels flagged. A
stripe that clips more than four rows to its last line is outside what the
host may configure, and its rows beyond the fourth are allowed to end late.

The checks themselves are tested in the same run. ``tb/run_cases.py`` makes
bad copies of some cases (a corrupted expected word, a row taken out of the
expect file, a wrong counter range, a missing other packet, a narrower gap,
a wrong reply to an access around a reset, late rows no longer allowed), and
each copy must fail for its own reason.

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
  sent, not sent, invalid and skipped), and for a link reset that
  ``ROWS_NOT_SENT`` equals the rows missing on that link and that they form
  one gap;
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
  ``sdram_rd`` and ``eth_rx`` probes see no traffic in these cases, because
  no capture readout and no received frame runs yet.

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
   * - ``stripe_boundary``
     - two stripes back to back, clipped rows flagged, at the limit of clipped rows and beyond it
     - CI
     - generated
   * - ``reset_det_a``, ``reset_det_b``
     - a detector domain reset alone between rows for four line periods, rows meanwhile leave the group out, relock without an edge clock restart, group counts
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
     - each reset alone for two line periods, rows unaffected
     - CI
     - generated
   * - ``register_paths``
     - reset values, read-back of an armed shadow set, refused writes and unknown addresses of the statistics, capture and host port slaves with their codes, DELAYF taps moved and returned, ``STAT_CLEAR``
     - CI
     - generated
   * - ``core_error_codes``
     - ``ARM`` and shadow writes while armed, writes to read-only core registers and unknown core addresses, each with its code
     - CI
     - generated, fails
   * - ``capture_refresh``
     - a capture of two beamlets started by register, written to the SDRAM across refreshes, done with every record counted
     - CI
     - generated
   * - ``register_races``
     - knot write during a stripe, histogram read during an accumulation
     - CI
     - planned
   * - ``histogram``
     - an accumulation with a group loss in it, bins against the model
     - CI
     - planned
   * - ``capture_one_group``, ``capture_two_groups``
     - captures of two beamlets of one group and of both groups, records read back over Ethernet against the wire bytes
     - CI
     - planned
   * - ``capture_relock``
     - a relock during a capture, no partial record counted
     - CI
     - planned
   * - ``repeat_reset``, ``repeat_capture_start``
     - a command repeated with the same sequence number runs once, an older one is dropped
     - CI
     - planned
   * - ``sys_reset``
     - a ``sys`` reset by command, its reply received, a repeat of it answered and not run
     - CI
     - planned

The cases that need the host port (capture, histogram readout, replay) wait
for the RGMII host model and the SDRAM model. Until then the testbench
drives the register bus directly, and those cases stay listed as not run.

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
     - passes, 4,004,960 states, 53 s
   * - Gather pipeline
     - tag check to EBR read, cycle by cycle, with the writer advancing beside it
     - passes, 33,762 states, 1 s
   * - Host replay
     - sequence numbers, stored reply and ``sys`` reset over a network that loses, repeats and reorders packets
     - passes, 690 states (7,938 at a larger size)

The runs, their broken copies and what each model leaves out are recorded in
``runs/2026-12-20-murphi-models.md``, and the rules they settled are in
*Protocol models*.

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

A planted bug in the RTL runs only the top-level cases that pass on the
unchanged design, because a case that fails anyway would count every bug as
caught. The others are listed with their known issue in
``tests/mutants/failing_cases.tsv``.

Coverage, netlist and four-state runs
-------------------------------------

Line coverage from Verilator must reach 90 % of the RTL's lines from the
top-level testbench alone. ``make coverage`` prints that figure per unit of
``rtl/`` beside the merged figure with the unit testbenches, and the lines
left uncovered are listed with the case that would reach them in the run
records.

The gate-level smoke test runs ``identity`` on the netlist from ``yosys``
with the primitive models under ``sim/ecp5/``, and must pass bit-exact.

A short four-state run in Icarus must show no unknown value on any control
output after reset: the link clock, frame and data pairs, the SDRAM clock,
command, clock enable, byte mask and DQ output enables, the SDRAM address
wherever the command reads it, the RGMII transmit pins and MDC,
``eth_reset_n``, the LEDs, every domain reset and the inputs of the reset
synchronizers, where an unknown does not show at the output in simulation.
It runs on the image that yosys writes before technology mapping, because
Icarus does not compile the RTL, and flops without a reset or a declared
initial value start unknown. The image runs idle from power-on until every
domain has left reset and the SDRAM has been initialized, and then each
domain is reset alone through the ``RESET`` register
(``runs/2026-12-21-four-state-run.md``).

Place and route
---------------

At a release ``nextpnr`` must meet every clock, setup and hold, on the
committed seed and on at least one of three others, with all four reported,
and with no allow-fail or allow-unconstrained option. Every port must have
its pin and I/O standard. Every clock crossing of *Assembler specification*
must show its routed delay within its bound, and the SDRAM and RGMII timing
budgets take their delays from the same run. The bitstream must pack.
