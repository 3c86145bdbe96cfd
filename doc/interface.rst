Assembler interface
===================

This is what the assembler shows at its pins and in its registers. Pin sites
and I/O settings are in *Pins and banks*, the formats on the detector and
comparator pairs in *Datapath formats and arithmetic*, and the rules behind
the registers in *Assembler specification*.

Ports
-----

Every LVDS port is named by its true (``_p``) ball, and its complement goes
with it. "Reset" gives what an output does while its domain is in reset.

Detector groups
~~~~~~~~~~~~~~~

=====================  ===  =========  ========================================  ======
Port                   Dir  Domain     Function                                  Reset
=====================  ===  =========  ========================================  ======
``det_a_clk_p``        in   --         group A forwarded clock, 160 MHz DDR      --
``det_a_frame_p``      in   ``det_a``  group A frame lane                        --
``det_a_data_p[7:0]``  in   ``det_a``  beamlets 0 to 7                           --
``det_b_clk_p``        in   --         group B forwarded clock                   --
``det_b_frame_p``      in   ``det_b``  group B frame lane                        --
``det_b_data_p[7:0]``  in   ``det_b``  beamlets 8 to 15                          --
=====================  ===  =========  ========================================  ======

Comparator links
~~~~~~~~~~~~~~~~

=======================  ===  ==========  =======================================  ==========================
Port                     Dir  Domain      Function                                 Reset
=======================  ===  ==========  =======================================  ==========================
``link_a_clk_p``         out  ``link_a``  link A clock, 240 MHz                    keeps running
``link_a_frame_p``       out  ``link_a``  link A frame nibbles                     0 (idle)
``link_a_data_p[5:0]``   out  ``link_a``  link A data, output positions 0 to 1919  0 (idle)
``link_b_clk_p``         out  ``link_b``  link B clock                             keeps running
``link_b_frame_p``       out  ``link_b``  link B frame nibbles                     0 (idle)
``link_b_data_p[5:0]``   out  ``link_b``  link B data, positions 1920 to 3839      0 (idle)
=======================  ===  ==========  =======================================  ==========================

The link clock pair stops only while the link's PLL is unlocked.

SDRAM
~~~~~

==================  =====  ==============  ==========================  ========================
Port                Dir    Domain          Function                    Reset
==================  =====  ==============  ==========================  ========================
``sdram_clk``       out    ``sys``         SDRAM clock, 125 MHz        keeps running
``sdram_cke``       out    ``sys``         clock enable                low until initialization
``sdram_cs_n``      out    ``sys``         chip select                 high
``sdram_ras_n``     out    ``sys``         command                     high
``sdram_cas_n``     out    ``sys``         command                     high
``sdram_we_n``      out    ``sys``         command                     high
``sdram_ba[1:0]``   out    ``sys``         bank address                0
``sdram_a[12:0]``   out    ``sys``         address                     0
``sdram_dqm[1:0]``  out    ``sys``         byte masks                  high
``sdram_dq[15:0]``  inout  ``sys``,        data, read on ``sdram_rd``  not driven
                           ``sdram_rd``
==================  =====  ==============  ==========================  ========================

Ethernet PHY
~~~~~~~~~~~~

=================  =====  ==========  ==========================================  ======================
Port               Dir    Domain      Function                                    Reset
=================  =====  ==========  ==========================================  ======================
``eth_txc``        out    ``sys``     RGMII transmit clock, 125 MHz               keeps running
``eth_tx_ctl``     out    ``sys``     RGMII transmit control                      low
``eth_txd[3:0]``   out    ``sys``     RGMII transmit data                         0
``eth_rxc``        in     --          RGMII receive clock, 125 MHz from the PHY   --
``eth_rx_ctl``     in     ``eth_rx``  RGMII receive control                       --
``eth_rxd[3:0]``   in     ``eth_rx``  RGMII receive data                          --
``eth_mdc``        out    --          management clock, held low                  low
``eth_mdio``       inout  --          management data, never driven               not driven
``eth_reset_n``    out    ``osc``     PHY reset                                   low, and for 10 ms
                                                                                  after power-on reset
=================  =====  ==========  ==========================================  ======================

Clock, reset, trigger and LEDs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=====================  ===  ===========  ========================================================
Port                   Dir  Domain       Function
=====================  ===  ===========  ========================================================
``clk_25m``            in   --           25 MHz oscillator, reference of every PLL
``reset_n``            in   async        power-on reset, active low, synchronized in ``osc``
``trigger_in``         in   async        capture trigger, rising edge, synchronized in ``sys``
``status_led[15:0]``   out  see below    status, 1 = lit, all dark in power-on reset
=====================  ===  ===========  ========================================================

