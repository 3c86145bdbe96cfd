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
`trigger_in` stay at 0, SDRAM DQ is pulled down and MDIO up. The first
250 us cover PLL lock, the edge clock sequencing, every domain's reset
release, the PHY reset and the SDRAM's 200 us power-up wait with its
initialization and first refreshes. From 250 us the testbench takes over
the host port's bus outputs and resets each domain alone through the
`RESET` register: `core`, `det_a`, `det_b`, `link_a`, `link_b`, `sdram_rd`
and `eth_rx` held for 5 us with 10 us between them, then a `sys` reset and
an `osc` reset. The run ends at 400 us.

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
| reset inputs | the synchronizer inputs of the resets above (`core_hold`, `sys_hold`, `sdram_rd_hold`, `eth_rx_hold`, `det_logic_reset`, `link_pair_reset`, `det_edge_hold`, `link_edge_hold`) and `startup_done` | end of the board reset |

Every reset that a register write gives must also be seen to assert again,
or the run fails.

The reset inputs are checked apart because a flop with an unknown
asynchronous reset takes its clocked branch in simulation (`if (rst)` is
false for `x`). An unknown `rst_in` of `reset_sync` therefore never shows at
its output, and the resets group alone cannot see it.

## Results

`make four-state` passed with the same figures on commits 4452706 and
f04e8f3:

```
RESULT four_state link A: 356836 samples from 43.165 us to 400.000 us, 0 with an unknown
RESULT four_state link B: 356838 samples from 43.163 us to 400.000 us, 0 with an unknown
RESULT four_state SDRAM command: 357881 samples from 42.120 us to 400.000 us, 0 with an unknown
RESULT four_state SDRAM address: 16 samples from 42.120 us to 400.000 us, 0 with an unknown
RESULT four_state PHY: 357881 samples from 42.120 us to 400.000 us, 0 with an unknown
RESULT four_state LEDs: 355752 samples from 44.249 us to 400.000 us, 0 with an unknown
RESULT four_state resets: 399000 samples from 1.001 us to 400.000 us, 0 with an unknown
RESULT four_state reset inputs: 399000 samples from 1.001 us to 400.000 us, 0 with an unknown
four_state: SDRAM commands seen: 1 PRECHARGE, 16 REFRESH, 1 LOAD MODE, 0 ACTIVE, 0 READ, 0 WRITE
RESULT four_state: PASS
```

The domains first left reset in this order: `sys` power-on 42.08 us, `sys`
and `sys_core_down` 42.12 us, core 42.12 us, `sdram_rd` 42.16 us, `eth_rx`
42.17 us, link DDR 42.46 us, links 43.16 us, link write sides 43.17 us,
detector DDR 43.54 us, detector logic 44.25 us, and the PHY reset 82.10 us.
The register writes then asserted the core and detector resets once each,
both link resets twice (their own and the core's), `sdram_rd` and `eth_rx`
twice (their own and the `sys` reset's) and `sys` once. yosys took 10 s,
`iverilog` 2.5 minutes and the run 9 to 10 minutes on one core.

| Run | Result |
|---|---|
| before, gate-level netlist | not run, `iverilog` stopped after 30 minutes of elaboration |
| 150 us, every pin in one SDRAM group | fail, `sdram_ba` unknown on all 107,840 samples |
| 20 us | fail, no domain had left reset, every group but the resets not checked |
| 60 us, `dqm_q` without its reset (copy of the RTL) | fail, SDRAM command unknown on 17,881 of 17,881 samples |
| 280 us, idle, address checked where the SDRAM reads it (commit 76d80d0) | pass |
| 400 us, register resets and reset inputs, RTL of commit 76d80d0 | fail, reset inputs unknown on 357,900 samples, no register reset took effect |
| 400 us, register resets and reset inputs, commits 4452706 and f04e8f3 | pass |

## The unknown domain reset requests

The first 400 us run found every domain hold in `clock_reset.sv` unknown
from the end of the start-up count (42.10 us) to the end of the run, and no
register reset reached its domain, while the reset outputs themselves stayed
known (the first bit of the vector was padding):

```
four_state: 42.101 us reset inputs 0xx11111111001
RESULT four_state reset inputs: 399000 samples from 1.001 us to 400.000 us, 357900 with an unknown
four_state: core reset was not asserted again by the register
```

The reset register bits (`reset_held` and the pulses in `regbus_bridge.sv`)
are `sys` flops that are cleared by `sys_rst`, so they are unknown until the
`sys` PLL runs. The oscillator logic samples them from the start. An unknown
`RESET_OSC` bit loaded `osc_count` with an unknown, and the count has no
reset and only counts down from itself, so `osc_resetting` stayed unknown
and with it `request_seen`, `sys_count` and every hold built from them. On
the device the `sys` flops start at 0 from configuration, so the image
works, but it depended on the configuration values of another domain whose
reset comes later.

We count this as a missing reset on a control path and fixed it in commit
173052c: `request_last`, `osc_count`, `request_seen` and `sys_count` are held
clear until `startup_done` rises. By then the `sys` clock has run in reset
for over 35 us, and every domain is held until then anyway, so nothing
changes after start-up. Lint passed, and `make sim-ci` (the CI cases and
the self-tests) gave 45 passed and 1 failed, the failure being `core_error_codes`,
which fails without the change too.

The first passing run of 280 us had not seen this. It checked the reset
outputs only, which stay known for the reason given above, and it made no
register reset.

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

Apart from the `RESET` register writes the run is idle: no detector lines,
no other register access, no Ethernet frame and no capture, so the links send
only idle words, the SDRAM sees no ACTIVE, READ or WRITE, and the PHY
transmits no frame. Only the inputs of the domain reset synchronizers are
checked for the optimism of asynchronous resets in simulation, not those of
other reset flops. The netlist is taken before mapping, so the LUT, carry and block
RAM cells that the device uses are not what runs here. `write_verilog`
turns a `$pmux` into a `casez`, in which an unknown select falls through to
the default, so an unknown select of such a multiplexer can be hidden. The
PHY reset is 40 us here against 10 ms in the release image.
