# CI time with the 21-knot cases

CI took 2,025 s at the release 1.0 commit beside place and route (1,609 s on an idle machine),
against its twenty-minute aim, and the 21-knot image added 33 cases and a second synthesis. Two
checks made most of the time. Planted bug M3 ran all 50 cases again (1,132 s), most of it in
Ethernet cases waiting for replies from a PHY that its fault holds in reset. Line coverage built
the top-level testbench twice more (664 s).

M2 and M3 now run only the cases that `tests/mutants/notes.tsv` names for them, with the reason:
each stops every case in the same way (a PLL model out of its VCO range, a PHY reset that never
ends), so `identity`, which also loads every register over Ethernet, sees it. The table of drawn
faults is unchanged, and `make planted-bugs-every-case` runs every bug on every passing case
outside CI. The top-level simulation of CI now runs on images built with line coverage, and the
coverage check reads its data instead of building and running its own. CI synthesizes and packs
the 21-knot image only.

| Check | Release 1.0, beside P&R (s) | 07c0626, shared machine (s) | c4f0406, beside P&R (s) |
|---|---|---|---|
| synthesis | 457 | 476 | 404 |
| top-level simulation | 408 (50 cases) | 566 (73 cases, coverage images) | 492 (83 cases) |
| line coverage | 664 | 427 units + 4 report | 357 units + 4 report |
| planted bug M3 | 1,132 | 152 | 124 |
| planted bug M2 | 146 | 75 | 56 |
| receive unit | 305 | 319 | 301 |
| **wall** | **2,025** | **1,020** | **900** |

The figures are wall times of `scripts/run_checks.py` on 8 cores in fresh clones with an empty
HOME, on a machine that was running other jobs, so they are upper bounds. Commit 07c0626 failed
two checks on an outdated `VERSION` expectation of the map unit test, fixed before c4f0406.
