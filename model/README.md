# Reference model

The package `asmodel` implements the datapath formats and arithmetic of the specification in
NumPy and plain Python integers, and it defines every bit that the image sends on the comparator
links. Per-stripe and per-row values are computed with Python integers, because several products
exceed 64 bits. The per-pixel map is vectorised over the 3,840 columns of a row in int64, where the
ranges of the registers keep every sum below 2^52.

| Module | Content |
|---|---|
| `params.py` | calibration and stripe parameters, register writes |
| `detector.py` | frame lane bytes, fault injection, receiver rules, gain and offset |
| `mapping.py` | per-stripe and per-row setup, per-pixel map, planner, bilinear, blend, flags |
| `schedule.py` | row start times in core cycles and the rows that leave `INVALID` or are skipped |
| `link.py` | row header and the 653-word packet |
| `run.py` | one case from wire bytes to packets |
| `statistics.py` | histogram lines and bins, and the relock of a group after a clock loss |
| `checks.py` | self-checks run on every generated case |

`generate_cases.py` builds the top-level test cases and writes them in the format described in
the test case format note next to the cases. It needs only Python 3.11 and NumPy.

```
python3 model/generate_cases.py                       # committed cases into tests/cases
python3 model/generate_cases.py --list
python3 model/generate_cases.py --out build/cases --build   # all cases, long ones included
python3 model/generate_cases.py --out build/cases sustained
```

Every run first checks the register addresses against the RTL package, the seam blend against
exact rounding, and the group exclusion rule on synthetic rows. For each case it then checks every packet (framing, both CRCs, header fields),
compares sampled pixels with a scalar version of the map written apart from the vectorised one,
checks the stage field against the front end's values, and checks the expectations of the case
(for example the line error counts of the stuck pair). Any failure stops the run with an error.

The receiver model locks on two good consecutive headers and writes from the line after the
second one, as the relock steps of the specification give it. Every stripe starts four line
periods after the first record, so the first lock decides nothing. The reset and relock cases do
depend on it, because a group comes back on the second line after its reset or clock stop ends.

The core's side of group loss is not modelled line by line. A case states it instead: a receiver
reset, or an index that the core refuses, is a span of periods whose lines are never written, each
row names the groups it includes, and a row whose inclusion the specification leaves to timing
lists its other inclusions, whose packets go to `alternative_a.txt` and `alternative_b.txt`. Gain
and offset may change at a given period, as they do when a core reset returns them to their reset
values.

`schedule.py` follows the row scheduler in core cycles. It takes each group's START and END times
from the line times of the detector files, arms a row 576 cycles after the first START of its
`LAST`, and applies the start, production and send limits, the 44 cycles of row turnaround and the
link credits. The generator expects the rows it sends `INVALID` as their `INVALID` packets, leaves
out the rows it skips, and leaves open only a row decided within `MARGIN` cycles of a limit. The
few RTL latencies the model needs (event crossings, plan and header latencies) were read from
`make tb-trace`, which compares the start of every row with the RTL's.
