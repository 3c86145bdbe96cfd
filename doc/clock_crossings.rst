Clock crossings
===============

The image runs in nine clock domains. Data cross between them in five kinds
of structure: dual-clock FIFOs with Gray-coded pointers, two-flop
synchronizers on levels that are quasi-static or count up one step at a time,
request and acknowledge handshakes with the data held under the request,
toggle pulse synchronizers, and dual-clock memories whose use is ordered by a
protocol. Every reset enters its domain through a reset synchronizer that
asserts at once and releases on three edges of its own clock. The list below
was derived from the synthesized netlist by ``scripts/cdc_list.py`` and checked
against the RTL by hand.

=============  =======  ======================  ======================================
Domain         Clock    Period                  Source
=============  =======  ======================  ======================================
``osc``        25 MHz   40 ns                   oscillator
``det_a``,     80 MHz   12.5 ns                 forwarded 160 MHz clock, CLKDIVF /2
``det_b``
``core``       90 MHz   11.1 ns                 PLL UL
``link_a``,    120 MHz  8.33 ns                 CLKDIVF /2 of the 240 MHz edge clock
``link_b``
``sys``        125 MHz  8 ns                    PLL LL
``sdram_rd``   125 MHz  8 ns, 1 ns after        PLL LL, same VCO as ``sys``
                        ``sys``
``eth_rx``     125 MHz  7.2 ns, shortest        PHY receive clock
=============  =======  ======================  ======================================

The +-100 ppm of the detector clocks moves their period by 1.25 ps, which we
ignore. Only ``sys`` and ``sdram_rd`` are used as related clocks. Every other
pair is treated as asynchronous, even where two PLLs share the oscillator.

Bounds in the routed delays
---------------------------

Three rules give every bound in the table below.

* A Gray-coded pointer or count changes one bit per source cycle. The
  destination samples a value that is either the old or the new one as long
  as the skew between the bits is below one source period. A delay below one
  source period bounds the skew too, and that is the figure we check.
* Data held under a request (a handshake, or FIFO storage under its write
  pointer) must reach their destination flop before the first edge that uses
  them. We count the destination edges from the request's first synchronizer
  stage to that capture and take the request's own delay as zero, which errs
  on the safe side. Two edges give two destination periods, for example
  2 x 11.1 = 22.2 ns in ``core``.
* A quasi-static value must be stable for one destination period more than
  its delay before it is sampled in earnest. Where the RTL guarantees a
  settling time (8 ``sys`` cycles before the capture ``run``, for example),
  the bound is that time less one destination period:
  8 x 8 - 12.5 = 51.5 ns.

Memories, reset synchronizers and the edge clock controls have no bound in
the routed delays. Their safety comes from the order of events, and the
margin is given in microseconds or in clock cycles instead.

Crossings
---------

The routed delays come from the release place and route. nextpnr reports the
longest path of each pair of clock domains, not of each crossing, so the
last column points to the pair table under `Routed delays of the release
run`_, and `Measuring the routed delays`_ says how they are taken.
Group and link indices are written ``x`` and ``y``: every row exists once for
group A and once for group B, or once per link.

====  ===========================  ==============  ==================================================  ================  =========
Id    Crossing                     Structure       Why it is safe                                      Bound             Routed
====  ===========================  ==============  ==================================================  ================  =========
D1    Line buffer, 32 EBRs per     dual-clock EBR  The core reads a line only after its ``END``        none, order of    pair
      group, ``det_x`` to                          event, which the receiver sends once the next       events (0.6 us)   table
      ``core``                                     header is checked. That is 32 bytes (800 ns)
                                                   after the line's last byte arrives, less about
                                                   7 bytes of receiver pipeline, so the last word
                                                   has been written for more than 0.6 us. A line
                                                   stays readable until the writer is 31 lines
                                                   ahead, and the ``START`` that moves the window
                                                   crosses in under 0.1 us against a 6.4 us line.
D2    Line events, 8 x 74 bits,    Gray FIFO,      Pointers Gray-coded, both sides reset together.     12.5 ns write     pair
      ``det_x`` to ``core``        distributed     The storage word is read two ``core`` edges after   pointer, 11.1 ns  table
                                   RAM             the write pointer's first stage.                    read pointer,
                                                                                                       22.2 ns storage
