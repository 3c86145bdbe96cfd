Interface timing
================

The detector inputs, the comparator links and the RGMII port are all
source-synchronous. Each carries its own clock beside the data, so the board
and the far end only have to keep data and clock together, and no budget
depends on the frequency tolerance of either end. For each interface we give
the unit interval, the window that the receiving register needs, what each
side takes of the rest, and the margin. The SDRAM has its own document,
*SDRAM interface timing*.

Figures marked *(assumed)* are not checked here. Board and cable figures
must be confirmed on the layout and the cable, far-end figures in the
far end's specification, and FPGA figures against the *ECP5 and ECP5-5G
Family Data Sheet*, section External Switching Characteristics, which is not
available here. Where we had no number at all, we give the allowance that the
unknown figures must share instead of a guess.

========================  ===========  ==========  ==========================  ===================
Interface                 Rate         Unit        Capture                     Margin
                                       interval
========================  ===========  ==========  ==========================  ===================
Detector groups, 9 pairs  320 Mb/s     3.125 ns    IDDRX2F on the forwarded    2.46 ns to share,
each                                               clock, DELAYF per lane      see below
Comparator links, 8       480 Mb/s     2.083 ns    far end, on our forwarded   1.76 ns to share,
pairs each                                         240 MHz clock               see below
RGMII transmit            125 MHz DDR  4 ns        PHY, clock delayed in the   0.2 ns for the
                                                   PHY                         board
RGMII receive             125 MHz DDR  4 ns        IDDRX1F on ``eth_rxc``,     0.61 ns setup,
                                                   DELAYG on the data          0.73 ns hold
========================  ===========  ==========  ==========================  ===================

Detector inputs
---------------

Each group sends eight data pairs and a frame pair at 320 Mb/s, with a
160 MHz forwarded clock whose edges sit in the middle of each bit. The clock
enters on a PCLK pair and drives the group's edge clock through ECLKSYNCB,
without a PLL, and CLKDIVF divides it to the 80 MHz ``det`` clock. Each data
and frame pair passes through its own DELAYF into an IDDRX2F, which gives
four bits per ``det`` cycle. The host sets every DELAYF through the
``DELAY`` and ``DELAY_F`` registers, and the receiver walks it there one tap
at a time, 7 ``det`` cycles (87.5 ns) per tap.

The frame lane sets the byte boundary of the whole group. The receiver
searches it for the sync word at all four bit positions of each ``det``
cycle and both nibbles of each byte, so any of the 8 bit offsets is found
without help. The data lanes have no bit slip of their own. Each one must be
sampled in the same bit as the frame lane, which only its DELAYF can arrange.

Figures
~~~~~~~

=============================================  ==============  ===========================================
Figure                                         Value           Source
=============================================  ==============  ===========================================
Bit rate, unit interval                        320 Mb/s,       *Datapath formats and arithmetic*,
                                               3.125 ns        Detector interface
Forwarded clock edges                          centred in the  *Datapath formats and arithmetic*
                                               bit             *(assumed)*
Clock tolerance                                +-100 ppm       *Datapath formats and arithmetic*
                                                               *(assumed)*
Front end skew and jitter of data against      not known       *(assumed)*, shares the allowance below
clock, cable and board pair skew
IDDRX2F window at the pins, setup and hold     0.32 ns each    *(assumed)*: the example for a centred X2
                                                               receive interface at its highest rate in
                                                               *ECP5 and ECP5-5G High-Speed I/O
                                                               Interface*, section on timing analysis of
                                                               receive interfaces. The data sheet gives
                                                               the figure for our speed grade.
DELAYF taps                                    0 to 127        7-bit tap count of the primitive
DELAYF step                                    25 ps           *(assumed)*, the nominal figure of our
                                                               simulation model, not from the data sheet
DELAYF direction                               0 adds delay    *(assumed)*
Insertion of the edge clock against a data     not known       absorbed by the training, see below
pair at tap 0
=============================================  ==============  ===========================================

Budget
~~~~~~

The forwarded clock moves with the data, so the +-100 ppm tolerance takes
nothing from the eye. Only the uncertainty of data against clock counts.

=============================================  ==========  ==============================
Item                                           Value       How
=============================================  ==========  ==============================
Unit interval                                  3.125 ns    1 / 320 Mb/s
IDDRX2F setup and hold                         0.64 ns     0.32 + 0.32 *(assumed)*
One DELAYF step, the placement error of the    0.025 ns    *(assumed)*
trained point
Allowance for everything else                  2.46 ns     3.125 - 0.64 - 0.025
=============================================  ==========  ==============================

The 2.46 ns must hold, peak to peak: the front end's skew and jitter of data
against clock, the drift of cable, board and DELAYF delays after training,
and any static skew that the training cannot remove (next section). None of
these figures is known here, so this allowance is the requirement on the
front end and the cable.

What the DELAYF range and the training cover
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

