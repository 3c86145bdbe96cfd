Hold timing
===========

Hold is checked by nextpnr after routing. Its last timing analysis takes the
minimum delays of cells and routing, the hold time of every register input
and the routed delay of each clock net to each clock pin, and counts the
paths whose data arrive too early. When there is at least one, it prints
``N Hold/min time violations`` with the ten worst paths and exits with an
error, unless ``--timing-allow-fail`` is given. When there are none it prints
nothing about hold at all, so a clean log cannot be told apart from a log of
a nextpnr that never looked. ``scripts/pnr.py`` therefore runs a small design
with a planted violation through the same nextpnr before every place and
route, and writes the hold outcome of each seed into ``summary.txt``:

=============================================  ===========================================
Outcome                                        When
=============================================  ===========================================
``hold: N violations found``                   the log counts N violations; the seed fails
``hold: none found``                           the routed design's timing analysis ran, it
                                               has no hold line, and the planted violation
                                               was caught
``hold: cannot tell``                          routing did not finish, the analysis after
                                               routing is missing, a path between related
                                               clocks appears (below), or the planted
                                               violation was not caught; the seed fails
=============================================  ===========================================

The planted violation
---------------------

``make hold-check`` (also run in CI) places and routes
``flow/hold_check/hold_plant.sv`` on the LFE5U-85F in CABGA756. Its clock
also runs through a chain of eight LUTs, 1.44 ns in nextpnr's cell delays,
and two register pairs straddle the two clock nets:

=====================  ===============  ================  ====================  ======================
Pair                   Launch clock     Capture clock     Physically            nextpnr 0.11.1
=====================  ===============  ================  ====================  ======================
``late_capture_q``     ``clk``          after the chain   hold violated by at   not reported
                                                          least 0.9 ns
``late_launch_q``      after the chain  ``clk``           1.4 ns more hold      reported as a hold
                                                          margin than usual     violation, -1.66 ns
=====================  ===============  ================  ====================  ======================

The check passes when nextpnr reports at least one hold violation on the
planted design and exits with an error, and passes the control module
``hold_control``, the same registers on one clock, without any hold line.
With the delay chain taken out of the planted design, the check fails.

So nextpnr 0.11.1 does stop on a hold violation, but it applies the
clock-to-clock delay between two related clocks (clock nets with one common
driver through logic) with the wrong sign: it flags the pair whose launch
clock is late and misses the one whose capture clock is late. The same fault
is described, with a fix, in the nextpnr pull request *timing: Fix sign of
related clock-to-clock delay*, which is not in 0.11.1. nextpnr prints such a
path with a ``clk-to-clk`` segment, and ``scripts/pnr.py`` reports
``cannot tell`` for a seed whose log has one. The image has none, because its
clocks come from pins, PLLs and CLKDIVF, through which nextpnr does not trace
a common driver.

What nextpnr leaves out
-----------------------

nextpnr routes the global clock networks with placeholder delays of 50 ps per
pip, because the Trellis timing database has no figures for them, and its
timing analysis gives every clock pin on a global network a routed delay of
0 ns. Within one clock domain it therefore assumes no clock skew at all. We
bound this by arithmetic instead. A path is safe as long as the skew between
the clock pins of its launching and capturing registers stays below its
shortest routed delay less the hold time of the capturing input.
``scripts/hold_margin.py`` reads this from the detailed timing report of a
routed design, for every register input, with the largest hold time of each
input class at speed grade 8 in the Trellis timing database:

=============================================  ==========
Input class                                    Hold time
=============================================  ==========
Flip-flop data, clock enable and reset         0.232 ns
Block RAM address and data                     0.030 ns
Block RAM chip select, write and clock enable  0.323 ns
LUT RAM write address and enable               0.278 ns
Multiplier input                               0.147 ns
I/O input register                             0.258 ns
ODDRX2F gearbox data (TXDATA)                  0 ns
=============================================  ==========

On the four seeds of commit 6b09491 (record *Four seeds without
--timing-allow-fail*) and on seed 1 of commit 7bb864b (record *Core margin,
hold and the RGMII receive delay*) the smallest figure is 0.34 ns, at the
detector frame pads and, in 7bb864b, at the RGMII data pads. Each of these
runs from the input delay's output of an I/O logic cell back into the same
cell's data input, which nextpnr times as if launched by the cell's clock,
while the data really come from the pad. They are not register paths. The
next smallest are 0.36 to 0.41 ns, at flip-flops and block RAM address
inputs:

.. code-block:: text

   posedge $glbnet$core_clk    flip-flop          shortest  0.60 ns, less hold  0.36 ns  (6b09491, seed 3)
   posedge $glbnet$sys_clk     block RAM address  shortest  0.41 ns, less hold  0.38 ns  (6b09491, seed 4)
   posedge sdram_rd_clk        flip-flop          shortest  0.60 ns, less hold  0.36 ns  (6b09491, seed 2)
   posedge $glbnet$link_clk[0] block RAM address  shortest  0.41 ns, less hold  0.38 ns  (7bb864b, seed 1)

On the four seeds of commit a05af54 and of the release commit e790bae
(records *Release run of commit a05af54* and *Release run of commit
e790bae*) the pad rows are again 0.34 ns, and the smallest register figure
is 0.37 to 0.40 ns:

