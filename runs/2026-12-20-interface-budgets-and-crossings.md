# Clock crossing list from the netlist, and a placement estimate of its delays

We wrote `scripts/cdc_list.py` to derive every clock crossing from the
synthesized netlist and check it against `doc/clock_crossings.rst`, and ran it
on two syntheses of the whole design (commits 2f23496 and c4b5636, the second
with the `sdram_rd` DCCA). Both give the same 298 crossing groups, and all of
them match the 89 rows of the document's netlist table, with no row left
unused.

```
298 crossing groups, 89 document rows, 0 not in the document, 0 rows matching nothing
```

The first runs listed 495 groups, many of them wrong. Three causes, all fixed
in the script before the document was written:

| Cause | Effect | Fix |
|---|---|---|
| In the 36-bit pseudo dual-port mode of DP16KD both data buses belong to the write port, and both outputs to the read port | record FIFO read data showed up as a `det` to `sys` crossing at `head_data`, and its EBR inputs as a crossing of their own | pins of wide EBRs assigned by mode |
| Memories are split into one cell per slice (`storage.0.0` to `storage.0.49`) | one group per slice | slice suffix removed from memory names |
| The last flop of some reset synchronizers keeps only names made up by synthesis (`rst_in_LUT4_Z_C`) | rows written against those names stopped matching after the next synthesis | such a flop is named after the flop that feeds it |

## Placement estimate

To try the routed-delay check we placed the whole design without routing
(nextpnr 0.11.1, static placer, seed 1, no floorplan, netlist of 2f23496).
The JSON report holds no paths without routing, so the script reads the
log's "Max delay" lines, which it now accepts as well. Every domain pair with
a bound stayed below it. The closest:

| From | To | Longest, estimated | Smallest bound |
|---|---|---|---|
| `sys` | `det_a` | 6.97 ns | 8 ns (record FIFO read pointer) |
| `det_b` | `core` | 7.11 ns | 11.1 ns (relock index) |
| `core` | `det_a` | 6.32 ns | 11.1 ns (event FIFO read pointer) |
| `sys` | `sdram_rd`, falling edge | 1.82 ns | 4.5 ns (read tag) |
| `sys` | `sdram_rd`, rising edge | 3.71 ns | 8 ns |

The same placement estimated `core` at 62.8 MHz and `sys` at 70.2 MHz, far
below their targets, so these figures say little about the routed design.

## Failing inputs

The check was seen to fail on each of these, and to pass on the document as
committed:

| Input | Result |
|---|---|
| document without the read tag row (C5) | `NOT IN DOCUMENT: sys -> sdram_rd register: u_capture.u_read_capture.tag_fall`, exit 1 |
| a row renamed to a flop that does not exist | `NOT IN NETLIST` for the row and `NOT IN DOCUMENT` for the real flop, exit 1 |
| one core flop of the row engine moved to `sys_clk` in the netlist | two crossings not in the document, exit 1 |
| C5's bound tightened to 1.0 ns | `sys sdram_rd negedge 1.82 1.00 OVER BOUND`, exit 1 |
| a log naming a clock that is not a domain | `the report names a clock 'mystery_clk' that is not a known domain`, exit 2 |
| a missing netlist, or a JSON report without paths | exit 2 |

## What failed or went unchecked

The first placement run was ended by a SIGTERM from outside during packing
(exit 143) and was started again. No routed design was available, so no row
has a routed delay, and the per-bit skew of the Gray pointers was not read
from the detailed net timings. The script does not see where a reset
synchronizer's output is used as data in a domain that keeps running. Those
uses were found by reading the RTL and are listed in the document's open
problems.
