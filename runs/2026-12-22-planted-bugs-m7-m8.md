# Planted bugs M7 and M8, M4 equivalent

Two things were wrong with the planted-bug table. The `halve-frequency`
operator could never be drawn, and M4 counted as caught although it changes
no output.

## Clock lines out of the constraint pool

The operator's pattern ended in `MHz` and was matched case-sensitively, but
the pin plan generator writes every clock line as `... MHZ;`. None of the
four `FREQUENCY` lines of the LPF matched, so every constraint draw came
from the I/O standard and termination operators. The unit in the pattern is
now matched in either case and written back as found:

```
FREQUENCY (PORT|NET) (\S+) ([0-9.]+) MHz           before, 0 matches
FREQUENCY (PORT|NET) (\S+) ([0-9.]+) ((?i:MHz))    now, 4 matches
```

The constraint pool grew from 56 to 60 faults. We checked that a halved
line still reads as a clock constraint by packing two of them by hand on
the netlist of the unchanged design. nextpnr takes them and the pin check
refuses them:

```
FREQUENCY PORT "eth_rxc" 139 MHZ; -> FREQUENCY PORT "eth_rxc" 69.5 MHZ;
Info: constraining clock net 'eth_rxc' to 69.50 MHz
global_check: PASS, every promoted clock has a global network
eth_rxc: FREQUENCY 69.5 MHz, expected 139.0
RESULT pins: 109 port bits checked, 2 problems
```

`clk_25m` at 12.5 MHz gives the same pattern. Neither was drawn, so no
frequency row is in the table.

## M4 is equivalent

M4 declares `b_top_product` and `b_bot_product` of the interpolator lane 19
bits wide instead of 18. The step is a 10-bit signed difference of two
9-bit pixels (at most 511 either way) and the fraction is 0 to 127, so the
product is at most 64,897 either way and already fits in 18 signed bits.
The 19th bit is only a sign copy. The sum with the base is then 19 bits
wide and is cut to the 18 bits of `c_top` and `c_bot`, which are the same
bits as the 18-bit sum. A Yosys equivalence check of `interp_lane` against
the copy with M4 (`prep -flatten`, `equiv_make`, `equiv_simple -seq 5`,
`equiv_induct -seq 5`, `equiv_status -assert`) proves all 844 points. The
same script finds 34 unproven points when `+ b_bot_product` is made a
subtraction. Only the lint sees M4:

```
%Warning-WIDTHTRUNC: rtl/interp/interp_lane.sv:87:13: Operator ASSIGNDLY expects 18 bits on the Assign RHS, but Assign RHS's ADD generates 19 bits.
```

A note can now mark a row `equivalent` (`tests/mutants/notes.tsv` has a
`mark` column), with the argument as its reason. The script neither runs
such a row nor counts it as caught, and a run fails unless three unmarked
rows remain, one of them in the constraints. A run with M1 also marked
equivalent stopped with `4 rows not marked equivalent, at least three are
needed, one of them in the constraints`. M4 stays in the table with the
mark.

## Draw and results

Both rows were drawn in one call with seed 20261224 and committed
(e524b59) before any run, and the note on M8 after them (3b962cd). The
statistics, histogram group, core, top and detector receiver files were
being changed on other branches at the time, so `draw --exclude` left them
out and 3,958 of the 4,491 RTL faults stayed in the pool.

```
planted_bugs.py draw --seed 20261224 --constraints 1 --rtl 1 --exclude rtl/stats/histogram_group.sv rtl/stats/statistics.sv rtl/core/assembler_core.sv rtl/top/assembler_top.sv rtl/det/det_receiver.sv
M7	constraints/assembler.lpf	22	drop-termination	IOBUF PORT "det_a_frame_p" IO_TYPE=LVDS DIFFRESISTOR=100;	IOBUF PORT "det_a_frame_p" IO_TYPE=LVDS DIFFRESISTOR=OFF;
M8	rtl/window/line_window.sv	223	and-to-or	      if (request_seen[g] && !ack[g] && !answer_pending[g]	      if (request_seen[g] || !ack[g] && !answer_pending[g]
```

Because `&&` binds tighter than `||`, M8 takes a group down whenever it is
relocked or up with no request seen, no acknowledge and no answer pending,
which is every cycle after its relock handshake ends. It passes the lint.
Each row was run with CI's own command, and then the whole table:

```
RESULT M7 drop-termination constraints/assembler.lpf:22 caught by 'make pack'
RESULT M8 and-to-or rtl/window/line_window.sv:223 caught by 'make tb-run CASE=tests/cases/identity/'
SUMMARY planted bugs: 7 caught, 0 not caught, 1 equivalent
```

The copies are removed once caught, so the failing lines come from the same
steps on copies made by hand:

```
det_a_frame_p: no 100-ohm termination
pin plan: error: .../constraints/assembler.lpf is out of date, run scripts/pinplan.py
RESULT tb case=identity FAIL rows_checked=0 ... missing=46 ... reason=rows-missing
```

The line window unit testbench also fails on M8 (`line_window_tb: 641
errors`, the first `steady: group 0 up 0`) and passes on the unchanged
design. CI does not reach it, because `identity` fails first.

| Check | Unchanged design | M7 | M8 | Time |
|---|---|---|---|---|
| `make lint` | pass | | pass | 6 s |
| `make tb-run CASE=tests/cases/identity/` | pass, 46 rows | | fail, 46 rows missing | 34 s, 45 s for the whole row |
| `make pack` (global check and pin check) | pass, 0 problems | fail, 2 problems | | 15 s, 16 s for the whole row |
| line window unit testbench | pass | | fail, 641 errors | 57 s |

Synthesis of the 21-knot image for the constraint rows took 222 s, and the
whole table 208 s on 4 cores. Through `scripts/run_checks.py`, the checks
`planted bug M4` and `planted bug M8` pass (the first with its
`equivalent` line), and `planted bug M7` passes beside `synthesis`. CI
now names the first `planted bug M4 (equivalent, not run)`.

## Not run

`make ci` was not run in full, so the CI counts of the README are from the
earlier run. M8 was not run on every passing case (`make
planted-bugs-every-case`), and the equivalence check of M4 is a one-off
Yosys script, not a CI check.
