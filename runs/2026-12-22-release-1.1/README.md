# Release 1.1

Release 1.1 is commit 1a2c60a, which adds the per-connection high-water
counters to release 1.0. `make -k -j8 release` ran from a clean clone with an
empty HOME and took 24 minutes. Every stage passed except `ooc`, where the
whole block misses its out-of-context target as at release 1.0 (README known
issue 3). The CI set passed from another clean clone of the same commit in
11.4 minutes beside it.

## Place and route

All four seeds were routed by router1. Seed 1 missed hold at two address
inputs of one fabric order RAM (worst -0.037 ns) under the assumed skew
allowance, and the flow's repair lengthened both arcs. Every seed then met
every clock and hold and passed its crossing checks.

```
seed 1 checks: PASS: 101 crossing checks within their bounds, 40 listed instances found; PASS: 73,286 endpoints meet hold, worst slack 0.028 ns
PASS: committed seed and at least one other seed meet every clock
```

| Seed | core (50) | mem (125) | receive 0 / 1 (125) | usb (100) |
|---|---|---|---|---|
| 1 | 53.85 | 146.24 | 201.65 / 201.69 | 143.49 |
| 2 | 56.87 | 142.67 | 178.28 / 174.40 | 135.67 |
| 3 | 58.04 | 144.01 | 206.27 / 177.53 | 124.16 |
| 4 | 54.29 | 128.65 | 201.90 / 192.86 | 142.76 |

| | Release 1.0 (7b8eb4b) | Release 1.1 (1a2c60a) |
|---|---|---|
| LUT4 (flat) | 31,567 | 32,432 |
| CCU2C | 4,702 | 4,849 |
| Flip-flops | 23,207 | 23,712 |
| DP16KD | 143 | 143 |
| Worst core clock over the seeds, MHz | 54.18 | 53.85 |
| Hold endpoints, worst slack after repair | 71,708, 0.002 ns | 73,286, 0.028 ns |
| Line coverage | 95.4% | 95.5% |

The placement of seed 1 moved from release 1.0. The engines still sit in
the lower half around the RAM rows at Y 46, 70 and 82, and engine 0 now
spreads further left, next to port 1 (`doc/floorplan.rst`).

![placement of seed 1](placement.png)

## Other stages

| Stage | Result |
|---|---|
| `units` | engines +7.3% LUT4, +8.1% CCU2C, +6.5% flip-flops, 0% DP16KD against `runs/2026-12-22-high-water-baseline` |
| `ooc` | engine 85.80 MHz at 80; the whole block 49.48 and 50.97 MHz at 67, missed; every other unit met |
| `soak-release` | 20,000,003 segments over four seeds, 16,340,992 grants, 78 RETRY, 907,515 bad returns rejected (150,255 malformed, 725,861 not granted, 31,399 stale), no check failed |
| `rates` | 1,487,937 and 1,488,240 segments/s at 64 bytes, 81,267 and 81,282 at 1,518 bytes; all 4,096 connections 1,487,948 and 1,488,244; host reads 57.9 to 58.8 MB/s, the same as release 1.0 |
| `coverage` | 1,782 of 1,866 lines, 95.5%, over the seven scenarios of release 1.0 and `high_water` |
| `netlist-smoke` | 109 ring entries matched; 14 of 14 planted faults caught |
| `four-state` | 9,999 samples, none with an unknown control output |
| `model` | seven runs pass; `pipeline-engine` 906,924 states in 104 s |
| `checks` | 265 unit-test checks fail with their expected value flipped, every model case fails when broken, 29 of 29 planted memory faults caught |
| `ram-order` | the RAM cell matches Yosys's mapping in 3 shapes, every planted fault caught |
| `bitstream` | `ecppack --compress` of seed 1 |

The placement and routing figures equal those of the earlier run of 025c99d
(`runs/2026-12-22-high-water`), whose RTL, constraints and flow are the same.
