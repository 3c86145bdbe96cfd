# Four-state run in Icarus

The release asks for a short four-state run of the whole image in which no
control output is unknown after reset. Flops without a reset must start
unknown, so the run needs a simulator that does not pick initial values, and
Icarus Verilog 13 is the one installed. `make four-state` runs it outside CI.

## Why a flattened netlist

Icarus 13 does not compile the RTL. Apart from file order, it stops with
syntax errors on the named assignment patterns of `reg_reply_t` (for example
`'{rdata: REFUSED, error: 1'b1}` in `capture_control.sv`, `host_engine.sv`
and `host_registers.sv`) and on `inside` in `assembler_core.sv`. The earlier
attempt on the synthesized gate-level netlist (51 MB) did not finish
elaborating in 30 minutes (`runs/2026-12-20-netlist-smoke-test.md`).

We therefore let yosys write the image before technology mapping, which
leaves the RTL untouched: `read_slang`, `hierarchy`, `proc`, `flatten`,
`bwmuxmap` and `opt_clean`, then `write_verilog` (`flow/four_state.tcl`).
The result is a 5.2 MB flat module of 4,931 `$dff`, 35 `$aldff` and 136
memories written as behavioural Verilog, with the ECP5 primitives that the
RTL instantiates (PLLs, edge clock cells, DDR registers, DELAYF) as instances
of the models in `sim/ecp5`. Memories and multipliers stay behavioural, so
the `DP16KD` and `MULT18X18D` models are not used. `bwmuxmap` is there
because Icarus has no model of `$bwmux`.

No `opt`, `memory` or mapping pass runs, so a flop keeps an initial value
only where the RTL declares one. That is true of the oscillator logic in
`clock_reset.sv` and `edge_clock_sequencer.sv`, of the reset synchronizer
chains and of the flops of the primitive models, which the device loads at
configuration. Every other flop and every memory word starts as `x`. The
PHY reset is cut from 10 ms to 40 us with `-G PHY_RESET_CYCLES=1000`, as in
the top-level testbench.

## Stimulus and checks

The testbench (`tb/four_state/four_state_tb.sv`) drives the 25 MHz
oscillator, holds `reset_n` low for 1 us, and runs both forwarded detector
clocks at 160 MHz (half periods 3.125 and 3.126 ns) and `eth_rxc` at
125 MHz. Detector data and frame lanes, `eth_rx_ctl`, `eth_rxd` and
`trigger_in` stay at 0, SDRAM DQ is pulled down and MDIO up. No register is
accessed. The run lasts 280 us, which covers PLL lock, the edge clock
sequencing, every domain's reset release, the PHY reset and the SDRAM's
200 us power-up wait with its initialization and first refreshes.

Every group is sampled on a 1 ns grid, offset by 0.25 ns from the design's
clock edges, from the moment its domains leave reset to the end of the run.
A group whose domains never leave reset, or which gets no sample, fails.

| Group | Signals | Checked from |
|---|---|---|
| link A, link B | `link_x_clk_p`, `link_x_frame_p`, `link_x_data_p[5:0]` | end of `link_rst` and `link_ddr_rst` of that link |
| SDRAM command | `sdram_clk`, `sdram_cke`, `sdram_cs_n`, `sdram_ras_n`, `sdram_cas_n`, `sdram_we_n`, `sdram_dqm`, the 16 DQ output enables | end of `sys_rst` |
| SDRAM address | `sdram_a`, and `sdram_ba` except on a precharge of all banks | end of `sys_rst`, on samples whose command reads the address |
| PHY | `eth_txc`, `eth_tx_ctl`, `eth_txd`, `eth_mdc` | end of `sys_rst` |
| LEDs | `status_led[15:0]` | end of `core_rst`, `sys_rst` and both `det_rst` |
| resets | `core_rst`, `det_rst`, `det_ddr_rst`, `link_rst`, `link_ddr_rst`, `link_write_rst`, `sys_rst`, `sys_power_on_rst`, `sys_core_down`, `sdram_rd_rst`, `eth_rx_rst`, `eth_reset_n` | end of the board reset |

## Results

`make four-state` on commit 76d80d0 passed:

```
RESULT four_state link A: 236836 samples from 43.165 us to 280.000 us, 0 with an unknown
RESULT four_state link B: 236838 samples from 43.163 us to 280.000 us, 0 with an unknown
RESULT four_state SDRAM command: 237881 samples from 42.120 us to 280.000 us, 0 with an unknown
RESULT four_state SDRAM address: 16 samples from 42.120 us to 280.000 us, 0 with an unknown
RESULT four_state PHY: 237881 samples from 42.120 us to 280.000 us, 0 with an unknown
RESULT four_state LEDs: 235752 samples from 44.249 us to 280.000 us, 0 with an unknown
RESULT four_state resets: 279000 samples from 1.001 us to 280.000 us, 0 with an unknown
four_state: SDRAM commands seen: 1 PRECHARGE, 6 REFRESH, 1 LOAD MODE, 0 ACTIVE, 0 READ, 0 WRITE
four_state: SDRAM address unknown in 237857 samples under NOP or INHIBIT, not counted above
RESULT four_state: PASS
```

The domains left reset in this order (from the same run): `sys` power-on
42.08 us, `sys` and `sys_core_down` 42.12 us, core 42.12 us, `sdram_rd`
42.16 us, `eth_rx` 42.17 us, link DDR 42.46 us, links 43.16 us, link write
sides 43.17 us, detector DDR 43.54 us, detector logic 44.25 us, and the PHY
reset 82.10 us. yosys took 10 s, `iverilog` 2.5 minutes and the run 5
minutes 46 s on one core.

| Run | Result |
|---|---|
| before, gate-level netlist | not run, `iverilog` stopped after 30 minutes of elaboration |
| 150 us, every pin in one SDRAM group | fail, `sdram_ba` unknown on all 107,840 samples |
| 20 us | fail, no domain had left reset, every group but the resets not checked |
| 60 us, `dqm_q` without its reset (copy of the RTL) | fail, SDRAM command unknown on 17,881 of 17,881 samples |
| 280 us, address checked where the SDRAM reads it | pass |

## The unknown bank address

The first run, which checked every SDRAM pin on every sample, found
`sdram_ba` unknown from the end of the `sys` reset to the end of the run.
Its source is the readout's `read_address` in `capture_readout.sv`, which
has no reset and is loaded only when a readout is accepted. While no write
is requested the SDRAM controller takes the read address into `address`,
its bank bits become `command_bank`, and `ba_q` registers them with every
NOP. The initialization's precharge of all banks also carries it.

This is not a missing reset on a control path, so it was not changed. The
part reads BA only with ACTIVE, READ, WRITE and a single-bank PRECHARGE,
each issued for a request that has just loaded `address`, and with LOAD
MODE, where `command_bank` is forced to 0. On the device the flops start at
0 from configuration. The address group is therefore checked on the samples
whose command reads the address. In this run those were the initialization's
PRECHARGE and LOAD MODE, 16 samples, and `sdram_a` and the bank of LOAD MODE
were known on all of them.

## Not checked

The run is idle: no detector lines, no register access, no Ethernet frame,
no capture and no domain reset from the register, so the links send only
idle words, the SDRAM sees no ACTIVE, READ or WRITE, and the PHY transmits
no frame. The netlist is taken before mapping, so the LUT, carry and block
RAM cells that the device uses are not what runs here. `write_verilog`
turns a `$pmux` into a `casez`, in which an unknown select falls through to
the default, so an unknown select of such a multiplexer can be hidden. The
PHY reset is 40 us here against 10 ms in the release image.