``trigger_in`` must stay high and low for at least 3 ``sys`` cycles each to
be seen.

=====  ======================================  =========
LED    Lit when                                Domain
=====  ======================================  =========
0      group A up                              core
1      group B up                              core
2      link A ready                            core
3      link B ready                            core
4      a stripe is active                      core
5      a stripe is armed                       core
6      a capture is armed or running           sys
7      a capture is done                       sys
8      PLL UL locked                           osc
9      PLL UR locked                           osc
10     PLL LL locked                           osc
11     SDRAM initialized                       sys
12     Ethernet receive clock present          sys
13     toggles every 2^26 core cycles          core
14     toggles every 2^26 ``sys`` cycles       sys
15     a group is down or a link in reset      core
=====  ======================================  =========

Registers
---------

The register bus has 16-bit word addresses and 32-bit data. The host reaches
it through the commands of the Ethernet host port. The reset, capture and
host port registers are served in ``sys`` and stay reachable whatever the
state of ``core``. All others sit behind the bridge into ``core``.

Access types: ``R`` read only, ``RW`` read and write, ``W`` write only (reads
0), ``S`` part of the shadow set (read and write, refused while armed). A
write to an ``R`` register is refused. Fields not listed read 0 and are
ignored on write. Signed fields read sign-extended to 32 bits, and a write
keeps the field's low bits. Every access ends in one of the following ways,
which the host port turns into the reply status of *Assembler
specification*:

=========================  =====  =======================================================
Outcome                    Error  ``rdata``
=========================  =====  =======================================================
Done                       0      read value, or 0 after a write
Refused                    1      1
No register at address     1      2
Far clock stopped          1      3, after the bridge timeout
Domain in reset            1      4, at once
=========================  =====  =======================================================

Identification, reset and status
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=======  =================  ======  ====  ==========  ======================================================
Address  Name               Access  Bits  Reset       Effect
=======  =================  ======  ====  ==========  ======================================================
0x0000   ``ID``             R       32    0x41534D31  constant
0x0001   ``VERSION``        R       32    0x02000015  bits 31 to 24 image version, bits 7 to 0 knot count
                                                      ``K``: 0x02000015 in the 21-knot image of release
                                                      2.0, 0x01000011 in the 17-knot image
0x0002   ``RESET``          RW      9     0           One bit per domain: 0 ``core``, 1 ``det_a``,
                                                      2 ``det_b``, 3 ``link_a``, 4 ``link_b``, 5 ``sys``,
                                                      6 ``sdram_rd``, 7 ``eth_rx``, 8 ``osc``. A 1 holds
                                                      the domain in reset until a 0 is written. Bits 5, 7
                                                      and 8 give one reset and read 0. Bit 5 acts after
                                                      the reply has left.
0x0010   ``STATUS``         R       10    0           bit 0 group A up, 1 group B up, 2 link A ready,
                                                      3 link B ready, 4 stripe active, 5 armed,
                                                      6 histogram running, 7 histogram done, 8 ``det_a``
                                                      clock present, 9 ``det_b`` clock present
0x0011   ``LINE_A``         R       32    0           newest line ended by group A
0x0012   ``LINE_B``         R       32    0           newest line ended by group B
0x0013   ``ROW``            R       32    0           index of the next row of the active stripe to start
=======  =================  ======  ====  ==========  ======================================================

Beamlets and delays
~~~~~~~~~~~~~~~~~~~

For beamlet ``b`` (0 to 15), group ``g`` (0 = A, 1 = B) and lane ``n`` (0 to
7):

==================  ============  ======  ============  =================  ==============================================
Address             Name          Access  Bits          Reset              Effect
==================  ============  ======  ============  =================  ==============================================
0x0100 + 4 ``b``    ``GAIN``      RW      16            16,384             gain ``G``, from the next line start
0x0101 + 4 ``b``    ``OFFSET``    RW      10 signed     0                  offset ``O``, from the next line start
0x0102 + 4 ``b``    ``E``         S       24 signed     240 ``b`` x 1024   beamlet column origin
0x0103 + 4 ``b``    ``D``         S       16 signed     0                  beamlet line offset
0x0140 + 8 ``g``    ``DELAY``     RW      7             0                  DELAYF taps of data lane ``n``
+ ``n``
0x0150 + ``g``      ``DELAY_F``   RW      7             0                  DELAYF taps of the frame lane
==================  ============  ======  ============  =================  ==============================================

