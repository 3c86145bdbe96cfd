# Four-state run under traffic

The four-state run now carries the traffic of a top-level case. Verilator runs
`four_state_traffic_k21` in the top-level testbench and records every change of
the board's inputs to the design, with its time to the femtosecond. Icarus 13
then replays those pins into the 21-knot image that yosys writes before
technology mapping (`flow/four_state.tcl`, unchanged), and checks that no
control output, and no data pin while data is present, is unknown from the end
of its domain's reset on. `make four-state` records the case, builds the image
and runs the replay outside CI.

## Why a replay

The traffic models already exist in the C++ testbench: detector lines with
headers and CRC at the bit level from two drifting clocks, the Ethernet host
with ARP, UDP, FCS checks and the replay rule, and the SDRAM model with its
timing checks. Writing them again in SystemVerilog would have given a second
set of models to trust, and Icarus does not compile the SDRAM model either
(unpacked structs and `inside`). With a replay, Icarus sees exactly the inputs
under which the case passed bit for bit, so the traffic is known to be
meaningful.

A replay stays consistent with the design only while both simulations give the
same answers at the same times. Both compile the same PLL, edge clock, DDR and
delay models of `sim/ecp5`, so the internal clocks follow the recorded
oscillator and forwarded clock edges in both. The Verilator image runs at
1 fs precision (the PLL model's), the recording keeps every time in fs, and the
replay module runs at 1 fs, so every edge lands on the same femtosecond. The
testbench changes some inputs after the design's edges of a time step (in a
second evaluation of that step), and those are written 1 fs later so that
Icarus applies them after the edges too. The SDRAM's data bus is recorded as
the FPGA pins see it, after the board delays, so the replay needs no SDRAM
model. MDIO is left open in both, and an undriven DQ reads 0 in both.

The replay is checked against Verilator: 20 ps after every recorded change of
the link or PHY outputs, Icarus' pins must be equal wherever they are known.
In the final run 131,092 changes were compared and none differed. An earlier
replay of `identity_k21` compared 122,186 changes with none differing.

The recording costs nothing when it is off: `--record STEM` opens the two files
(`STEM.inputs`, `STEM.outputs`), and without it the evaluation wrapper only
tests a null pointer. It needs a case over Ethernet, because the `sys` master of
the other cases forces the host port's request inside the design.

## The case

`four_state_traffic_k21` runs every register access over Ethernet at the
6.5 us line period, so the resets act a microsecond or two after their period.
The `sys` reset comes first because the SDRAM waits 200 us after it before a
capture may start. The detector resets come while no stripe is active, so that
only the relock counters see them.

| Time (write issued) | Event | Seen by the rows |
|---|---|---|
| 116 us | gain and offset of the 16 beamlets loaded, no stripe yet | |
| period 0 | first stripe (SID 0x0281, 6 rows from period 4) armed with L0, NL, NR, SID, PY and ARM only | |
| 129.3 us | `sys` reset, one-shot, `RESET` read 0 after it | none |
| period 3 | capture of beamlets 3 and 12 armed | |
| 174.8 us to 181.3 us | `core` reset while the packet of row 1 is on the wire, ID read after it | rows 1 to 5 never sent |
| 187.8 us | `eth_rx` reset, one-shot | none |
| 200.8 us to 207.3 us | `det_a` reset, no stripe active | group A relocks |
| 213.8 us to 220.3 us | `det_b` reset, no stripe active | group B relocks |
| period 16 | second stripe (SID 0x0282, 26 rows from period 20) armed the same way | |
| 272.3 us | `osc` reset, one-shot | none |
| 291.8 us to 304.8 us | `link_a` reset, `STATUS` read after it | 4 rows not sent on link A |
| 330.8 us to 343.8 us | `link_b` reset, `STATUS` read after it | 4 rows not sent on link B |
| 356.8 us | `trigger_in`, 3 lines of beamlets 3 and 12 captured | none |
| 389.3 us to 402.3 us | `sdram_rd` reset | none |
| 470 us to 525 us | statistics, capture records and `SYS_STATUS` read over Ethernet | |

