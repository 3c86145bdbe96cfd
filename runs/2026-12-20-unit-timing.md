# Out-of-context timing of each unit

Each unit was synthesized alone (`read_slang -v <yosys ecp5 cells_bb.v> ...;
synth_ecp5 -nowidelut -top <unit>`) and placed and routed alone with
`nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer
static --freq F`, where F is about a third above the unit's clock. The goal is
to leave each unit that much faster than its clock, because the full device
takes the margin back. The figures are from the units as they stood when they
were first committed on this date, before integration.

| Unit | Clock (goal) | fmax | LUT4 cells | FF | EBR | MULT18X18D |
|---|---|---|---|---|---|---|
| Detector receiver, one group | det 80 MHz (107) | 152.4 MHz | 1,460 | 3,290 | 0 | 8 |
| Line window control | core 90 MHz (120) | 129.2 MHz, det 242.8 / 276.4 MHz | 1,893 | 5,094 | 0 | 0 |
| Line buffer, 16 beamlets | core read (120) | 189.8 MHz (heap placer; the static placer ran past 1,700 s) | 8 | 2,304 | 64 | 0 |
| Map engine, K = 17 | core 90 MHz (120) | 146.2 MHz (141.6 / 143.8 / 143.0 on seeds 1 to 3) | 13,004 | 9,670 | 0 | 20 |
| Map engine, K = 21 | core 90 MHz (120) | 152.0 MHz (138.5 on seed 2) | 13,113 | 9,926 | 0 | 20 |
| Core register block | core 90 MHz (120) | 135.8 MHz | 2,096 | 3,198 | 2 | 0 |
| Row engine (scheduler, two gathers, 8 interpolator lanes, packers) | core 90 MHz (120) | 127.2 MHz | 18,048 | 14,672 | 0 | 56 |
| Link transmitter | core / link 120 MHz (160) | 177.8 / 162.3 MHz | 733 | | 4 | 0 |
| Statistics and link health | core 90 MHz (120), det (107) | 141.0 MHz, det 140.9 / 139.6 MHz | 3,138 | 2,008 | 16 | 0 |
| Ethernet host port | sys 125 MHz (167) | 175.2 MHz, eth_rx 241.3 MHz | 2,558 | 1,559 | 4 | 0 |
| Raw capture and SDRAM | sys 125 MHz (167) | 151.1 MHz, det 153.7 / 140.4 MHz, sdram_rd 173.7 MHz | 3,153 | 2,009 | 3 | 0 |

Every unit meets its own clock alone. The capture unit misses the one-third
goal on `sys` (151 against 167 MHz) and was left there, because its slowest
paths are in the SDRAM command sequencer, which runs at 125 MHz with margin.
The row engine, with 6 % over its 120 MHz goal, and the line window, with
8 %, have the least margin of the core units.

What went into the units to get there:

* Line window: the 32-way tag compare at each end event was replaced by a
  check that the event is for the last start minus one (from 89.9 MHz).
* Row engine: registered scheduler decisions, the fetch-window subtraction
  in its own stage, a registered arbiter grant with requests one cycle
  ahead, and one-hot pixel selects in place of 8:1 multiplexers.
* Map engine: knot-weight products in registered DSPs, only 25 or 21 bits of
  X and Y carried after the accumulators, a registered issue enable, and the
  quad FIFO issued against credits.
* Host port: seven rounds, from 107 MHz on `sys` and 124 MHz on `eth_rx`.

Not checked here: the units together, and any path between units. The full
place and route is recorded separately.