A delay moves one tap at a time to its new value, 7 ``det`` cycles per tap,
so a move across all 127 taps takes 889 cycles (11.1 us). After a ``det``
reset the walk starts from tap 0, 8 cycles after the reset ends. Lines received while it moves may fail their CRC and are
then flagged and counted like any other failed line, so the host calibrates
delays before traffic that matters.

Stripe and map (shadow set)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The meaning, units and ranges of these fields are in *Datapath formats and
arithmetic*. The reset values are the nominal ones given there.

=======  ===================  ======  =====================  =====================
Address  Name                 Access  Bits                   Reset
=======  ===================  ======  =====================  =====================
0x0200   ``L0``               S       32                     0
0x0201   ``NL``               S       21                     1
0x0202   ``NR``               S       21                     1
0x0203   ``SID``              S       16                     0
0x0204   ``OX_LO``            S       31 to 0 of ``OX``      0x08000000
0x0205   ``OX_HI``            S       37 to 32, signed       0
0x0206   ``OY_LO``            S       31 to 0 of ``OY``      0
0x0207   ``OY_HI``            S       37 to 32, signed       0
0x0208   ``PITCH``            S       25                     0x01000000
0x0209   ``THETA``            S       20 signed              0
0x020A   ``CBASE``            S       24 signed              0
0x020B   ``PY``               S       4                      0
0x0210   ``A11``              S       26 signed              0x01000000
0x0211   ``A12``              S       26 signed              0
0x0212   ``A21``              S       26 signed              0
0x0213   ``A22``              S       26 signed              0x01000000
0x0214   ``TX_LO``            S       31 to 0 of ``TX``      0
0x0215   ``TX_HI``            S       37 to 32, signed       0
0x0216   ``TY_LO``            S       31 to 0 of ``TY``      0
0x0217   ``TY_HI``            S       37 to 32, signed       0
=======  ===================  ======  =====================  =====================

A value outside the range that *Datapath formats and arithmetic* gives is
stored as written, and the rows it produces are flagged or invalid, never
wrong unflagged pixels.

==========================  ===============  ======  ====  =====  ==========================================
Address                     Name             Access  Bits  Reset  Effect
==========================  ===============  ======  ====  =====  ==========================================
0x0220                      ``ARM``          RW      1     0      writing 1 queues the shadow set (refused
                                                                  while armed), writing 0 does nothing,
                                                                  reads 1 while armed
0x0221                      ``STRIPE_STAT``  R       32    0      bit 0 armed, bit 1 active, bits 31 to 16
                                                                  ``SID`` of the active set
0x0400 + ``i`` ``K`` +      ``KNOT``         S       32    0      bits 31 to 16 ``KY[i][j]``, bits 15 to 0
``j``                                                             ``KX[i][j]``, for ``i`` and ``j`` from 0
                                                                  to ``K`` - 1
==========================  ===============  ======  ====  =====  ==========================================

Statistics
~~~~~~~~~~

All counters are core registers of 32 bits, reset to 0 and cleared by
``STAT_CLEAR``.

=======================  =====================  ======  ==============================================================
Address                  Name                   Access  Effect
=======================  =====================  ======  ==============================================================
0x0300 + ``b``           ``LINE_ERRORS``        R       failed lines of beamlet ``b``
0x0310 + ``b``           ``SATURATED``          R       saturated pixels of beamlet ``b``
0x0320 + ``g``           ``HEADER_ERRORS``      R       bad header CRCs of group ``g``
0x0322 + ``g``           ``DOWN``               R       times group ``g`` went down
0x0324 + ``g``           ``RELOCKS``            R       relocked indices of group ``g`` accepted
0x0326 + ``g``           ``LEFT_OUT``           R       rows made without group ``g``
0x0328 + ``k``           ``ROWS_SENT``          R       packets whose trailer left link ``k`` (0 = A, 1 = B)
0x032A                   ``ROWS_INVALID``       R       rows made ``INVALID``
0x032B + ``k``           ``ROWS_NOT_SENT``      R       rows lost to a reset of link ``k``, a cut packet included
0x032D                   ``ROWS_SKIPPED``       R       rows skipped after both groups were down or at their send limit
0x032E                   ``SPAN_ROWS``          R       rows made with the ``SPAN`` flag
0x032F                   ``WORST_ROW``          R       longest row in core cycles
0x0330                   ``STAT_CLEAR``         W       any write clears 0x0300 to 0x032F
0x0331                   ``HIST_CONTROL``       RW      bits 9 to 0 lines per accumulation (1 to 1,023, reset 1).
                                                        A write with bit 31 set starts an accumulation of that
                                                        many lines. Any write is refused while an accumulation
                                                        runs, or with bits 9 to 0 zero.