The case passes bit for bit on the RTL in the Verilator testbench
(`make tb-run CASE=tests/cases/four_state_traffic_k21`, 695 us simulated, 11 s),
with 23 rows checked on each link, 22 of them from the second stripe, 6 capture
records in the SDRAM model and over Ethernet, and every domain entering reset
as the case says (`core`, `det_a`, `det_b`, `sys`, `osc` once, `link_a`,
`link_b`, `sdram_rd`, `eth_rx` twice, once more through the `core` or `sys`
reset). The recording run cuts the drain after the traffic to 30 us
(`--drain 30`), because the rows lost to the link resets never come and every
other row is in by then, so the replay is 524.8 us long.

## Signals checked

Every group is sampled on a 1 ns grid 0.25 ns off the whole nanosecond, from
the first end of the resets of its domains to the end of the replay, through
every later reset. A group that never leaves reset or gets no sample fails.

| Group | Signals | Sampled | From |
|---|---|---|---|
| link A control, link B control | `link_x_clk_p`, `link_x_frame_p` | always | end of `link_rst` and `link_ddr_rst` of that link |
| link A data, link B data | `link_x_data_p[5:0]` | data present: the frame pair was high within the last 9 ns (every packet word has a frame bit set among its four) | as above |
| SDRAM control | `sdram_clk`, `sdram_cke`, `sdram_cs_n`, `sdram_ras_n`, `sdram_cas_n`, `sdram_we_n`, `sdram_dqm`, the 16 DQ output enables | always | end of `sys_rst` |
| SDRAM address | `sdram_a`, and `sdram_ba` except on a precharge of all banks | where the command reads the address | end of `sys_rst` |
| SDRAM write data | `sdram_dq` in the bytes whose DQM is low | at each `sdram_clk` rising edge of a WRITE burst, on the sample before the edge, burst length from LOAD MODE | end of `sys_rst` |
| PHY control | `eth_txc`, `eth_tx_ctl`, `eth_mdc`, `eth_reset_n`, the MDIO enable, MDIO while enabled | always | end of `sys_rst` |
| PHY data | `eth_txd` | `eth_tx_ctl` high | end of `sys_rst` |
| LEDs | `status_led[15:0]` | always | end of `core_rst`, `sys_rst` and both `det_rst` |
| resets | `core_rst`, `det_rst`, `det_ddr_rst`, `link_rst`, `link_ddr_rst`, `link_write_rst`, `sys_rst`, `sys_power_on_rst`, `sys_core_down`, `sdram_rd_rst`, `eth_rx_rst`, `eth_reset_n`, `osc_resetting` | always | end of the board reset |
| reset inputs | the synchronizer inputs of the resets and `startup_done` | always | end of the board reset |

The run also fails when any of the nine domains of the `RESET` register is not
seen to enter reset again after its first release, when a recording line
cannot be parsed, or when the replay ends before both files are read.

## Findings

The first replay of `identity_k21` and the first run of the case each found
two unknowns that the checks of the idle image could not see.

**Unused port of the blend.** The first row after power-on left link A with
unknown data for 666 samples (about 80 words, the span of beamlet 0 up to its
first seam), in `identity_k21` at 309.38 us and in the case at 166.83 us. A
quad of a single beamlet leaves the other port of each lane unused and gives it
weight 0 in the blend, but its held pixels (`hold_pixel` in `gather.sv`) still
reach the interpolator. No fetch had written them since power-on, and in
four-state arithmetic `x * 0` is `x`, so the blend carried the unknown into
the packet. On the device the value does not matter, since the blend is exact
for any pixel of weight 0 (`h = 32 v0 + 8192` for weight 0 and `32 v1 + 8192`
for weight 32), so the output was right but rested on values that no fetch had
written.

An initial value of 0 on `hold_pixel` alone did not help. The flops were
unknown again before the first row, because at the first core edges, before the
`core` reset has cleared the step pipeline, their capture enables (`d_capture`)
come from an unknown `c_step.valid`. Commit 8dc6f5a then zeroed the pixels of
an unused port at the gather's output instead. That passed every check, but it
added 696 LUT4 in synthesis (33,546 against 32,850), although the row engine
alone still routed at 140.29 MHz against 141.30 MHz before. Commit 4151aa5
replaces it with initial values of 0 on `hold_pixel`, `d_capture` and `c_step`,
which the device loads at configuration and which cost no logic.