.. code-block:: text

   posedge $glbnet$core_clk    block RAM address  shortest  0.41 ns, less hold  0.38 ns  (a05af54, seed 2)
   posedge $glbnet$core_clk    flip-flop          shortest  0.63 ns, less hold  0.40 ns  (a05af54, seed 3)
   posedge $glbnet$link_clk[1] block RAM address  shortest  0.41 ns, less hold  0.38 ns  (e790bae, seed 2)
   posedge $glbnet$det_clk[0]  flip-flop          shortest  0.60 ns, less hold  0.37 ns  (e790bae, seed 3)
   posedge $glbnet$link_clk[0] flip-flop          shortest  0.60 ns, less hold  0.37 ns  (e790bae, seed 4)

On the four seeds of release 2.0 (commit c4f0406, record *Release 2.0*)
the pad rows are 0.34 ns again, and the smallest register figures are:

.. code-block:: text

   posedge $glbnet$sys_clk     flip-flop          shortest  0.60 ns, less hold  0.36 ns  (c4f0406, seed 1)
   posedge $glbnet$det_clk[1]  LUT RAM            shortest  0.58 ns, less hold  0.31 ns  (c4f0406, seed 2)
   posedge $glbnet$core_clk    block RAM address  shortest  0.41 ns, less hold  0.38 ns  (c4f0406, seed 3)
   posedge $glbnet$link_clk[0] block RAM address  shortest  0.41 ns, less hold  0.38 ns  (c4f0406, seed 4)

The 0.31 ns row of seed 2 is the write enable of a capture tap's holdback
LUT RAM (``u_capture.g_group[1].u_tap.g_slot[0].holdback``).

On the four seeds of release 2.1 (commit eb21603, record *Release 2.1*) the
pad rows are 0.34 ns, and the smallest register figures are:

.. code-block:: text

   posedge $glbnet$det_clk[1]  flip-flop          shortest  0.60 ns, less hold  0.36 ns  (eb21603, seed 1)
   posedge $glbnet$det_clk[1]  flip-flop          shortest  0.60 ns, less hold  0.36 ns  (eb21603, seed 2)
   posedge $glbnet$core_clk    block RAM address  shortest  0.41 ns, less hold  0.38 ns  (eb21603, seed 3)
   posedge $glbnet$sys_clk     flip-flop          shortest  0.61 ns, less hold  0.38 ns  (eb21603, seed 4)

On the four seeds of release 2.2 (commit 6928e8e, record *Release 2.2*) the
pad rows are again 0.34 ns, and the smallest register figures are:

.. code-block:: text

   posedge $glbnet$core_clk    flip-flop          shortest  0.60 ns, less hold  0.36 ns  (6928e8e, seed 1)
   posedge $glbnet$eth_rxc     flip-flop          shortest  0.60 ns, less hold  0.37 ns  (6928e8e, seed 2)
   posedge $glbnet$sys_clk     block RAM address  shortest  0.41 ns, less hold  0.38 ns  (6928e8e, seed 3)
   posedge $glbnet$sys_clk     flip-flop          shortest  0.61 ns, less hold  0.38 ns  (6928e8e, seed 4)

Seeds 1 of e790bae, 4 of c4f0406, 1 and 2 of eb21603 and 1 of 6928e8e also have a row of 0.20 ns at the LOADN
input of a detector DELAYF, which the class table above gives the I/O
register's hold time. LOADN is a level that the delay stepper changes once
after a reset and then holds, so it decides no sample, and it is left out of
the bound.

Hold is therefore met on these routed designs as long as the skew of the
primary clock network between any two register clock pins is below 0.36 ns,
on the seeds of release 1.0 below 0.37 ns, and on the committed seed 3 of
release 2.0 below 0.38 ns (0.31 ns over all four of its seeds), on the
committed seed 3 of release 2.1 below 0.38 ns (0.36 ns over all four), and
on the committed seed 3 of release 2.2 below 0.38 ns (0.36 ns over all four).
That skew is given in the *ECP5 and ECP5-5G Family Data Sheet*, which is not
available here, so this condition is not checked.

Edge clocks, divided clocks and related clocks
----------------------------------------------

The detector groups and the links each have an edge clock and the clock
CLKDIVF divides from it. The edge clock reaches only the IDDRX2F and ODDRX2F
gearboxes and the divider, so no fabric path starts or ends on it. The
transfer between the two clocks inside a gearbox is fixed in the I/O logic,
and its phase is set by the ECLKSYNCB and CLKDIVF start sequence
(``rtl/clock/edge_clock_sequencer.sv``). The Trellis database gives it 0 ns of
setup and hold. The fabric side of each gearbox runs on the divided clock's
global network, so it is an ordinary path of that clock in the bound above.
The shortest of them is 0.46 ns, from a ``link_a`` flop to a TXDATA input of
an ODDRX2F (seed 3 of commit 6b09491), against a hold time of 0 ns.

``sys`` and ``sdram_rd`` are the only related pair, two outputs of one PLL
with ``sdram_rd`` 1 ns later. nextpnr times their paths as unrelated, so it
checks no hold on them. The one register path between them (C5 in *Clock
crossings*) is launched on a ``sys`` edge and taken on the falling
``sdram_rd`` edge 5 ns later. The falling edge before that one comes 3 ns
before the launch, so the path has 3 ns of hold margin beyond its own
delay. Every other path between any two clocks passes through a
synchronizer of the crossing list, where hold has no meaning.