D3    Relock request and index,    handshake       The index is written in the same ``det`` cycle as   11.1 ns index     pair
      ``det_x`` to ``core``                        the request rises and held until the acknowledge                      table
                                                   falls. ``near_other`` registers it every cycle and
                                                   is first used one edge after the request's second
                                                   stage.
D4    Relock answer, ``core`` to   handshake,      ``accept`` settles three ``core`` cycles (33.3 ns)  20.8 ns accept    pair
      ``det_x``                    two bits        before ``ack`` rises, so it is sampled no later                       table
                                                   than ``ack`` if its delay exceeds that of ``ack``
                                                   by less than 33.3 - 12.5 = 20.8 ns.
D5    Clock monitor, ``det_x`` to  two-flop        One bit toggling every 4 ``det`` cycles (50 ns),    none              pair
      ``core``                                     sampled every 11.1 ns. The group is taken down                        table
                                                   after 64 quiet ``core`` cycles (711 ns).
D6    Saturation and header error  Gray count      6-bit Gray running counts, at most one step per     12.5 ns           pair
      counts, 9 per group,                         ``det`` cycle. The ``det`` side counts on through                     table
      ``det_x`` to ``core``                        its own resets, and the core takes the difference
                                                   every cycle.
D7    Histogram bins, 8 EBRs per   dual-clock EBR  The core clears the bins while the ``det`` side     none, exclusive   pair
      group, both ways                             is stopped, the ``det`` side counts while the run   in time           table
                                                   lasts, and the host's reads are refused until the
                                                   run has ended.
D8    Histogram run, line count    reset level,    ``run`` is the asynchronous reset of the ``det``    2.8 us line       pair
      and finished                 quasi-static    side. The 10-bit line count is written before the   count             table
                                   bus, two-flop   256-cycle clear and is stable 2.8 us before the
                                                   stop is released. ``finished`` is a level.
D9    Gain and offset, 208 bits    two-flop bus    A line takes a new value only when two              12.5 ns           pair
      per group, ``core`` to                       consecutive samples agree, as for the taps. A                         table
      ``det_x``                                    mixed sample never repeats, so it is never taken.
D10   DELAYF taps, 63 bits per     two-flop bus    A new target is taken only when two consecutive     12.5 ns           pair
      group, ``core`` to                           samples agree. With the skew between bits below                       table
      ``det_x``                                    one ``det`` period a mixed sample never repeats.
D11   Window reset, ``core`` to    reset           Resets the event FIFO's write side and the relock   none              pair
      ``det_x``                    synchronizer    answer synchronizer whenever ``core`` is in reset.                    table
D12   Detector reset at the core,  reset           Resets the event FIFO's read side and the relock    none              pair
      ``det_x`` to ``core``        synchronizer    synchronizers while ``det_x`` is in reset. The                        table
                                                   window state takes it through two more flops.
D13   Receiver hold, ``core`` to   reset           Resets the receiver whenever ``core`` is in reset   none              pair
      ``det_x``                    synchronizer    or sees the group's clock stopped. It asserts                         table
                                                   without a ``det`` edge, so the first edge of a
                                                   returning clock finds the receiver in reset. It
                                                   releases three edges after the edge clock restart
                                                   starts the clock, about 300 ns before the
                                                   restart's own ``det`` reset ends.
L1    Row FIFO, 2,048 x 33 bits    Gray FIFO, EBR  Pointers Gray-coded, both sides reset together      11.1 ns write     pair
      in 4 EBRs, ``core`` to                       from one ``osc`` level, start marker on every row.  pointer, 8.33 ns  table
      ``link_y``                                   The EBR is read at least two ``link`` cycles after  read pointer
                                                   the write.
L2    Row headers, 8 entries,      Gray FIFO,      As D2.                                              11.1 ns write     pair
      ``core`` to ``link_y``       distributed                                                         pointer, 8.33 ns  table
                                   RAM                                                                 read pointer,
                                                                                                       16.7 ns storage
L3    Rows done, ``link_y`` to     Gray count      3-bit Gray count, one step per packet (653 link     8.33 ns           pair
      ``core``                                     cycles).                                                              table
L4    Link resets, ``osc`` to      reset           Both ends of L1 to L3 leave reset from the same     none              pair
      ``link_y`` and ``core``      synchronizers   ``osc`` level. The packer and the scheduler see                       table
                                                   the core end's reset only through ``link_ready``,
                                                   a two-flop copy of it.
