SDRAM interface timing
======================

The capture SDRAM is a 256 Mbit x16 SDR part of speed grade -7E, run from
``sys`` at 125 MHz (8 ns) with CAS latency 3 and bursts of 8. The capture
unit drives ``sdram_clk`` from an ODDRX1F with D0 = 0 and D1 = 1, so the
SDRAM clock is inverted and its rising edge comes half a cycle after the
``sys`` edge that launched a command. Clock enable, command, bank and address
leave from I/O registers on ``sys``. Every DQ pin's I/O logic holds its input
register, which runs on ``sdram_rd`` (45 degrees, 1 ns after ``sys``), and an
I/O logic block takes only one clock. Write data and their output enables
therefore leave from fabric flops on the falling ``sdram_rd`` edge, 3 ns
ahead of their command, and the route to the pad brings them to the SDRAM
well inside the window around its clock edge. Figures marked *(assumed)* are not checked here: the board ones
must be confirmed on the layout, the FPGA ones against the family data sheet
and the routed delays of the release run.

Figures
-------

================================================  ==============  =====================
Figure                                            Value           Source
================================================  ==============  =====================
Access time from clock, CL 3 (tAC)                5.4 ns          -7E part
Output hold from clock (tOH)                      3.0 ns          -7E part
Input setup, command and data (tIS, tDS)          1.5 ns          -7E part
Input hold, command and data (tIH, tDH)           0.8 ns          -7E part
Trace delay, each way                             0.5 ns          *(assumed)*
Clock to pad, ODDRX1F or output register          1.0 to 3.1 ns   *(assumed)*
Pad to input register, net of clock insertion     1.3 to 2.0 ns   *(assumed)*
Setup and hold of the input register              0.3 ns each     *(assumed)*
Skew between ``sys`` and ``sdram_rd`` edges       0.2 ns          *(assumed)*
Skew between two output registers of one bank     0.3 ns          *(assumed)*
DQ fabric flop to pad, beyond the clock's path    -0.2 to 5.5 ns  required, see below
================================================  ==============  =====================

The clock to pad and pad to register figures together give a round trip of
2.3 to 5.1 ns, the same as in the review of the plan, so the window below is
the one that review found, now met by the inverted clock and the phase.

Read capture window
-------------------

Take a ``sys`` edge at time 0 whose SDRAM clock edge launches a read word.
That edge reaches the SDRAM between 4 + 1.0 + 0.5 = 5.5 ns and
4 + 3.1 + 0.5 = 7.6 ns. The word is valid at the input register from
7.6 + 5.4 + 0.5 + 2.0 = 15.5 ns at the latest, and the next word replaces it
from 8 + 5.5 + 3.0 + 0.5 + 1.3 = 18.3 ns at the earliest. The window is
therefore 2.8 ns wide, from 15.5 to 18.3 ns.

The word is captured on the ``sdram_rd`` edge at 16 ns + phase. With the
register's setup and hold and the clock skew, the capture edge must lie
between 15.5 + 0.3 + 0.2 = 16.0 ns and 18.3 - 0.3 - 0.2 = 17.8 ns, so the
phase must lie between 0 and 1.8 ns (0 to 81 degrees). The middle is 0.9 ns.

=============================  ==========  ==============  ==============
Phase                          Edge        Setup margin    Hold margin
=============================  ==========  ==============  ==============
45 degrees, 1.0 ns (the PLL)   17.0 ns     1.0 ns          0.8 ns
=============================  ==========  ==============  ==============

The 45 degrees that ``clock_reset`` sets now (CLKOS with the same CPHASE as
CLKOP and FPHASE 5, five eighths of the 1.6 ns VCO period) works and is
kept. It works only with the inverted SDRAM clock. With a
non-inverted clock the window moves 4 ns earlier, to 11.5 to 14.3 ns, the
phase would have to be about 4.9 ns (220 degrees), and the commands would
miss tIH at the SDRAM (next section).

For a READ launched at ``sys`` edge 0, CAS latency 3 puts the first word's
launching SDRAM edge on ``sys`` edge 16 ns, so word 0 is captured at 33 ns,
the fourth ``sdram_rd`` edge after the command. The controller marks the
READ cycle with a tag, which ``sdram_rd`` takes on its falling edge at 5 ns
(a 5 ns path between two outputs of one PLL, routed at 0.92 ns out of
context) and delays by three more edges, so the tag meets word 0 in the
input register.

Command and write data
----------------------

Command and address leave the I/O registers on a rising ``sys`` edge, and the
SDRAM samples them 4 ns later. Because the clock and the commands leave from
the same kind of register in one bank, only their skew counts.