**Counts that start from configuration.** `SATURATED` and `HEADER_ERRORS` were
unknown from the first det clock edge, and the replies of the statistics reads
carried them (PHY data unknown on 128 samples at 508.59 us of the case, and at
486.10 us of `identity_k21`). Their det-side counts (`count_crossing.sv`) have no
reset and start from their configuration value, but the first edge adds
`corrected_valid && saturated` and `header_error` of the receiver, whose flops
are unknown until the det reset first clears them, one edge too late for the
counts. On the device every flop
starts at 0, so the counts were right, but they depended on the configuration
value of flops that the RTL gives none. `corrected_valid` and `header_error`
in `det_receiver.sv` now declare an initial value of 0.

Lint passes on both knot grids. All 89 committed cases passed on the RTL of
commit 8dc6f5a (`make tb-run` on every case, both knot grids, 17 minutes on one
core), and again on that of commit 4151aa5 (12 minutes). Synthesis of the
21-knot image at commit 4151aa5 gives the cell counts of release 2.0 again
(32,850 LUT4, 6,645 carry cells, 50,347 flip-flops, 97 DP16KD, 92
MULT18X18D). The image has not been placed and routed with these changes.

Two unknowns are left as they are and are reported but not counted. The FPGA
drives DQ between write bursts with the unknown data of its output register,
which the part ignores, and the bank address is unknown under NOP until the
first readout, as in the idle run.

## Results

`make four-state` passed with the same figures on the RTL of commit 8dc6f5a
(twice, the second time with the testbench of commit 9a20067) and on that of
commit 4151aa5:

```
RESULT four_state link A data: 130387 samples from 42.668 us to 524.847 us, 0 with an unknown
RESULT four_state SDRAM write data: 816 samples from 41.622 us to 524.847 us, 0 with an unknown
RESULT four_state outputs against Verilator: 131092 changes compared, 0 differ, 0 not compared because unknown
four_state: SDRAM commands seen: 90 PRECHARGE, 27 REFRESH, 1 LOAD MODE, 89 ACTIVE, 102 READ, 102 WRITE
RESULT four_state: PASS
```

| Group | Samples | From | Unknown |
|---|---|---|---|
| link A control | 482,180 | 42.668 us | 0 |
| link B control | 482,182 | 42.666 us | 0 |
| link A data (present) | 130,387 | 42.668 us | 0 |
| link B data (present) | 130,359 | 42.666 us | 0 |
| SDRAM control | 483,226 | 41.622 us | 0 |
| SDRAM address (read by the command) | 3,072 | 41.622 us | 0 |
| SDRAM write data (burst edges) | 816 | 41.622 us | 0 |
| PHY control | 483,226 | 41.622 us | 0 |
| PHY data (present) | 48,687 | 41.622 us | 0 |
| LEDs | 481,096 | 43.752 us | 0 |
| resets | 524,347 | 0.501 us | 0 |
| reset inputs | 524,347 | 0.501 us | 0 |

The replay ended at 524.847 us after 700,189 input and 131,092 output lines.
The domains entered reset again as in Verilator: `core`, `det_a`, `det_b`,
`sys`, `sys_core_down` and `osc` once, both links, their write sides, `sdram_rd`
and `eth_rx` twice. The link and PHY data pins were also known on every sample
outside their packets and frames. The 816 write data samples are the 102 WRITE
bursts of 8 words of the capture's six records, and the one LOAD MODE is the
initialization after the `sys` reset. Between bursts the FPGA drove unknown DQ
data at 3,618 `sdram_clk` edges, and the bank address was unknown on 417,960
samples under NOP or INHIBIT, neither counted as above.

