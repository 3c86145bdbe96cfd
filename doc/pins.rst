Pins and banks
==============

The assembler uses 145 of the 365 balls of the LFE5U-85F in CABGA756. The
LVDS interfaces sit on the left and right sides, where the banks have true
differential outputs and input termination, and every other interface sits on
3.3 V banks at the top and bottom. Bank 8 carries only the configuration
flash.

=====  ======  =====  ==========================================================
Bank   Side    VCCIO  Contents
=====  ======  =====  ==========================================================
6      left    2.5 V  detector group A: 8 data, frame and forwarded clock pairs
7      left    2.5 V  comparator link A: 6 data, frame and clock pairs
3      right   2.5 V  detector group B, and the frame pair of comparator link B
2      right   2.5 V  comparator link B: 6 data and clock pairs
0      top     3.3 V  SDRAM, 39 signals
1      top     3.3 V  RGMII, MDC, MDIO, PHY reset and the 25 MHz oscillator
4      bottom  3.3 V  trigger input, external reset and 16 status LEDs
=====  ======  =====  ==========================================================

Differential pairs
------------------

Every LVDS pair is an A/B pair of a left or right bank. The top-level port
carries the ``_p`` name and is placed on the A (true) ball, and the B ball is
its complement, which the tools take with it. The detector inputs use the
on-chip 100-ohm termination (``DIFFRESISTOR=100``), so the board needs no
termination resistors at the FPGA. The comparator links use the true LVDS
output drivers, which exist only on A/B pairs. The pairs that hold a bank's
VREF pin or a PLL input are left unused.

Each detector group's forwarded clock lands on the bank's ``PCLKT6_1`` or
``PCLKT3_1`` pair. These pins have a dedicated route to the ECLKSYNCB blocks
of their side, so the 160 MHz clock reaches its edge clock without passing
through the fabric.

Edge clocks
-----------

Each side has two clock dividers, and the one at index 0 only takes edge
clock 0 while the one at index 1 only takes edge clock 1, so the detector and
the link of a side must use different edge clock indices. nextpnr gives the
first edge clock of every bank index 0, so two measures are needed. On the
left, link A's PLL output passes through the edge clock bridge, whose
synchronizer drives edge clock 1 of banks 6 and 7. On the right the bridge
only reaches edge clock 0, so link B's frame pair sits in bank 3 next to
detector B. Link B's edge clock is then promoted first and takes index 0 in
banks 2 and 3, and detector B takes index 1 in bank 3.

========  ==================  =====================================  =========
Domain    Edge clock source   Edge clock                             Divider
========  ==================  =====================================  =========
det_a     PCLKT6_1 pair       ECLKSYNC0_BK6, bank 6 ECLK0            CLKDIV_L0
link_a    upper-left PLL      bridge, BRGECLKSYNC1, bank 7 ECLK1     CLKDIV_L1
link_b    upper-right PLL     ECLKSYNC0_BK2, banks 2 and 3 ECLK0     CLKDIV_R0
det_b     PCLKT3_1 pair       ECLKSYNC1_BK3, bank 3 ECLK1            CLKDIV_R1
========  ==================  =====================================  =========

The right-hand assignment depends on the order in which nextpnr meets the
clocks. If it changes, packing stops with an edge clock routing error rather
than building a wrong design.

Clock pins
----------

The 25 MHz oscillator lands on ``PCLKT1_0`` in bank 1, which is a dedicated
reference input of the upper-right PLL. The upper-left and lower-left PLLs
take it over the primary clock network. The PHY receive clock lands on
``PCLKT1_1``.

Drive strength and slew
-----------------------

SDRAM and RGMII transmit pins run at 125 MHz and use 8 mA with fast slew.
MDC, MDIO and the PHY reset are slow, so they use 4 mA with slow slew. The
LEDs use 8 mA with slow slew. The trigger input has a pull-down, so an
unplugged trigger cable reads as no trigger, and the external reset has a
pull-up. SDRAM data pins have a weak pull-down to keep them from floating
while neither side drives them, and MDIO has a pull-up beside the board's
own.