127 steps of 25 ps span 3.175 ns, a little more than one unit interval. So
whatever the edge clock's insertion against the data path, some tap puts the
frame lane's sampling point in the middle of its eye, and the sync search
does the rest. The taps do not cover everything, though, because the frame
lane's tap is set by the clock phase and not chosen freely. Take the frame
lane centred at tap ``t_f``. A data pair that arrives ``s`` later than the
frame pair needs tap ``t_f - s``, which must lie between 0 and 3.175 ns.
When the clock phase puts ``t_f`` near 0, no data pair may arrive later
than the frame pair by more than its eye margin, and near the top of the
range none may arrive earlier by more.

With ``u`` the peak-to-peak uncertainty of a pair and ``s`` its static skew
against the frame pair, a group can be trained at every clock phase when

.. code-block:: text

   2 |s| + u <= 2.46 ns

so with no dynamic uncertainty at all a pair may be up to 1.23 ns off the
frame pair. At a favourable clock phase the taps reach up to 3.1 ns of skew,
but that cannot be relied on, because the phase changes with every cable and
every board.

Training is done by the host with the error counts it already has. It sets
the frame lane first: it steps ``DELAY_F`` over the range, holds each value
for some lines (16 lines, 102 us, for example) and watches
``HEADER_ERRORS`` and ``DOWN`` of the group, then takes the middle of the run
of values with neither. It then steps all eight ``DELAY`` values of the
group together and watches ``LINE_ERRORS`` of each beamlet, which counts
lines whose CRC failed. A CRC only passes when the lane is sampled in the
same bit as the frame lane, so the passing run of a data lane is always the
right bit. A lane with no passing value lies outside the taps' reach at this
clock phase. At 16 lines per value, one sweep of 128 values takes
128 x 102.4 us = 13.1 ms. Walking a DELAYF across its whole range takes
127 x 87.5 ns = 11.1 us, far less than a line.

Comparator links
----------------

Each link sends six data pairs and a frame pair at 480 Mb/s through ODDRX2F
gearboxes on a 240 MHz edge clock. The clock pair comes from an ODDRX2F of
its own with the fixed pattern 1010, so it passes through the same kind of
gearbox and output buffer as the data, and its edges fall on the bit
boundaries. The comparator must therefore sample half a bit (1.04 ns) after
each clock edge. Link B's frame pair sits in bank 3, its other pairs in bank
2, on the same edge clock.

Figures
~~~~~~~

=============================================  ==============  ===========================================
Figure                                         Value           Source
=============================================  ==============  ===========================================
Bit rate, unit interval                        480 Mb/s,       *Datapath formats and arithmetic*, Row
                                               2.083 ns        header and link framing
Data against clock at our pins                 +-0.16 ns       *(assumed)*: the example for an aligned
                                                               X2 transmit interface at its highest rate
                                                               in *ECP5 and ECP5-5G High-Speed I/O
                                                               Interface*, section on timing analysis of
                                                               transmit interfaces
Extra skew of link B's frame pair, bank 3      not known       *(assumed)*, shares the allowance below
against bank 2
Cable and board pair skew                      not known       *(assumed)*, shares the allowance below
Comparator clock shift and input window        not known       *(assumed)*, shares the allowance below
=============================================  ==============  ===========================================

Budget
~~~~~~

=============================================  ==========  ==============================
Item                                           Value       How
=============================================  ==========  ==============================
Unit interval                                  2.083 ns    1 / 480 Mb/s
Our data against clock, peak to peak           0.32 ns     2 x 0.16 *(assumed)*
Allowance for cable, board and the comparator  1.76 ns     2.083 - 0.32
=============================================  ==========  ==============================

The comparator has no backpressure and no training on our side, so the 1.76
ns must cover the pair skew of cable and board, the error of the
comparator's half-bit shift, and its own setup and hold. Our clock jitter is
common to clock and data and costs nothing here. The frame pair of link B
takes its inter-bank skew from the same 1.76 ns.

RGMII
-----

The port runs gigabit RGMII at 125 MHz, four bits on each clock edge, so a
unit interval is 4 ns. The PHY adds the clock-to-data delay in both
directions *(assumed, set by its straps)*, which puts the FPGA in the plain
role on both sides: it sends clock and data edge-aligned, and it receives
data that are centred on the clock.

Figures
~~~~~~~

=============================================  ==============  ===========================================
Figure                                         Value           Source
=============================================  ==============  ===========================================
Clock cycle, receive                           7.2 to 8.8 ns   RGMII specification, version 2.0, Timing
                                                               Specifics
Duty cycle                                     45 to 55 %      the same
Data against clock at our transmit pins        -0.5 to +0.5    the same, TskewT, for a PHY that adds the
(the PHY adds the delay)                       ns              delay
Data valid at the PHY's receive pins, before   1.2 ns each     the same, TsetupT and TholdT, integrated
and after each ``eth_rxc`` edge                                delay
Receiver's need, setup and hold at its pins    1.0 ns each     the same, TsetupR and TholdR
Skew between two output registers of one bank  0.3 ns          *(assumed)*, the figure of *SDRAM
                                                               interface timing*
Board trace mismatch                           not known       *(assumed)*
=============================================  ==============  ===========================================

Transmit
~~~~~~~~