0x1000 + 256 ``b`` +     ``HIST``               R       bin ``v`` (raw pixel value) of beamlet ``b``, 18 bits.
``v``                                                   Refused while an accumulation runs. The bins read 0
                                                        after configuration, and keep their counts until the
                                                        next start.
=======================  =====================  ======  ==============================================================

``LEFT_OUT``, ``ROWS_INVALID`` and ``SPAN_ROWS`` count every row that the row
engine makes, once, when it writes the row's header, from the flags of that
header. They count a row whether or not either link is ready, so a row that a
link reset keeps off a link is counted in them and in ``ROWS_NOT_SENT``. A
skipped row is made by neither half and is counted in ``ROWS_SKIPPED`` only.
``ROW`` moves on the same headers.

Capture
~~~~~~~

All capture registers are ``sys`` registers.

=======  ====================  ======  ======  ===================================================================
Address  Name                  Access  Reset   Effect
=======  ====================  ======  ======  ===================================================================
0x0800   ``CAPTURE_BEAMLETS``  RW      0       bits 3 to 0 beamlet of slot 0, bit 4 slot 0 enabled, bits 11 to 8
                                               beamlet of slot 1, bit 12 slot 1 enabled. Refused while a capture
                                               is armed or running.
0x0801   ``CAPTURE_LINES``     RW      61,680  lines per enabled slot. Refused with 0, above 61,680, or while a
                                               capture is armed or running.
0x0802   ``CAPTURE_COMMAND``   W       --      1 arm (wait for ``trigger_in``), 2 start at once, 3 stop. Arm or
                                               start is refused while a capture is armed or running, or with no
                                               slot enabled. Stop is refused when no capture is armed or running.
                                               Any other value is refused.
0x0803   ``CAPTURE_STATUS``    R       0       bits 1 to 0 state (0 idle, 1 armed, 2 running, 3 done), bit 2 a
                                               record FIFO overflowed and records were lost, bit 3 ended by stop
0x0804   ``CAPTURE_COUNT_0``   R       0       records written to slot 0 by the last capture
0x0805   ``CAPTURE_COUNT_1``   R       0       records written to slot 1
0x0806   ``TRIGGER_COUNT``     R       0       rising edges seen on ``trigger_in``
=======  ====================  ======  ======  ===================================================================

A capture arm or start zeroes both counts and the overflow bit.

Host port
~~~~~~~~~

=======  ===================  ======  ===============  ============================================================
Address  Name                 Access  Reset            Effect
=======  ===================  ======  ===============  ============================================================
0x0900   ``MAC_HI``           RW      0x00000241       bits 15 to 0, first two bytes of the MAC address
0x0901   ``MAC_LO``           RW      0x534D0001       last four bytes of the MAC address
0x0902   ``IP_ADDRESS``       RW      0xC0A80A32       IPv4 address
0x0903   ``LAST_SEQUENCE``    R       0                sequence number of the last command run before the one
                                                       that reads it, 0 after an open session until a command
                                                       of the new session has run
0x0904   ``FRAMES_RECEIVED``  R       0                frames with a good FCS and no receive error, taken whole
                                                       into the receive FIFO
0x0905   ``FRAMES_DROPPED``   R       0                every other frame: bad FCS, receive error, or a full
                                                       receive FIFO
0x0906   ``SYS_STATUS``       R       0                bit 0 PLL UL locked, 1 PLL UR locked, 2 PLL LL locked,
                                                       3 SDRAM initialized, 4 Ethernet receive clock present
0x0907   ``SESSION``          R       0                bits 15 to 0, current session
=======  ===================  ======  ===============  ============================================================

``MAC_HI``, ``MAC_LO``, ``IP_ADDRESS`` and the replay state, of which
``LAST_SEQUENCE`` and ``SESSION`` are part, are reset only by a power-on reset
(``reset_n`` low or configuration). A new address applies after the reply to
the command that wrote it. A write of ``MAC_HI`` with bit 8 set (a group
address) and a write of ``IP_ADDRESS`` whose bits 31 to 24 are 0, 127 or 224
and above are refused and leave the address unchanged. Reading ``SESSION``
takes a command of the current session, so a host that does not know its
session learns it from the reply to an open session instead (see *Assembler
specification*, Sessions). The frame counters are cleared by a ``sys`` reset,
and a frame cut by an ``eth_rx`` or ``sys`` reset is counted in neither.

Where requests meet
-------------------

