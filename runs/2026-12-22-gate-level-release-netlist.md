# Gate-level runs on the release netlist

Until now the gate-level smoke test ran on a netlist of its own, synthesized
with the PHY reset cut to 40 us by a top-level parameter, and only the first
rows of `identity_k21`. We now simulate the netlist that place and route
reads, with its 10 ms PHY reset, and run six 21-knot cases on it in full,
every row of both links compared. The target is `make tb-netlist`, outside
CI.

## The netlist

`make synth` writes `build/synth/k21/assembler_top.json`, and
`flow/netlist.tcl` now reads that JSON and writes it out as Verilog, with no
second synthesis. Before writing, every net is kept and the host port's
forced request nets are made the names that the cells connect to, as before.
The script counts the cells before and after and stops when they differ. The
count was seen to stop it once, on a two-LUT JSON with an `opt_clean -purge`
planted before the renaming, which removed the unused LUT.

The JSON of this synthesis (RTL of release 2.0, commit 9a327fe) is byte for
byte the one that the release 2.0 place and route read (SHA-256 927d5127d843...).
The netlist holds the same 90,720 cells.

| Cell | Release netlist | Earlier smoke-test netlist (40 us PHY reset) |
|---|---|---|
| LUT4 | 32,850 | 32,909 |
| CCU2C | 6,645 | 6,649 |
| TRELLIS_FF | 50,347 | 50,347 |
| TRELLIS_DPR16X4 | 590 | 590 |
| DP16KD | 97 | 97 |
| MULT18X18D | 92 | 92 |

The earlier netlist therefore differed from the released one in 59 LUTs and
4 carry cells, those of the shorter PHY reset count. No equivalence check or
cell diff is needed any more, because the netlist that runs is the released
one.

## Speed and build options

The gate-level image had been built with C++ at `-O0` to keep the compile
short. We verilated the netlist once (6.5 minutes, 4.4 GB) and compiled the
same sources at three levels, then ran `reset_core_k21` (registers through
the `sys` master, no wait for the PHY) against a wall-clock limit.

| C++ level | Compile | Simulated time a second |
|---|---|---|
| `-O0` | 3.2 min on two cores | 3.0 us (462.1 us in 152.3 s) |
| `-O1` (`OPT_SLOW=-O0`) | 9.9 min on two cores | 9.2 us (574.9 us in 62.5 s, the whole case) |
| `-O2` | about two hours of one core | 3.3 us (495.9 us in 152.3 s), under a heavier load |

The speed depends on the load of the machine, which other work shared. The
`-O2` image was run while CI ran beside it, and the `-O1` image run right
after it under the same load gave 3.4 us a second (512.9 us in 152.2 s), so
`-O2` gains nothing here for a compile several times longer. For threads we
verilated the netlist again with `--threads 2` (6.8 minutes) and compiled it
at `-O1`. Run side by side with the single-threaded image, it finished
`reset_core_k21` in 89.8 s against 132.7 s, 1.5 times as fast on two cores.
Per core that is less than one thread a case, and the set has six cases, so
the cases run single-threaded side by side.

At `-O1` the image also ran 9.2 us a second while `identity_k21` waited for
the PHY (1,378.7 us in 150.2 s). The 10 ms PHY reset thus costs about 18
minutes of wall time a case at that speed, and the set about 20 minutes on
four cores, so the full PHY reset was kept and `-O1` chosen. The build
through `make tb-netlist` takes 11 minutes on four cores (5.4 minutes of it
the single-threaded conversion).

## Testbench in netlist mode

The register path over Ethernet waits for the PHY, so the testbench now
takes the PHY reset length (`--phy-reset-us 10000`) and allows for it in its
time limits. It requires the release within 200 us after that length
(10,040.9 us after the board reset in every Ethernet case), and accepts a
PHY reset still asserted where a case on the `sys` register master ends
earlier. Without the option, as on the RTL, it keeps its old check that the
reset was released. Given 10,000 us on the RTL image, whose PHY reset is
40 us, the check failed as it should (`PHY reset released early`).