| Run | Result |
|---|---|
| replay of `identity_k21`, RTL of 9a327fe | fail: link A data unknown on 667 samples (counted on every sample) of the first row from 309.379 us, PHY data on 128 from 486.101 us; 122,186 output changes compared, 0 differ |
| the case, initial value on `hold_pixel` only | fail: link A data unknown on 666 samples from 166.832 us, PHY data on 128 from 508.589 us; 130,442 compared, 0 differ, 650 not compared because unknown |
| the case, RTL of 8dc6f5a (unused port zeroed) | pass, as above |
| the case, RTL of 4151aa5 (initial values in the gather) | pass, as above |

The first replay also checked DQ wherever its output enable was on, and found
it unknown on every such sample after the SDRAM initialization. The part takes
DQ only with a write, so the qualifier became the edges of the write bursts.

## Planted unknown

`make four-state-planted` (run on the RTL of commit 8dc6f5a) forces link A's payload CRC (`payload_crc` of the
link transmitter) unknown at 320 us for 8 us, while the second stripe runs, and
stops the replay at 330 us. The trailer of the packet on the wire goes out
unknown, and the check fails as it must:

```
four_state: 320.000 us link A payload CRC forced unknown for 8 us
four_state: 321.670 us link A data xxxx00
RESULT four_state link A data: 38531 samples from 42.668 us to 330.001 us, 18 with an unknown
RESULT four_state outputs against Verilator: 48545 changes compared, 0 differ, 15 not compared because unknown
RESULT four_state planted unknown: caught
```

The target requires the failing verdict and the link A data line. A replay cut
short by `+stop_us` never passes, so the verdict alone would not show the plant.

A first plant forced link A's framer state unknown for one link cycle. No pin
went unknown, because the flattened image decodes the state in `casez`
statements, which fall through to their default on an unknown select, and the
framer went on in a wrong but known state. The comparison with Verilator caught
it instead (7,131 of 48,560 output changes differed), so that run failed too,
but not through the unknown check. This is the `casez` limit that the idle run
noted, seen on a control flop.

## Wall times

| Step | Wall time, one core |
|---|---|
| Verilator recording of the case (524.8 us) | 7 to 10 s |
| yosys flattening and `iverilog` | about 1 minute |
| replay of the case in Icarus | 14 min 21 s and 15 min 19 s alone, 19 min 37 s beside another replay |
| replay of `identity_k21` (502 us) | 11 min 13 s |
| `make four-state-planted` (330 us) | 7 min 53 s to 9 min 57 s |


## On the RTL of release 2.1

The runs above are of commit 4151aa5, which does not have the receiver hold
of the header cut fixes. `make four-state` and `make four-state-planted` ran
again in a fresh clone of eb21603, the release 2.1 commit, with a new
recording of `four_state_traffic_k21`. Every group passed with the sample
counts above, every domain was reset again, and the outputs matched the
recording:

```
RESULT four_state link A data: 130387 samples from 42.668 us to 524.847 us, 0 with an unknown
RESULT four_state SDRAM write data: 816 samples from 41.622 us to 524.847 us, 0 with an unknown
RESULT four_state PHY data: 48687 samples from 41.622 us to 524.847 us, 0 with an unknown
RESULT four_state outputs against Verilator: 131092 changes compared, 0 differ, 0 not compared because unknown
RESULT four_state: PASS
```

## Not checked

The data pins are checked only where data is present. The link qualifier is
taken at the pins, so a word with an unknown frame nibble is caught by the
control group rather than placed. Inside the design only the reset
synchronizer inputs are checked for the optimism of asynchronous resets, and
no internal state of a domain is checked. The case resets each domain once,
not in every state, and the resets over Ethernet cannot be placed on a given
cycle, so the access in the first cycle after a reset is made by the reset
cases of the sys master and not here. No row is in production during the
detector resets, so the loss of a group under a running stripe is not replayed.
The netlist is taken before mapping, so the LUT, carry and block RAM cells are
not what runs, and an unknown select of a `casez` from a `$pmux` falls through
to its default. The PHY reset is 40 us against 10 ms. The replay depends on the
recording: a change of the RTL or the testbench needs a new recording, which
`make four-state` makes whenever the Verilator image or the case is newer.
