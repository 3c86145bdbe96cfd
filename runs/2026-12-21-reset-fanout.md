# Routing stalls and the core reset

Two of the four seeds of the release run of c2fc02e stalled in routing. Seed
2 routed in 5,694 s, but only after 23 batches of 1,000 arcs that took more
than 30 s each (1,648 s in all), and seeds 1 and 4 spent 3,897 s and 3,542 s
in such batches before they were stopped. In those batches the count of arcs
left to route grew instead of falling:

```
Info:     503000 |   148191     348646 |  443   557 |     38346|      10.68    5362.80|
Info:     504000 |   148835     349002 |  644   356 |     38717|     334.92    5697.72|
Info:     505000 |   149577     349260 |  742   258 |     39089|     489.04    6186.75|
```

We placed seed 1 of the same netlist again and routed it with
`--debug-router`, which prints the net and the number of visited nodes of
every arc, and stopped it after 1,500 s of routing. Counted from that log,
the core reset `core_rst`, one net from the last flop of the core's reset
synchronizer to 7,671 flop inputs, took 35.7 M of the 48.6 M nodes visited
in the first 64,000 arcs. In the slow batches it took almost all of them:

| Batch | Time | Arcs of `core_rst` | Nodes visited for `core_rst` | All nodes |
|---|---|---|---|---|
| 62,000 to 64,000 | 100 s | 1,692 of 2,000 | 12.27 M | 12.99 M |
| 66,000 to 68,000 | 304 s | 1,904 of 2,000 | 39.19 M | 39.39 M |

The router rips up a whole net when one of its wires is contested, so each
conflict on a reset input sent all 7,671 arcs back to the queue, and each of
them searched from the routed tree of the whole net. The reset inputs of a
slice also compete with the write enables of the distributed RAMs, which
share the slice's LSR routing.

The fix gives the core reset synchronizer eight copies of its last stage,
kept apart in synthesis, each for one part of the core. They all release on
the same edge, so no behaviour changes. The netlist of the fix has these
fanouts:

| Copy | Part of the core | Flop inputs |
|---|---|---|
| 0 | row engine, window, statistics, links' write side, bridge | 858 |
| 1 | register block control | 200 |
| 2 | register block stripe sets | 1,478 |
| 3 | register block beamlet tables and delay taps | 1,182 |
| 4 | map engine own logic and stripe setup | 557 |
| 5 | row setup | 1,347 |
| 6 | half engine A | 1,024 |
| 7 | half engine B | 1,030 |

`scripts/cdc_list.py` failed on the new netlist with seven crossing groups
not in the document, the seven new copies, until their row was added to
`doc/clock_crossings.rst`. `make sim-ci` (94 passed), `make map-unit` and the
reset cases passed on the new RTL before the release run.

The debug run was stopped before routing ended, so its figures cover only
the first 129,000 arcs, and the stalls near the end of the routing of seeds
1 and 4 were not logged in this detail.

## Outcome

The release run of commit a05af54, whose netlist is that of the fix, routed
all four seeds to the end (`runs/2026-12-21-release-a05af54.md`):

| | c2fc02e, one core reset net | a05af54, eight copies |
|---|---|---|
| Seeds routed to the end | 2 of 4 | 4 of 4 |
| Router1 time, seed 2 | 5,694 s | 2,978 s |
| Batches over 30 s | 13 to 33 per seed | 0 on three seeds, 4 on seed 3 (317 s in all) |

The release run of e790bae, with the same reset copies, had no batch over
30 s on any of its four seeds, and its router1 times were 2,347 to 2,713 s
(`runs/2026-12-21-release-e790bae.md`).

The four slow batches of seed 3 were not traced to a net, since no debug
run was made of the new netlist.