The reset, line window, edge clock restart and delay tap probes of `tb_top`
were RTL paths and read 0 in netlist mode, where a reset case could not
pass. They now read the same nets under the netlist's flat names (a struct
field or array element becomes a bit range). The core's register
acknowledge and the read capture's FIFO write have no net of their own in
the netlist and are rebuilt from the nets they were made of. The
`sys`-master cases still force the host port's request nets, as on the RTL,
and nothing else in the netlist is forced.

## Finding: two reset nets that nothing drives

The first run passed five cases and failed `reset_sys_k21`, which passes on
the RTL:

```
failure: domain_reset_assert sdram_rd at period 10: the reset was not seen to start and end
RESULT tb case=reset_sys_k21 FAIL ... sim_us=331.5 wall_s=41.5 failures=1 reason=domain_reset_assert-sdram_rd-at-perio...
```

The design was not at fault. In the JSON that synthesis writes, the net
`sdram_rd_rst` sits on a bit that no cell drives and no cell reads. The last
flop of the `sdram_rd` reset synchronizer drives a bit named
`u_capture.u_read_capture_reset.rst_in_LUT4_Z_C[0]`, whose only load is the
LUT that ORs it with `sys_rst` into the read capture's reset, and that is
the whole use of the reset in the RTL. Verilator reads the undriven name as
0, so the testbench never saw the `sdram_rd` reset start. `eth_rx_rst` has
the same form (`u_host.u_rx_side_reset.rst_in_LUT4_Z_C[0]`). Every other
probed net is driven. nextpnr reads the same JSON, and the undriven names
carry no load there either.

The fix is in the testbench: in netlist mode the two probes read those
flops. `scripts/netlist_probes.py` now runs first in `make tb-netlist` and
`make smoke-netlist`. It lists every name that the netlist build of
`tb_top.sv` reads and fails when one of them is missing from the JSON or
has a bit that no cell drives. Given the testbench of commit 6adb3df, before
the fix, it reported the two nets and failed:

```
/tmp/tb_top_before.sv:275: eth_rx_rst has 1 of 1 bits that no cell drives (bits [0])
/tmp/tb_top_before.sv:275: sdram_rd_rst has 1 of 1 bits that no cell drives (bits [0])
RESULT netlist probes: 65 names checked, 2 problems
```

No RTL changed. In RTL mode the testbench reads the same signals as before.
`make ci` in a fresh clone of commit 69af9d0 with an empty HOME, which has
every change of this record except its text, gave 21 passed, 0 failed in
1,962 s on four cores, with the 89 committed cases and 49 self-tests on the
coverage images and coverage unchanged at 96.1 % of the 21-knot image.

## Results

`make tb-netlist` ran on the RTL of release 2.0 with the testbench of commit
d34d5fa, at `-O1` on four cores. The six cases took 20 minutes side by side
after an 11-minute build. Each case compares every row of both links.

```
make synth
make tb-netlist
```

| Case | What runs at gate level | Result | Simulated | Wall |
|---|---|---|---|---|
| `identity_k21` | registers over RGMII after the PHY reset, 23 rows a link, `SYS_STATUS` at the end | pass, 46 rows exact | 10,462.0 us | 1,134 s |
| `relock_a_line_rate_k21` | cable of group A pulled 128 bytes into a line at 6.4 us, relock, group B bit exact | pass, 60 rows (one by the fetch boundary rule, two as allowed alternatives), relock in 5 line starts as the model, one four-phase edge clock restart | 10,502.1 us | 1,128 s |
| `capture_two_groups_k21` | trigger, beamlets 3 and 12 into both SDRAM slots, records read back over Ethernet | pass, 44 rows exact, 40 records in the SDRAM model and 40 read back in 8 commands, none different | 10,813.0 us | 1,192 s |
| `reset_core_k21` | `core` reset in mid-traffic, access in the first `sys` cycle after it | pass, 30 rows exact, 0 transfers in reset | 574.9 us | 86 s |
| `reset_sys_k21` | `sdram_rd` and `sys` resets in mid-traffic, access during and in the first cycle after | pass, 40 rows exact, 0 transfers in reset | 331.5 us | 44 s |
| `rotation_k21` | full rotation, column origin moving | pass, 32 rows exact, worst row 536 core cycles | 10,538.4 us | 1,153 s |

