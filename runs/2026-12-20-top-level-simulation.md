# Top-level simulation of the full design

The whole image (`assembler_top` with every unit, the project's ECP5
primitive models and the PLL models) ran in the Verilator testbench of `tb/`.
Both detector groups are driven on their LVDS pins at the bit level from
independent forwarded clocks, both links are decoded on their pins, and every
packet is compared word for word with the NumPy model's, matched by stripe
and row. Registers load through the host port's bus master. The figures are
from commit 57582ad (12 CI cases) and from the RTL of commit 2028459 (three
long cases, run from `build/model/cases`, written by
`model/generate_cases.py --build`).

## First run and fix

The first run of the 12 CI cases matched no row. Every header had FLAGGED
set with masks 0x007F on link A and 0x7F80 on link B, and 7 or 8 pixels a
row were zero. The map engine still selected the old seam blend over the
whole 16-pixel overlap, which the datapath document had dropped because the
left beamlet's support then reaches column 256. With the map engine's
selection and weights corrected (commit a6061eb and its unit test), 10 of 12
cases matched bit for bit.

The two others, `stripe_boundary` and `fetch_window`, differed only in rows
that the model lists as allowed to leave INVALID (clipped rows at the start
limit, and rows of a deliberately illegal shear). The testbench then learned
to accept exactly the model's INVALID packet for those rows and nothing
else. Tracing them showed the scheduler starting a row that had passed its
start limit before it was armed and cutting it later, which was fixed
(commit 2028459), and that the specification's promise of four clipped
rows held only below 2.4 us of skew, which was corrected.

## Results

| Case | Rows checked (both links) | Mismatching words | Rows as allowed INVALID | Worst row (core cycles) | Simulated | Wall |
|---|---|---|---|---|---|---|
| identity | 46 | 0 | 0 | not measured | 323 us | 6 s |
| identity_k21 | 46 | 0 | 0 | not measured | 347 us | 8 s |
| rotation | 32 | 0 | 0 | not measured | 401 us | 8 s |
| rotation_k21 | 32 | 0 | 0 | not measured | 425 us | 9 s |
| displacement | 24 | 0 | 0 | 528 | 459 us | 8 s |
| offsets | 40 | 0 | 0 | not measured | 304 us | 6 s |
| stuck_pair | 44 | 0 | 0 | 526 | 323 us | 6 s |
| stripe_boundary | 68 | 0 | 8 | 528 | 437 us | 9 s |
| header_error | 42 | 0 | 0 | 525 | 310 us | 6 s |
| fetch_window | 32 | 0 | 10 | 784 (illegal shear) | 391 us | 8 s |
| skew_drift | 60 | 0 | 0 | not measured | 389 us | 7 s |
| span | 20 | 0 | 0 | not measured | 395 us | 7 s |
| rotation_full (2,800 rows, origin from -17 to 0) | 5,600 | 0 | 0 | not measured | 18.5 ms | 386 s |
| line_rate (2,100 rows at 6.4 us) | 4,200 | 0 | 0 | not measured | 13.8 ms | 310 s |
| line_rate_k21 | 4,200 | 0 | 0 | not measured | 13.8 ms | 254 s |

```
RESULT tb case=rotation_full PASS rows_checked=5600 mismatched_words=0 mismatched_rows=0 missing=0 ...
RESULT tb case=line_rate PASS rows_checked=4200 mismatched_words=0 mismatched_rows=0 missing=0 ...
row engine: worst row not measured (WORST_ROW reads 0, no row found the next one waiting)
```

The worst row is the core's WORST_ROW register, which counts the cycles
from one row's start to the next only when the next row was already
waiting. In the 6.4 us runs no row ever found the next one waiting, so each
of the 2,100 rows was done before the next became ready, which bounds every
row below one line period (576 cycles at 90 MHz), but the register gives no
figure. The cases with queued rows give 525 to 528 cycles against the 560
limit, and the row engine's unit test at 6 mrad gives 520 to 527.

## What was not checked

Group loss and relock at the top level, link and domain resets in
mid-traffic, capture and readout through the Ethernet port, the histogram
and the host replay at the top level: these cases are not written yet. The
`rotation_full` case moves the column origin by 17 columns, but from -17 to
0, so half B never needs a beamlet beyond 15. Coverage, the gate-level
smoke test and the four-state run were not run.