L5    Rows sent, ``link_y`` to     Gray count      3-bit Gray running count of trailers, one step per  8.33 ns           pair
      ``core``                                     packet. The link side counts through its own                          table
                                                   resets and the core takes the difference every
                                                   cycle. The core settles the rows lost to a link
                                                   reset 95 ns after the reset began at the earliest,
                                                   and the last count has crossed 64 ns after it.
R1    Register request, 49 bits,   handshake       ``held_request`` is written in the cycle the        22.2 ns request   pair
      ``sys`` to ``core``                          request level rises and held until the acknowledge                    table
                                                   level falls. The core takes it two edges after the
                                                   level's first stage.
R2    Register reply, 33 bits,     handshake       ``core_reply`` is written in the cycle the          16 ns reply       pair
      ``core`` to ``sys``                          acknowledge level rises and held until the request                    table
                                                   falls. ``sys`` takes it two edges after the
                                                   acknowledge's first stage. A stopped ``core``
                                                   gives a timeout after 1,024 cycles (8.2 us).
R3    Core held in reset, ``osc``  reset           Tells the bridge to answer ``RESET`` at once (see   none              pair
      to ``sys``                   synchronizer    `Fixed crossings`_).                                                  table
R4    Reset register, 9 bits,      two-flop        Each bit is a level of its own. The ``sys``,        none              pair
      ``sys`` to ``osc``                           ``eth_rx`` and ``osc`` bits are pulses of 32                          table
                                                   ``sys`` cycles (256 ns), 6.4 ``osc`` periods. A
                                                   ``sys`` or ``eth_rx`` edge is kept through an
                                                   ``osc`` reset.
R5    Edge clock restart,          two-flop each   Four-phase handshake. The core holds its request    none              pair
      ``core`` and ``osc``         way             until it sees done, and the sequencer holds done                      table
                                                   until it sees the request low.
R6    PLL lock to ``osc``, and     two-flop        Independent levels.                                 none              pair
      lock status ``osc`` to                                                                                             table
      ``sys``
R7    Domain resets, ``osc`` to    reset           One synchronizer per domain, plus the power-on      none              pair
      every domain                 synchronizers   resets of the host replay state and of the                            table
                                                   ``core`` fault LED, and the ``core`` held level
                                                   for the bridge.
C1    Capture settings, 12 bits,   two-flop,       Slots and epoch change only while ``run`` is low,   51.5 ns           pair
      ``sys`` to ``det_x``         quasi-static    and ``run`` rises 8 ``sys`` cycles later.                             table
C2    Record FIFOs, 512 x 36 bits  Gray FIFO, EBR  Pointers Gray-coded, start marker on every          12.5 ns write     pair
      in one EBR, ``det_x`` to                     record, the read side held in reset while the       pointer, 8 ns     table
      ``sys``                                      write side is.                                      read pointer
C3    Record overflow, ``det_x``   toggle          One toggle per dropped record, records are far      none              pair
      to ``sys``                                   more than 3 ``sys`` cycles apart. Neither side is                     table
                                                   reset, so a reset never makes an edge.
C4    Tap and record FIFO resets,  reset           The tap is reset by ``det_x`` or ``sys``, and the   none              pair
      ``sys`` and ``det_x``        synchronizers   FIFO's read side follows the tap's reset. The                         table
                                                   writer sees the read side's reset through a
                                                   two-flop copy.
C5    SDRAM read tag, ``sys`` to   related clocks  Taken on the falling ``sdram_rd`` edge, 5 ns after  4.5 ns            pair
      ``sdram_rd``                                 the ``sys`` edge that launched it. Less 0.3 ns                        table
                                                   setup and 0.2 ns clock skew, both assumed in
                                                   *SDRAM interface timing*, 4.5 ns remain.
C6    SDRAM read words, 16 x 16    Gray FIFO,      As D2.                                              8 ns pointers,    pair
      bits, ``sdram_rd`` to        distributed                                                         16 ns storage     table
      ``sys``                      RAM
C7    Read capture resets,         reset           As C4. The readout sees the read path's reset       none              pair
      ``sys`` and ``sdram_rd``     synchronizers   through a two-flop copy.                                              table
C8    SDRAM write data and drive   related clocks  As C5. Each word and enable is set on a ``sys``     4.5 ns            pair
      enables, 32 bits, ``sys``                    edge and taken on the falling ``sdram_rd`` edge                       table
      to ``sdram_rd``                              that follows, and ``sys_rst`` clears the enables
                                                   through the same path. The words are read from the
                                                   writer's distributed RAM, whose writes are ``sys``
                                                   edges of the same budget.