Pin table
---------

The table is written by ``scripts/pinplan.py`` from the Trellis database,
together with ``constraints/assembler.lpf``. The script checks that every
ball is bonded in CABGA756, is not a configuration pin, lies in its planned
bank and is used once, that LVDS sits only in 2.5 V banks and on the A ball
of an A/B pair, that single-ended pins sit only in 3.3 V banks, and that every
input clock has a ``PCLKT`` pin. nextpnr accepts the bank voltage lines of
the LPF without checking them, so this script is the only check of the bank
voltages. ``scripts/pinplan.py --check`` fails when either file differs from
what the script would write.

.. generated pin table begins here

================  =====  ====  ==========  ====  ======  ==========  ====================================================
Port              Dir    Ball  Complement  Bank  Site    Function    Settings
================  =====  ====  ==========  ====  ======  ==========  ====================================================
det_a_clk_p       in     P5    P4          6     PL47A   PCLKT6_1    IO_TYPE=LVDS DIFFRESISTOR=100
det_a_frame_p     in     R6    T6          6     PL50A   GR_PCLK6_0  IO_TYPE=LVDS DIFFRESISTOR=100
det_a_data_p[0]   in     R4    T5          6     PL53A   -           IO_TYPE=LVDS DIFFRESISTOR=100
det_a_data_p[1]   in     P2    P3          6     PL59A   -           IO_TYPE=LVDS DIFFRESISTOR=100
det_a_data_p[2]   in     N1    P1          6     PL62A   -           IO_TYPE=LVDS DIFFRESISTOR=100
det_a_data_p[3]   in     R1    T2          6     PL65A   -           IO_TYPE=LVDS DIFFRESISTOR=100
det_a_data_p[4]   in     T1    U1          6     PL68A   -           IO_TYPE=LVDS DIFFRESISTOR=100
det_a_data_p[5]   in     Y7    Y6          6     PL71A   -           IO_TYPE=LVDS DIFFRESISTOR=100
det_a_data_p[6]   in     Y4    W4          6     PL74A   -           IO_TYPE=LVDS DIFFRESISTOR=100
det_a_data_p[7]   in     AB5   AB6         6     PL77A   -           IO_TYPE=LVDS DIFFRESISTOR=100
det_b_clk_p       in     P28   P29         3     PR47A   PCLKT3_1    IO_TYPE=LVDS DIFFRESISTOR=100
det_b_frame_p     in     R29   T28         3     PR53A   -           IO_TYPE=LVDS DIFFRESISTOR=100
det_b_data_p[0]   in     P31   P30         3     PR59A   -           IO_TYPE=LVDS DIFFRESISTOR=100
det_b_data_p[1]   in     N32   P32         3     PR62A   -           IO_TYPE=LVDS DIFFRESISTOR=100
det_b_data_p[2]   in     R32   T31         3     PR65A   -           IO_TYPE=LVDS DIFFRESISTOR=100
det_b_data_p[3]   in     T32   U32         3     PR68A   -           IO_TYPE=LVDS DIFFRESISTOR=100
det_b_data_p[4]   in     Y26   Y27         3     PR71A   -           IO_TYPE=LVDS DIFFRESISTOR=100
det_b_data_p[5]   in     Y29   W29         3     PR74A   -           IO_TYPE=LVDS DIFFRESISTOR=100
det_b_data_p[6]   in     AB28  AB27        3     PR77A   -           IO_TYPE=LVDS DIFFRESISTOR=100
det_b_data_p[7]   in     AD27  AE27        3     PR80A   -           IO_TYPE=LVDS DIFFRESISTOR=100
link_a_data_p[0]  out    D4    E4          7     PL14A   -           IO_TYPE=LVDS
link_a_data_p[1]  out    B1    C2          7     PL17A   -           IO_TYPE=LVDS
link_a_data_p[2]  out    F3    E3          7     PL20A   -           IO_TYPE=LVDS
link_a_data_p[3]  out    H2    H3          7     PL26A   -           IO_TYPE=LVDS
link_a_data_p[4]  out    K2    J1          7     PL29A   -           IO_TYPE=LVDS
link_a_data_p[5]  out    L2    L3          7     PL32A   -           IO_TYPE=LVDS
link_a_clk_p      out    F2    E1          7     PL23A   -           IO_TYPE=LVDS
link_a_frame_p    out    H6    H5          7     PL35A   -           IO_TYPE=LVDS
link_b_data_p[0]  out    D29   E29         2     PR14A   -           IO_TYPE=LVDS
link_b_data_p[1]  out    B32   C31         2     PR17A   -           IO_TYPE=LVDS
link_b_data_p[2]  out    F30   E30         2     PR20A   -           IO_TYPE=LVDS
link_b_data_p[3]  out    H31   H30         2     PR26A   -           IO_TYPE=LVDS
link_b_data_p[4]  out    K31   J32         2     PR29A   -           IO_TYPE=LVDS
link_b_data_p[5]  out    L31   L30         2     PR32A   -           IO_TYPE=LVDS
link_b_clk_p      out    F31   E32         2     PR23A   -           IO_TYPE=LVDS
link_b_frame_p    out    R27   T27         3     PR50A   GR_PCLK3_0  IO_TYPE=LVDS
sdram_dq[0]       inout  A2    -           0     PT6A    -           IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN
sdram_dq[1]       inout  A3    -           0     PT6B    -           IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN
sdram_dq[2]       inout  A4    -           0     PT9A    -           IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN
sdram_dq[3]       inout  A5    -           0     PT9B    -           IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN
sdram_dq[4]       inout  D7    -           0     PT11A   -           IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN
sdram_dq[5]       inout  C7    -           0     PT11B   -           IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN
sdram_dq[6]       inout  B7    -           0     PT13A   -           IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN
sdram_dq[7]       inout  A7    -           0     PT13B   -           IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN
sdram_dqm[0]      out    F8    -           0     PT15A   -           IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST
sdram_a[0]        out    E8    -           0     PT15B   -           IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST
sdram_a[1]        out    D8    -           0     PT18A   -           IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST
sdram_a[2]        out    C8    -           0     PT18B   -           IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST
sdram_a[3]        out    B8    -           0     PT20A   -           IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST
sdram_a[4]        out    A8    -           0     PT20B   -           IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST
sdram_a[5]        out    F9    -           0     PT22A   -           IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST
sdram_a[6]        out    D9    -           0     PT22B   -           IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST
sdram_a[7]        out    C9    -           0     PT24A   -           IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST
sdram_a[8]        out    A9    -           0     PT24B   -           IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST
sdram_a[9]        out    F10   -           0     PT27A   -           IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST
sdram_a[10]       out    E10   -           0     PT27B   -           IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST
sdram_a[11]       out    D10   -           0     PT29A   -           IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST
sdram_a[12]       out    C10   -           0     PT29B   -           IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST
sdram_ba[0]       out    B10   -           0     PT31A   -           IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST
sdram_ba[1]       out    A10   -           0     PT31B   -           IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST
sdram_clk         out    F11   -           0     PT33A   -           IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST
sdram_cke         out    E11   -           0     PT33B   -           IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST
sdram_cs_n        out    D11   -           0     PT36A   -           IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST
sdram_ras_n       out    C11   -           0     PT36B   -           IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST
sdram_cas_n       out    B11   -           0     PT38A   -           IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST
sdram_we_n        out    A11   -           0     PT38B   -           IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST
sdram_dqm[1]      out    F13   -           0     PT40A   -           IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST
sdram_dq[8]       inout  D13   -           0     PT40B   -           IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN
sdram_dq[9]       inout  C13   -           0     PT42A   -           IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN
sdram_dq[10]      inout  A13   -           0     PT42B   -           IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN
sdram_dq[11]      inout  F14   -           0     PT45A   -           IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN
sdram_dq[12]      inout  E14   -           0     PT45B   -           IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN
sdram_dq[13]      inout  D14   -           0     PT47A   -           IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN
sdram_dq[14]      inout  C14   -           0     PT47B   -           IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN
sdram_dq[15]      inout  B14   -           0     PT49A   -           IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN
clk_25m           in     A18   -           1     PT71A   PCLKT1_0    IO_TYPE=LVCMOS33 PULLMODE=NONE
eth_rxc           in     E17   -           1     PT69A   PCLKT1_1    IO_TYPE=LVCMOS33 PULLMODE=NONE
eth_txc           out    A19   -           1     PT76A   -           IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST
eth_tx_ctl        out    B19   -           1     PT76B   -           IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST
eth_txd[0]        out    C19   -           1     PT78A   -           IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST
eth_txd[1]        out    D19   -           1     PT78B   -           IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST
eth_txd[2]        out    E19   -           1     PT80A   -           IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST
eth_txd[3]        out    F19   -           1     PT80B   -           IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST
eth_rx_ctl        in     A20   -           1     PT83A   -           IO_TYPE=LVCMOS33 PULLMODE=NONE
eth_rxd[0]        in     C20   -           1     PT83B   -           IO_TYPE=LVCMOS33 PULLMODE=NONE
eth_rxd[1]        in     D20   -           1     PT85A   -           IO_TYPE=LVCMOS33 PULLMODE=NONE
eth_rxd[2]        in     F20   -           1     PT85B   -           IO_TYPE=LVCMOS33 PULLMODE=NONE
eth_rxd[3]        in     A22   -           1     PT87A   -           IO_TYPE=LVCMOS33 PULLMODE=NONE
eth_mdc           out    B22   -           1     PT87B   -           IO_TYPE=LVCMOS33 DRIVE=4 SLEWRATE=SLOW
eth_mdio          inout  C22   -           1     PT89A   -           IO_TYPE=LVCMOS33 DRIVE=4 SLEWRATE=SLOW PULLMODE=UP
eth_reset_n       out    D22   -           1     PT89B   -           IO_TYPE=LVCMOS33 DRIVE=4 SLEWRATE=SLOW
trigger_in        in     AM28  -           4     PB96A   -           IO_TYPE=LVCMOS33 PULLMODE=DOWN
reset_n           in     AM29  -           4     PB96B   -           IO_TYPE=LVCMOS33 PULLMODE=UP
status_led[0]     out    AL28  -           4     PB98A   -           IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW
status_led[1]     out    AK28  -           4     PB98B   -           IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW
status_led[2]     out    AK32  -           4     PB101A  -           IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW
status_led[3]     out    AJ32  -           4     PB101B  -           IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW
status_led[4]     out    AM30  -           4     PB103A  -           IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW
status_led[5]     out    AL30  -           4     PB103B  -           IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW
status_led[6]     out    AK31  -           4     PB105A  -           IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW
status_led[7]     out    AJ31  -           4     PB105B  -           IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW
status_led[8]     out    AM31  -           4     PB107A  -           IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW
status_led[9]     out    AL32  -           4     PB107B  -           IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW
status_led[10]    out    AG28  -           4     PB110A  -           IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW
status_led[11]    out    AG29  -           4     PB110B  -           IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW
status_led[12]    out    AJ28  -           4     PB112A  -           IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW
status_led[13]    out    AH28  -           4     PB112B  -           IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW
status_led[14]    out    AH30  -           4     PB114A  -           IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW
status_led[15]    out    AG30  -           4     PB114B  -           IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW
================  =====  ====  ==========  ====  ======  ==========  ====================================================

.. generated pin table ends here