``eth_txc``, ``eth_tx_ctl`` and ``eth_txd`` all leave ODDRX1F registers on
``sys_clk`` in bank 1. The clock register sends 1 then 0, so its rising edge
leaves with the first nibble and its falling edge with the second.

=============================================  ==========  ==============================
Item                                           Value       How
=============================================  ==========  ==============================
Allowed skew at our pins                       0.5 ns      TskewT
Skew between our output registers              0.3 ns      *(assumed)*
Left for the board's trace mismatch            0.2 ns      0.5 - 0.3
=============================================  ==========  ==============================

The PHY then centres the clock in the data with its own delay, and its setup
and hold inside are the PHY's business under the same specification.

Receive
~~~~~~~

The PHY delays ``eth_rxc`` inside itself, so its data are valid from 1.2 ns
before to 1.2 ns after each clock edge at its pins, and the specification
leaves 0.2 ns of that to the board. At our pins the data are therefore
valid from 1.0 ns before to 1.0 ns after each ``eth_rxc`` edge. The data go
from their pads through a DELAYG of 38 taps into the IDDRX1F, while
``eth_rxc`` enters on ``PCLKT1_1`` and reaches the same IDDRX1F cells over a
DCCA and the primary clock network. The register samples late by the
clock's insertion, and the DELAYG moves the data by about as much.

==============================================  ===============  ==========================================
Figure                                          Value            Source
==============================================  ===============  ==========================================
PHY's receive clock delay (internal delay       2.0 ns           *(assumed)*, set by the PHY's straps, only
mode)                                                            the reason for the 1.2 ns window above
Pad to input buffer output, LVCMOS33, on the    0.921 to         Trellis timing database, speed grade 8,
clock and on each data pin                      0.970 ns         ``PIO`` ``PAD`` to ``PADDI``
``eth_rxc`` from its input buffer to the DCCA   0.712 to         0.779 ns routed in run 7bb864b and on
                                                0.779 ns         the four seeds of a05af54, e790bae,
                                                                 c4f0406, eb21603 and 6928e8e (``routed_delays.txt``), 0.712 ns
                                                                 the minimum delays of the same pips
DCCA and primary network to the IDDRX1F clock   0.3 ns           *(assumed)*: nextpnr counts it as 0 ns and
pins                                                             routes it over six placeholder pips of
                                                                 50 ps, and the Trellis database has no
                                                                 figure
Data from the input buffer to the IDDRX1F       0.100 ns         routed design, run 7bb864b and the
                                                                 four seeds of a05af54, e790bae,
                                                                 c4f0406, eb21603 and 6928e8e
DELAYG, 38 taps                                 0.95 ns          25 ps a tap *(assumed)*, as for the DELAYF
IDDRX1F setup and hold at its data input        0.305 ns,        Trellis timing database, speed grade 8
                                                0.197 ns
==============================================  ===============  ==========================================

Taking the clock path at its fastest for setup and at its slowest for hold,
and the data path the other way round, relative to an ``eth_rxc`` edge at the
pin:

==============================================  ==========  ===========================================
Item                                            Value       How
==============================================  ==========  ===========================================
Clock at the IDDRX1F, earliest                  1.933 ns    0.921 + 0.712 + 0.3
Clock at the IDDRX1F, latest                    2.049 ns    0.970 + 0.779 + 0.3
Data delay to the IDDRX1F, least                1.971 ns    0.921 + 0.100 + 0.95
Data delay to the IDDRX1F, most                 2.020 ns    0.970 + 0.100 + 0.95
Setup margin                                    0.608 ns    1.933 - 0.305 - (2.020 - 1.0)
Hold margin                                     0.725 ns    (1.971 + 1.0) - (2.049 + 0.197)
==============================================  ==========  ===========================================

Without the DELAYG the hold margin would be 0.725 - 0.95 = -0.225 ns, which
is why it is there. The window does not depend much on the assumed primary
network delay: setup stays positive for any delay of 0 ns or more, and hold
up to 0.3 + 0.725 = 1.025 ns. If the data sheet or a board test shows more,
``RX_DELAY_TAPS`` of ``rgmii_phy`` is raised by the excess in 25 ps steps, up
to 127 taps. A tap step of 20 or 30 ps instead of 25 moves 0.19 ns between
the two margins. The falling edge has the same window, because both edges
use the same paths. The simulation model of DELAYG delays the pins by the
same 0.95 ns, and the top-level testbench keeps the RGMII receive pins idle,
so the simulation results are unchanged.

The shortest receive cycle the specification allows is 7.2 ns, so the
``FREQUENCY`` line of ``eth_rxc`` is 1 / 7.2 ns = 139 MHz rather than the
nominal 125 MHz, and the IDDRX1F's falling-edge half has 0.45 x 7.2 =
3.24 ns.

What was and was not checked
----------------------------

Every figure above is computed from the ones marked as assumed or taken from
the documents and databases named. The only place and route results in these
budgets are the two routed delays of the RGMII receive path, since nextpnr
does not time the pins against their far ends. Not checked: any
figure of the family data sheet, the DELAYF step and direction, the edge
clock and primary clock insertion delays, the front end, cable and
comparator figures, and the PHY's delay setting.
