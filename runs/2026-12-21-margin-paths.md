# Thin margins of release 1.0: capture FIFO head, link transmitter, row engine

The release run of e790bae left `sys` missed by 0.09 % on seed 4, link A at 2.5 % and the core
at 5.0 % on the committed seed, and the row engine alone at 104.2 MHz against its 120 MHz unit
goal. We took the worst paths of every seed from `report.json` (the one full path per clock and
the arrival times of `detailed_net_timings`), cut their common causes, and timed each changed
unit out of context (`make timing-capture_unit`, `make timing-link_tx`, `make
timing-row_engine`, each clock a third above its own). Full place and route of the changed RTL
is in the release 2.0 record.

## Causes and fixes

The `sys` miss was a loop: the capture record FIFO's head register fed the writer's take
decision, 38 tiles away, and the take came back as the head's clock enable (8.01 ns, 6.71 ns of
routing). The writer now registers its pop, and a popped head is masked for one cycle, so the
head and the take no longer form a combinational loop. Records are unchanged byte for byte. The
writer's slot full flag also comes from registered compares.

In the link transmitter the entry count fanned out to the enables of the 256-bit header
register, and the header CRC was computed over the whole header register in one cycle. The
header, word count and zero flag now load every cycle of the wait state, the count's compares
are registered when an entry is loaded, and the data bytes' share of the CRC is computed a word
ahead. The row FIFO's Gray to binary conversion is flattened to one parity per bit.

The row engine's paths had several carry chains in series in one cycle, wide selects in front of
compares and the shared grant crossing between the half engines twice. The fetch window rule
and lane blocks move from W4 to W3, W1 tests the bounds of both sources before the port picks
one, the line check keeps the stage entry of `LAST`'s slot in a register that follows the slot
table, and the scheduler compares each group's `START` age with the limits as it stores it. No
cycle seen outside the row engine moved.

## Out of context

| Unit, clock (goal) | Before | After |
|---|---|---|
| row engine, core (120 MHz) | 102.09 | 141.30 |
| capture unit, `sys` (167), seeds 1 / 2 / 3 | 148.81 / 154.30 / 160.10 | 165.43 / 161.08 / 167.28 |
| link transmitter, core (120), seeds 1 / 2 / 3 | 175.75 / 172.03 / 170.36 | 184.60 / 187.23 / 170.30 |
| link transmitter, link (160), seeds 1 / 2 / 3 | 180.51 / 167.56 / 173.94 | 190.55 / 191.57 / 187.27 |

The row engine target gave 102.09 MHz on the release RTL here, against the 104.21 MHz recorded
earlier for the same RTL. The row engine is now limited by W1 to the W2 pair maximum (7.08 ns,
4.43 ns of routing). The capture unit reaches its goal on one seed of three. Its remaining
limits are in the SDRAM controller and the readout (controller `requested` to readout
`reserved`, writer `write_busy` to controller `row_hit`), which were not changed.

## Checks

The gather unit cases (14), the capture unit testbench (2,985 checks and its eight bad inputs),
the link unit testbench, and the top-level capture, link reset, rotation, span, stripe and relock
cases pass. The old and new gather halves and line checks were also run side by side in scratch
Verilator harnesses for 3 and 4 million random cycles with no output difference, and `make
tb-trace` gives the same row starts as the release RTL in every case. These harnesses need
copies of the release modules and are not committed.

Not run here: formal equivalence of any change, the full-depth capture unit run.