H1    Received frames, 2,048 x 9   Gray FIFO, EBR  Pointers Gray-coded, end marker on every frame,     7.2 ns write,     pair
      bits in one EBR, ``eth_rx``                  the read side held in reset while the write side    8 ns read         table
      to ``sys``                                   is.
H2    Frame counts, ``eth_rx`` to  toggle          One pulse per frame. Even a cut frame and its gap   none              pair
      ``sys``                                      last 20 ``eth_rx`` cycles, against the 3 ``sys``                      table
                                                   cycles a toggle needs. Neither side is reset, so a
                                                   reset never makes a pulse.
H3    Receive clock present,       two-flop        One bit toggling every 8 ``eth_rx`` cycles.         none              pair
      ``eth_rx`` to ``sys``                                                                                              table
H4    Frame FIFO resets, ``sys``   reset           As C4. The receive parser sees the read side's      none              pair
      and ``eth_rx``               synchronizers   reset through a two-flop copy.                                        table
P1    ``trigger_in`` to ``sys``    two-flop        Levels of at least 3 ``sys`` cycles, then edge      none              pair
                                                   detection.                                                            table
P2    ``reset_n`` to ``osc``       reset           Asynchronous assertion, release on ``osc`` edges.   none              pair
                                   synchronizer                                                                          table
P3    Interface inputs             I/O registers   The detector pairs, the RGMII receive pins and the  see the budgets   pair
                                                   SDRAM data pins are sampled on their own clocks.                      table
                                                   Their windows are in *Interface timing* and
                                                   *SDRAM interface timing*.
E1    Edge clock control, ``osc``  sequencer       The CLKDIVF and gearbox resets are released while   none, steps 8     pair
      to ``det_x`` and ``link_y``                  the ECLKSYNCB holds the edge clock stopped, the     ``osc`` cycles    table
                                                   clock starts 8 ``osc`` cycles (320 ns) later, and   apart
                                                   the logic reset ends 320 ns after that.
====  ===========================  ==============  ==================================================  ================  =========

Every bounded pair is measured in the routed designs of the release run
(`Routed delays of the release run`_). On the committed seed 3 of release
2.2 (commit 6928e8e) the closest to their bounds are ``det_a`` to ``core``
at 6.80 ns and ``det_b`` to ``core`` at 6.70 ns against 11.1 ns, and the
tightest bound, C5 and C8 on the falling ``sdram_rd`` edge, at 2.81 ns
against 4.5 ns.

Fixed crossings
---------------

Three crossings of the first list were unsafe and are fixed in the RTL.
Gain and offset (D9) could give one line a value with some bits old and
some new, and a line now takes a new value only once two samples agree.
The detector reset rose asynchronously into the window state logic (D12),
which could show a group ``UP`` or ``RELOCKED`` for one cycle and count one
relock too many. The state logic now takes it through two more flops, while
the event FIFO, which must stop at once, still takes it directly and is
not read while the state logic is held. The bridge decided between an
immediate ``RESET`` reply and a normal access on the asynchronously rising
core-down level (R3), which could acknowledge twice. It now sees the level
rise through two flops and fall at once, so the first access after a core
reset is still served.

Four reset levels were used as data in domains that keep running:
``link_ready`` in the packer and the scheduler, the record FIFOs' read reset
in the capture writer, the read path's reset in the capture readout, and the
frame FIFO's read reset in the host receive parser. A reset synchronizer's
output rises asynchronously, so the flops that decided on it at that edge
could disagree for one cycle. For ``link_ready`` that could count a row cut
by the reset neither as sent nor as not sent, and in the receive parser it
could leave the state machine holding no frame, which stops the port until a
``sys`` reset. Each level now reaches its users through a two-flop
synchronizer (``u_ready_sync``, ``u_fifo_reset_sync``,
``u_read_path_reset_sync`` and ``u_stream_reset_sync``) whose last flop feeds
every use. These synchronizers sample a flop of their own domain, so the
netlist check lists no new crossing for them. The copy lags the reset by two
cycles at both ends. At the start the FIFO behind it is already in reset, so
whatever is written or read in those two cycles is dropped. At the end the
capture writer and the parser could not get an entry earlier anyway, because
the first write pointer needs two cycles to cross, and the packer starts its
next row two cycles later, counting a row begun meanwhile as not sent. A
readout request accepted in the two cycles after the read path's release
would still be aborted, but no command reaches the readout that soon after a
reset ends.