A write word leaves its fabric flop on the falling ``sdram_rd`` edge, 3 ns
before its command and 7 ns before the SDRAM edge that samples it, where d
is the extra delay of the flop's route to its pad over the clock's path
through the ODDRX1F. The next word leaves 8 ns later, 1 ns after that edge.
Setup therefore asks for 7 - d >= 1.5 ns and hold for d + 1 >= 0.8 ns, so d
must lie between -0.2 and 5.5 ns.

===========================  =======================  =========  ========
Signal                       Arrival before the edge  Needed     Margin
===========================  =======================  =========  ========
Command, setup               4 - 0.3 = 3.7 ns         1.5 ns     2.2 ns
Command, hold                4 - 0.3 = 3.7 ns         0.8 ns     2.9 ns
Write data, setup            7 - d                    1.5 ns     5.5 - d
Write data, hold             d + 1                    0.8 ns     d + 0.2
===========================  =======================  =========  ========

d is taken from the routed design as the flop's clock to output (0.328 to
0.395 ns in the Trellis timing database at speed grade 8), plus the routed
net from the flop to the pad, less the ODDRX1F's clock to output (0.739 to
0.743 ns). Both paths end in the same output buffer, which cancels.

=========================================  ==============  ===============
Routed design                              d, least        d, most
=========================================  ==============  ===============
Commit a05af54, falling ``sys``            0.85 ns         2.35 ns
Release 1.0 e790bae, falling ``sdram_rd``  0.97 ns         2.17 ns
Release 2.0 c4f0406, falling ``sdram_rd``  1.24 ns         2.11 ns
Release 2.1 eb21603, falling ``sdram_rd``  1.19 ns         2.13 ns
Release 2.2 6928e8e, falling ``sdram_rd``  1.20 ns         2.40 ns
=========================================  ==============  ===============

With the launch on the falling ``sys`` edge the window was 0.8 to 6.5 ns,
and the shortest route of a05af54 left 0.05 ns of hold margin at the part
before any clock skew or trace mismatch. The ``sdram_rd`` edge moves the
window 1 ns earlier, which centres the routed range in it: on the four seeds
of e790bae the hold margin is 1.17 ns or more and the setup margin 3.33 ns
or more (record *Release run of commit e790bae*), and on the four seeds of
release 2.0 1.44 ns and 3.39 ns (record *Release 2.0*), on those of
release 2.1 1.39 ns and 3.37 ns (record *Release 2.1*), and on those of
release 2.2 1.40 ns and 3.10 ns (record *Release 2.2*). ``scripts/io_windows.py``
computes d from the routed seeds. The path from the
``sys`` logic to these flops is a crossing between related clocks with a
5 ns budget (C8 in *Clock crossings*), which nextpnr does not time, so its
routed delay is checked against 4.5 ns with the other crossings. The output
enables follow the same paths. They go off 5 ns after each READ, more than
9 ns before the part drives, and come back a cycle before the earliest
WRITE.

Bursts, refresh and bus turnaround
----------------------------------

The controller keeps one row open per bank and issues a burst at most every
9 cycles (8 data cycles and one idle cycle). A refresh is due every 960
cycles (7.68 us, against 7.81 us for 8,192 rows in 64 ms) and is served after
the burst in progress, so the longest gap between two refreshes is 960
cycles plus one burst and the precharge (7.76 us seen in the unit test under
full write load). The slack of 0.13 us per refresh adds up to 1.09 ms over
8,192 refreshes, which absorbs the 200 us initialization after a ``sys``
reset. A WRITE follows a READ by at least 13 cycles, and the FPGA turns its
DQ drivers on 12 cycles and 1 ns after the READ, at least 8 ns after the
part has released DQ.

Simulation
----------

The unit testbench places the SDRAM model behind transport delays of 1.5 to
3.6 ns from ``sys`` to the SDRAM pins, 1.0 to 5.0 ns more for write data, and
1.8 to 2.5 ns back to the input register. The model checks setup and hold of
every input and drives the inverted word between tOH and tAC, so a capture
outside the window fails the byte check. Register setup and hold of the FPGA
are not modelled, so the simulated read window is wider than the one above
by their sum. With the middle board delays, a write data delay d of 5.7 ns
fails setup in the model and 5.4 ns passes, and no delay of 0 ns or more
fails hold. With ``sdram_rd`` in phase with ``sys``, which launches the
words on the SDRAM clock's own edge, 0.5 ns fails hold.

=========================  ==================  ==============================
Board delays (out, in)     Phases that pass    First failing phase tried
=========================  ==================  ==============================
1.5 ns, 1.8 ns (fast)      0 to 1.5 ns         2.0 ns
2.5 ns, 2.1 ns (middle)    0 to 2.5 ns         3.0 ns
3.6 ns, 2.5 ns (slow)      0 to 3.5 ns         4.0 ns, where the tag's
                                               falling edge meets the
                                               ``sys`` edge
=========================  ==================  ==============================

Negative phases were not simulated. The fast corner closes at 1.8 ns, in line
with the derivation above.
