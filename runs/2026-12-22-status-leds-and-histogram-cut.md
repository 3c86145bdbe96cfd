# Status LEDs and histograms across a cut

The status LEDs did not follow the LED table of the interface document, and a running histogram
kept fewer pixels than `SATURATED` when a group's clock stopped or its `det` domain was reset
during an accumulation. Eleven new top-level cases show both. We ran them on the RTL of release
2.1 (eb21603) and on that of commit 6928e8e, which mends both, with `tb/run_cases.py` on the 17-
and 21-knot images, six jobs.

## Cause

The core packed its LED bits as `{8'd0, locked, aligned, group_up, link_ready}`. The links sat on
LEDs 0 and 1 and the groups on 2 and 3, LEDs 4 and 5 showed the receivers' alignment instead of
the stripe state, and LEDs 13 and 15 were tied to 0. The top-level testbench left `status_led`
unconnected, so no case saw it.

The histogram read, incremented and wrote a bin two `det` edges after the sample, through
`stage1` and `stage2`, while the saturation count takes the sample on its own edge. A clock stop
left the one update in flight unwritten. A `det` reset also stopped the histogram asynchronously,
one edge before the last sample that the receiver passes and the saturation count takes, so a
reset could lose two.

## Fix

* The core drives LEDs 0 to 5 from `group_up`, `link_ready` and the register block's active and
  armed flags, LED 13 from bit 26 of a 27-bit heartbeat counter, and LED 15 from a flop that is
  set while a group is down or a link is not ready. That flop is cleared by a new power-on reset
  synchronizer in `core` (`u_core_power_on`, crossing R7), so LED 15 is dark in power-on reset,
  when both groups are down. A `core` reset that the host asks for does not clear it, so it
  lights then, which no case checks.
* Port A of each histogram EBR now reads the bin one `det` cycle ahead, at the address of the
  receiver's gain stage (`early_raw`, the raw pixels one cycle before `sample_raw`), and writes
  it on the edge on which the saturation count takes the sample. Samples come at most every other
  `det` cycle, so the read never meets the previous write. A `det` reset halts the histogram
  through a two-flop copy, two edges later, when the receiver's sample output is already low,
  and the run level stays its asynchronous reset.

## Results

| Case | RTL of eb21603 | RTL of 6928e8e |
|---|---|---|
| `status_leds`, `status_leds_k21` | fail: 0x1F3F after start-up (0x1F0F expected), 0x1F3E with link A held (0x9F0B), 0x1F3B with group A's clock stopped (0x9F0E), LED 5 lit after the take, no core heartbeat | pass at every step, LEDs 13 and 14 toggle 499.4 and 499.3 edges after a preload 500 counts short |
| `histogram_cut_2` | pass (the cut line counts no pixel) | pass |
| `histogram_cut_12`, `_57`, `_250` and their 21-knot copies | fail: bins 515, 560 and 753 against `SATURATED` 516, 561 and 754 | pass, bins equal to `SATURATED` in all 16 beamlets |
| `histogram_det_reset`, `_k21` | fail: bins 637 against `SATURATED` 639 | pass, bins equal to `SATURATED` |

```
leds: up at 292.193 us: 1F0F, expected 1F0F under FFFF, STATUS 30F (expected 30F under 3FF)
leds: link A in reset at 320.192 us: 9F0B, expected 9F0B under FFFF, STATUS 30B (expected 30B under 3FF)
leds: group A clock stopped at 369.192 us: 9F0E, expected 9F0E under FFFF, STATUS 20E (expected 20E under 3FF)
leds: stripe taken at 537.675 us: 1F1F, expected 1F1F under FFFF, STATUS 31F (expected 31F under 3FF)
histogram against SATURATED: beamlet 0 bins hold 561 pixels, 561 of them in bin FF, SATURATED 561
SUMMARY top-level simulation: 11 passed, 0 failed
```

The statistics unit testbench now takes each pixel into its model on the `det` edge that the
design takes it on, and checks the bins exactly, where it allowed two pixels short across a
stopped clock and a `det` reset before. It passes with its 17 planted faults caught.

Synthesis grows by 55 LUT4 and shrinks by 227 flip-flops (32,938 LUT4, 50,128 flip-flops at
6928e8e against 32,883 and 50,355), because the two update stages go. The statistics unit alone
reaches 138.66 and 139.76 MHz on the detector clocks against 120 MHz (`make timing-statistics`).

## Not checked

The heartbeat counters are preloaded over VPI, so no case counts a full 2^26 cycles. Nothing
checks that a `core` reset clears the core heartbeat, which the LED table does not require. In
`histogram_det_reset`, `SATURATED` is one above the rule's figure at both knot counts (639
against 638), inside the one pixel that the case allows for the byte the reset ends inside.