The same edge could make a toggle synchronizer report an event when a reset
cleared the toggle on one side only, which counted a false capture overflow
(C3) or a received or dropped frame (H2). Those toggles now run through
resets on both sides. Rows sent on a link cross as a running count for the
same reason (L5).

Routed delays of the release run
--------------------------------

The table is written by ``scripts/cdc_list.py --rst`` from the log of the
committed seed of the release run, and each line is the longest routed path
of one pair of domains and destination edge, against the smallest bound of
the rows of that pair. Pairs from ``osc`` carry only the reset and edge
clock controls, which have no bound in the routed delays.

.. include:: clock_crossings_routed.inc

Measuring the routed delays
---------------------------

nextpnr reports paths between two clock domains apart from the paths of each
clock, and in our runs it checked none of them against a constraint, the
related ``sys`` and ``sdram_rd`` pair included. After routing, its log holds one "Critical path
report for cross-domain path" per pair of clock edges and a "Max delay" line
per pair, and its JSON report (``--report``) holds the same paths under
``critical_paths``, with ``from`` and ``to`` naming the clock edges.

Because every bound above is at least as large as the skew it limits, it is
enough that the longest routed path of each domain pair stays below the
smallest bound of that pair. ``scripts/cdc_list.py --report`` reads either the
JSON report or the log, takes the longest path of each pair of domains and
destination edge, and fails when it exceeds the smallest bound of the rows
below for that pair, or when a pair appears that no row lists. Without
routing the JSON report holds no paths, so a placement is checked from its
log. If a pair fails, the detailed net timings (``--detailed-timing-report``)
give the arrival at each synchronizer input, so the skew of one pointer can
be read directly. Clock insertion differences inside the destination domain
are not part of these figures.

Netlist check
-------------

``scripts/cdc_list.py`` traces every flop, block RAM and distributed RAM
input of the synthesized netlist back through the combinational cells to the
flops, memories, PLL lock outputs and pins that drive it, and lists every
source in another domain. Each crossing it finds must match a row below by
source, destination, kind and the netlist name of the destination, and each
row must match at least one crossing. The bound is the largest routed delay
allowed for paths of that row, in nanoseconds.

.. code-block:: text

   python3 scripts/cdc_list.py --netlist build/synth/k21/assembler_top.json --doc doc/clock_crossings.rst
   python3 scripts/cdc_list.py --netlist build/synth/k21/assembler_top.json --doc doc/clock_crossings.rst \
       --report build/pnr/k21/seed1/report.json

.. netlist crossings begin here