```
RESULT netlist probes: 65 names checked, 0 problems
RESULT tb case=relock_a_line_rate_k21 PASS rows_checked=60 mismatched_words=0 ... worst_row_cycles=524 sim_us=10502.1 wall_s=1127.6
RESULT tb case=capture_two_groups_k21 PASS rows_checked=44 mismatched_words=0 ... worst_row_cycles=525 sim_us=10813.0 wall_s=1191.9
RESULT tb case=reset_sys_k21 PASS rows_checked=40 mismatched_words=0 ... worst_row_cycles=524 sim_us=331.5 wall_s=43.8
SUMMARY top-level simulation: 6 passed, 0 failed
```

| Run | Testbench | Result |
|---|---|---|
| before | probes of the `sdram_rd` and `eth_rx` resets by their RTL names | 5 passed, 1 failed (`reset_sys_k21`, the `sdram_rd` reset not seen), the target failed |
| after | probes of the synchronizers' last flops, probe check first | 6 passed, 0 failed |

The five cases that passed in the first run printed the same report in the
second apart from the wall times, which were 1,400 to 1,470 s each while the
machine carried more load.

`make smoke-netlist`, now on the same netlist and image, passed afterwards on
the first rows of `identity_k21` (10 rows checked, 10,305.4 us simulated in
1,860 s under a heavier load). It writes its log over the full run's
`identity_k21.log`, because both targets use the image's own log folder.

## On the netlist of release 2.1

The runs above are of the release 2.0 netlist. Release 2.1 (commit eb21603)
changes the receiver's reset and a few starting values, so `make synth` and
`make tb-netlist` ran again in a fresh clone of eb21603, beside its place and
route. The netlist has 32,883 LUT4 and 50,355 flip-flops. The image took
15 minutes to build and the six cases 23 minutes on four cores, with the
machine at a load of about 11.

| Case | Result | Simulated | Wall |
|---|---|---|---|
| `identity_k21` | pass, 46 rows exact | 10,462 us | 1,301 s |
| `relock_a_line_rate_k21` | pass, 60 rows, relock in 5 line starts (model 5) | 10,502 us | 1,313 s |
| `capture_two_groups_k21` | pass, 40 records in the SDRAM model and 40 over Ethernet, none different | 10,813 us | 1,351 s |
| `reset_core_k21` | pass | 575 us | 103 s |
| `reset_sys_k21` | pass | 332 us | 54 s |
| `rotation_k21` | pass, worst row 536 cycles | 10,538 us | 1,312 s |

```
PHY reset: released 10040.902 us after the board reset (length 10000 us)
relock a: 5 line starts from the clock's return to the first readable line (model 5, limit 16)
capture records: 40 checked in the SDRAM model, 0 mismatching, 0 written past the count; 40 read back over Ethernet in 8 commands, 0 mismatching, 0 readouts short or refused
```

## Not checked

The primitive models in `sim/ecp5` follow the documented behaviour and were
not compared with the vendor's library. The runs are zero-delay and
two-state, so they say nothing of timing or of unknown values, which are
left to place and route and the four-state run. `reset_core_k21` and
`reset_sys_k21` end before the PHY reset, so in those two its release is
not seen. No case resets `eth_rx` at gate level, so its repaired probe is
checked only by `scripts/netlist_probes.py`. The 17-knot netlist was not
run.
