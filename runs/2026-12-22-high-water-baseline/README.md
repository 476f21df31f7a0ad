# Engine baseline before the high-water counters

The high-water counters may grow the four connection engines by less than a
tenth in each of LUT4, CCU2C, flip-flops and block RAM. The figures below are
the denominator of that bar and stay fixed. They come from release 1.0 of
7b8eb4b (`runs/2026-12-22-release-1.0-hold-repair`): its `units` stage ran
the per-unit synthesis (`make -f flow/device.mk device-units`, Yosys
`synth_ecp5 -nowidelut -noflatten`) on that commit, and
`tools/unit_shares.py`, which now prints flip-flops per unit, was run again on
that synthesis's `units.txt`. `engines.txt` holds the engine row in the form
that `tools/unit_shares.py --baseline` reads.

| Unit | Copies | LUT4 | CCU2C | Flip-flops | DP16KD |
|---|---|---|---|---|---|
| Credit and message engine | 4 | 12,511 | 1,432 | 7,605 | 28 |
| Whole design | | 35,579 | 4,810 | 24,601 | 143 |

The engine alone out of context (`make -f flow/engine.mk engine-ooc`,
nextpnr `--placer static`, 80 MHz target) on 7b8eb4b, on the release's seeds:

| Seed | 1 | 2 | 3 | 4 |
|---|---|---|---|---|
| Max frequency, MHz | 85.32 | 84.43 | 87.63 | 86.18 |

Seed 1 is the release's own `ooc` run. Seeds 2 to 4 were run on the same
engine netlist afterwards. The engine synthesized alone counts 2,554 LUT4,
358 CCU2C, 1,679 flip-flops and 7 DP16KD. The per-unit synthesis keeps the
hierarchy and so counts more, and only its figures are used for the bar.