====  ========  ========  =============  =====  ===========================================================
Id    From      To        Kind           Bound  Netlist destination
====  ========  ========  =============  =====  ===========================================================
D1    det_*     core      memory         -      u_core.u_line_buffer.g_beamlet[*].g_bank[*].storage
D2    det_*     core      memory         22.2   u_core.u_window.g_group[*].u_events.storage
D2    det_*     core      register       12.5   u_core.u_window.g_group[*].u_events.u_write_to_read.meta
D2    core      det_*     register       11.1   u_core.u_window.g_group[*].u_events.u_read_to_write.meta
D3    det_*     core      register       11.1   u_core.u_window.g_group[*].u_request_sync.meta
D3    det_*     core      register       11.1   u_core.u_window.g_group[*].near_other
D3    det_*     core      register       11.1   u_core.u_window.writing_line
D3    det_*     core      register       11.1   u_core.u_window.ended_line
D4    core      det_*     register       20.8   u_core.u_window.g_group[*].u_answer_sync.meta
D5    det_*     core      register       -      u_core.u_window.g_group[*].u_divider_sync.meta
D6    det_*     core      register       12.5   u_core.u_statistics.g_group_counts*.gray_meta
D7    det_*     core      memory         -      u_core.u_statistics.g_histogram[*].u_group.g_beamlet[*].u_memory.counts
D7    core      det_*     memory         -      u_core.u_statistics.g_histogram[*].u_group.g_beamlet[*].u_memory.counts
D8    core      det_*     async reset    -      u_core.u_statistics.g_histogram[*].u_group.u_stop.chain
D8    core      det_*     async reset    -      u_core.u_statistics.g_histogram[*].u_group.stop
D8    core      det_*     register       -      u_core.u_statistics.g_histogram[*].u_group.line_target
D8    det_*     core      register       -      u_core.u_statistics.g_finished_sync[*].u_finished.meta
D9    core      det_*     register       -      u_core.g_receiver[*].u_receiver.u_gain_sync.meta
D9    core      det_*     register       -      u_core.g_receiver[*].u_receiver.u_offset_sync.meta
D10   core      det_*     register       12.5   u_det_*.u_taps_sync.meta
D11   core      det_*     async reset    -      u_core.u_window.g_group[*].u_core_at_det.chain
D12   det_*     core      async reset    -      u_core.u_window.g_group[*].u_det_at_core.chain
D13   core      det_*     async reset    -      u_core.u_window.g_group[*].u_hold_at_det.chain
L1    core      link_*    memory         -      g_link[*].u_tx.u_row_fifo.storage
L1    core      link_*    register       11.1   g_link[*].u_tx.u_row_fifo.u_write_to_read.meta
L1    link_*    core      register       8.33   g_link[*].u_tx.u_row_fifo.u_read_to_write.meta
L2    core      link_*    memory         16.7   g_link[*].u_tx.u_header_fifo.storage
L2    core      link_*    register       11.1   g_link[*].u_tx.u_header_fifo.u_write_to_read.meta
L2    link_*    core      register       8.33   g_link[*].u_tx.u_header_fifo.u_read_to_write.meta
L3    link_*    core      register       8.33   g_link[*].u_tx.u_rows_done_sync.meta
L4    osc       link_*    async reset    -      u_clock_reset.g_link_reset[*].u_link_reset.chain
L4    osc       link_*    async reset    -      g_link[*].u_tx.link_rst
L4    osc       core      async reset    -      u_clock_reset.g_link_reset[*].u_write_reset.chain
L4    osc       core      async reset    -      g_link[*].u_tx.u_header_fifo.u_read_to_write.rst
L5    link_*    core      register       8.33   g_link[*].u_tx.u_sent_count.gray_meta
R1    sys       core      register       22.2   u_regbus.slave_request
R1    sys       core      register       -      u_regbus.u_request_sync.meta
R2    core      sys       register       16     u_regbus.master_reply
R2    core      sys       register       -      u_regbus.u_ack_sync.meta
R3    osc       sys       async reset    -      u_clock_reset.u_sys_core_down.chain
R4    sys       osc       register       -      u_clock_reset.u_request_sync.meta
R5    core      osc       register       -      u_clock_reset.u_restart_sync.meta
R5    osc       core      register       -      u_clock_reset.u_restart_done_sync.meta
R6    pll       osc       register       -      u_clock_reset.u_lock_sync.meta
R6    osc       sys       register       -      u_host.u_registers.u_locked_sync.meta
R7    osc       core      async reset    -      u_clock_reset.u_core_reset.chain
R7    osc       core      async reset    -      core_rst
R7    osc       core      async reset    -      u_clock_reset.u_core_reset.g_copy[*].copy
R7    osc       core      async reset    -      u_clock_reset.u_core_power_on.chain
R7    osc       core      async reset    -      core_power_on_rst
R7    osc       det_*     async reset    -      u_clock_reset.g_det_reset[*].u_det_reset.*
R7    osc       sys       async reset    -      u_clock_reset.u_sys_reset.chain
R7    osc       sys       async reset    -      sys_rst
R7    osc       sys       async reset    -      u_clock_reset.u_sys_power_on.chain
R7    osc       sys       async reset    -      sys_power_on_rst
R7    osc       sdram_rd  async reset    -      u_clock_reset.u_sdram_rd_reset.chain
R7    osc       eth_rx    async reset    -      u_clock_reset.u_eth_rx_reset.chain
C1    sys       det_*     register       51.5   u_capture.g_group[*].u_tap.u_settings_sync.meta
C2    det_*     sys       memory         -      u_capture.g_group[*].u_fifo.storage
C2    det_*     sys       register       12.5   u_capture.g_group[*].u_fifo.u_write_to_read.meta
C2    sys       det_*     register       8      u_capture.g_group[*].u_fifo.u_read_to_write.meta
C3    det_*     sys       register       -      u_capture.g_group[*].u_overflow_sync.meta
C4    sys       det_*     async reset    -      u_capture.g_group[*].u_tap_reset.chain
C4    sys       det_*     async reset    -      u_capture.g_group[*].u_fifo.u_read_to_write.rst
C4    det_*     sys       async reset    -      u_capture.g_group[*].u_fifo_read_reset.chain
C4    det_*     sys       async reset    -      u_capture.g_group[*].u_fifo.read_rst
C5    sys       sdram_rd  register       4.5    u_capture.u_read_capture.tag_fall
C6    sdram_rd  sys       memory         16     u_capture.u_read_capture.u_fifo.storage
C6    sdram_rd  sys       register       8      u_capture.u_read_capture.u_fifo.u_write_to_read.meta
C6    sys       sdram_rd  register       8      u_capture.u_read_capture.u_fifo.u_read_to_write.meta
C7    sys       sdram_rd  async reset    -      u_capture.u_read_capture_reset.chain
C7    sys       sdram_rd  async reset    -      u_capture.read_capture_rst
C7    sdram_rd  sys       async reset    -      u_capture.u_read_path_reset.chain
C7    sdram_rd  sys       async reset    -      u_capture.read_path_rst
C8    sys       sdram_rd  memory         4.5    u_capture.u_writer.store
C8    sys       sdram_rd  register       4.5    u_capture.u_controller.dq_out_q
C8    sys       sdram_rd  register       4.5    u_capture.u_controller.dq_tristate_q
H1    eth_rx    sys       memory         -      u_host.u_fifo.storage
H1    eth_rx    sys       register       7.2    u_host.u_fifo.u_write_to_read.meta
H1    sys       eth_rx    register       8      u_host.u_fifo.u_read_to_write.meta
H2    eth_rx    sys       register       -      u_host.u_received_sync.u_sync.meta
H2    eth_rx    sys       register       -      u_host.u_dropped_sync.u_sync.meta
H3    eth_rx    sys       register       -      u_host.u_divided_sync.meta
H4    sys       eth_rx    async reset    -      u_host.u_rx_side_reset.chain
H4    sys       eth_rx    async reset    -      u_host.rx_side_rst
H4    eth_rx    sys       async reset    -      u_host.u_read_side_reset.chain
H4    eth_rx    sys       async reset    -      u_host.read_side_rst
P1    pin       sys       register       -      u_capture.u_control.u_trigger_sync.meta
P2    pin       osc       async reset    -      u_clock_reset.board_sync
P2    pin       osc       async reset    -      u_clock_reset.board_reset
P3    pin       det_*     register       -      u_det_*.g_lane[*].u_iddr
P3    pin       eth_rx    register       -      u_rgmii.*
P3    pin       sdram_rd  register       -      u_capture.u_read_capture.dq_q
E1    osc       det_*     clock control  -      u_clock_reset.g_det_edge[*].u_*
E1    osc       det_*     clock control  -      u_det_*.g_lane[*].u_iddr
E1    osc       link_*    clock control  -      u_clock_reset.g_link_edge[*].*
E1    osc       link_*    clock control  -      u_link_*.u_*
E1    osc       link_*    clock control  -      u_link_*.g_data[*].u_oddr
====  ========  ========  =============  =====  ===========================================================