=============================================  ==============================================================
Requests                                       Outcome
=============================================  ==============================================================
Histogram bin read while its bin is updated    Cannot happen. Every bin read is refused while an
                                               accumulation runs, and after it no bin changes.
Counter read in the cycle of an increment      The value before or after the increment, never a mix.
``STAT_CLEAR`` in the cycle of an increment    The counter reads 0 afterwards, the increment is lost.
Knot table write while a stripe runs           Goes to the shadow table only, the running stripe is not
                                               touched. It applies from the next take.
Shadow write while armed                       Refused, the shadow set is unchanged.
Shadow write during a take                     The take copies the set first and the register block answers
                                               afterwards, so the write reaches the new shadow set and is
                                               accepted.
``ARM`` = 1 while armed                        Refused.
Gain or offset write during a line             Applies from the next line start. A line that starts just
                                               as the write arrives may take either value (see
                                               *Assembler specification*, Stripes).
Capture arm or start during a readout          The capture starts and overwrites from record 0. Readout
                                               commands are refused (``BUSY``) until it is done.
Capture start during the SDRAM's               Accepted. The capture runs once the SDRAM is initialized and
initialization                                 records from the next line after that.
Capture read (0x03) while a capture is armed   ``BUSY``, nothing is read, and the capture goes on.
or running
``CAPTURE_BEAMLETS`` or ``CAPTURE_LINES``      Refused, the settings of the running capture are kept.
written while armed or running
Capture arm or start while a capture is armed  Refused. The capture goes on with its settings and counts.
or running
``CAPTURE_LINES`` written after a capture has  Taken for the next capture. The counts of the ended capture
ended                                          stay until the next arm or start.
Capture stop while no capture is armed or      Refused.
running
``sys`` reset during a capture or a readout    The capture ends and its counts read 0, the readout command
                                               gets no reply. Records already in the SDRAM stay readable.
Histogram start while an accumulation runs     Refused, the running accumulation is not touched.
Gain, offset or tap write while its ``det``    Accepted by the core registers. The receiver takes the values
domain is in reset                             once it leaves reset, before its first written line.
Two commands from the host in flight           Served one at a time in the order they arrive. Each reply
                                               leaves before the next command is taken.
Trigger edge while no capture is armed         Counted in ``TRIGGER_COUNT``, otherwise ignored.
Register access during a domain reset          Ends at once with ``rdata`` 4. During a ``sys`` reset no
                                               command is received at all.
Register access in the first cycle after a     Served. After a ``core`` reset the core block first clears
reset ends                                     its knot tables (``K`` x ``K`` core cycles) and answers
                                               within the bridge timeout.
Link reset in the middle of a row              That row and every row whose production began before the link
                                               was ready again are not sent. The link sends the next whole
                                               row, and the row index shows the gap.
Rows ready faster than the links carry them    A row that has not started by its send limit (see
                                               *Assembler specification*, Row scheduling) is skipped on
                                               both links and counted in ``ROWS_SKIPPED``. The row index
                                               shows the gap, and the skipped row may be the one with
                                               ``STRIPE_END``.
Two commands of one session with the same      The second is not run and gets the reply of the first.
sequence number
Open session while a command runs              The open waits until the command's reply has left. The
                                               command is recorded under the old session, and the open then
                                               forgets it. A repeat of that command names the old session
                                               and gets ``SESSION`` without running.
Open session repeated by the network, or a     A copy with the sequence number of the open that made the
late open of an earlier host run               current session gets ``OK`` and the current session again.
                                               Any other open that names an old session gets ``SESSION``
                                               and the current session. Neither changes anything.
Command of an old session after an open        ``SESSION`` with the command's own session in bytes 14 to 15,
                                               whatever its sequence number. It is not run or recorded, and
                                               the stored reply of the current session is kept.
Open session by a second host while another    The session moves, and every later command of the first host
host works                                     gets ``SESSION``. The port does not show whether the first
                                               host's last command ran before the open.
Write of ``RESET`` bit 5 (``sys``)             The reply leaves first, then ``sys`` is reset.
Write of ``RESET`` bit 7 (``eth_rx``)          The reply leaves normally. The receive front end is reset
                                               once, and a frame that arrives meanwhile is lost.
``RESET`` written during an ``osc`` reset      The new bits act when the ``osc`` reset has ended, the
                                               one-shot bits 5 and 7 included.
Both groups ask to relock in the same cycle    Order free. The core takes one first, which becomes the
while both are down                            reference, and compares the other with it.
A relock request meets the other group's loss  Order free. The request is compared with the other group if
                                               the core still sees that group up, and accepted otherwise.
=============================================  ==============================================================
