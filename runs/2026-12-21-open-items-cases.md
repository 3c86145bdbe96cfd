# Cases for the open items of release 1.0

The open items of release 1.0 were specified first, then written as cases from the specification
by an engineer who had not written the RTL changes, and run against both the release 1.0 RTL and
the changed RTL. Three of them found faults.

| Case | Release 1.0 RTL | Changed RTL |
|---|---|---|
| `relock_a_line_rate`, `relock_b_line_rate` | fail: the restart's done level is never raised, so the four-phase handshake the specification now asks for does not happen | pass, 5 line starts from the clock's return, 1 handshake |
| `relock_bad_headers` | fail on the handshake | pass, 7 line starts (4 without the bad headers) |
| `row_counts_link_reset` | fail: `LEFT_OUT` B 0, `ROWS_INVALID` 0, `SPAN_ROWS` 1 | pass: 6, 4, 14 |
| `reset_eth_rx_ethernet` | fail: no command answered after the held reset | fail, then pass after the receiver fix below |
| `reset_sys_osc`, `reset_eth_rx_osc` | not run | pass |

With the one-shot `eth_rx` bit in place, `reset_eth_rx_ethernet` still failed. The command the
host sent as the reset fell (293.624 us) got no reply. The host port releases the RGMII receiver
through a second synchronizer, 28 ns after the domain reset ends, and at that edge the frame's
first preamble byte was already on the line, so the receiver waited for the line to go idle and
skipped the whole frame. The receiver now leaves reset hunting for the delimiter when the line is
idle or in a preamble, since no byte of the frame's data has been missed then.

`relock_bad_headers` also showed that the specification's budget of about 11 bad headers during
the sync search was wrong. A bad header breaks the pair that it would have begun or ended, so it
can cost two lines, and about 5 fit in the relock bound. `reset_sys_osc` measured the register's
one-shot resets at 15 `osc` cycles (600 ns), where the specification said 16. Both texts were
corrected. The RTL was not changed for either.

The checker rules added with these cases (the fetch boundary rule for the row in production at
a loss, the handshake count, the `SPAN_ROWS` counter, the reset order) each failed on a bad copy
of a case or of the RTL before they were relied on. These runs used the top-level testbench on
the RTL only, in the engineers' own build folders. The figures above are from those runs and
from CI at d21036e.