.. netlist crossings end here

Where synthesis leaves a flop with made-up names only (the last stage of some
reset synchronizers), the script names it after the flop that feeds it, so
the rows never depend on names that change from one synthesis to the next.

Modules read
------------

The list was checked against the RTL of every module with two clocks or with
an input from another domain: ``assembler_top``, ``clock_reset``,
``edge_clock_sequencer``, ``detector_phy``, ``delay_stepper``, ``link_phy``,
``rgmii_phy``, ``sync_bit``, ``reset_sync``, ``pulse_sync``, ``async_fifo``,
``assembler_core``, ``det_receiver``, ``line_buffer``, ``line_window``,
``statistics``, ``count_crossing``, ``histogram_group``, ``histogram_memory``,
``link_tx``, ``link_row_fifo``, ``packer``, ``row_scheduler`` (its use of
``link_ready``), ``regbus_bridge``, ``capture_unit``, ``capture_control``,
``capture_tap``, ``capture_writer``, ``capture_readout``, ``record_fifo``,
``sdram_read_capture``, ``host_port``, ``host_frame_fifo``, ``rgmii_rx``,
``host_receive``, ``host_engine`` and ``host_registers``. The specification's
own crossing table agrees with this one, except that it does not mention the
relock index as a bus (D3), the histogram line count (D8), the DELAYF taps as
a separate path (D10) and the reset synchronizers used as data.
