# Release 1.2, second run

The second run of release 1.2 is of commit d887e3a, which holds the trace
scenario fix (3fd473b), the restart of `rbm-consume`'s idle time after a
resync (7677435) and one process per top-level scenario in the testbench
(d887e3a), on the RTL of the first run (`runs/2026-12-22-release-1.2`).
`make -k -j8 release` ran from a clean clone with an empty build folder and
an empty HOME from 00:17 UTC on 2026-12-23 and took 23.9 minutes, beside
two other jobs on the same machine. Every stage passed except `ooc`, where the
whole block misses its target as before (49.48 and 50.97 MHz against 67,
README known issue 3).

```
PASS: line coverage 95.8% is at least 90%
cosim recovery: 75 checks, 0 failed, 140283.946 us simulated, 327 s wall
negative runs: 29 of 29 caught in 880 s wall
cosim release: 40 checks, 0 failed, 107039.702 us simulated, 242 s wall
block-ooc: 2 of 2 seeds failed
ooc: 1 of 6 stages missed
```

## Place and route

The netlist is that of the first run, and every routed seed and the
bitstream are byte-identical to it (`cmp` of `routed.json` for the four
seeds and of `rbm_top.bit`), so the clock, hold and crossing figures and the
placement picture of `runs/2026-12-22-release-1.2` hold unchanged.

```
seed 1 checks: PASS: 102 crossing checks within their bounds, 41 listed instances found; PASS: 73,877 endpoints meet hold, worst slack 0.028 ns
PASS: committed seed and at least one other seed meet every clock
```

| Seed | core (50) | mem (125) | receive 0 / 1 (125) | usb (100) | arcs repaired |
|---|---|---|---|---|---|
| 1 | 58.24 | 137.57 | 199.08 / 187.62 | 139.92 | 1 |
| 2 | 52.89 | 140.88 | 198.57 / 181.06 | 127.29 | 1 |
| 3 | 52.65 | 150.69 | 194.51 / 190.62 | 139.55 | 2 |
| 4 | 54.82 | 161.32 | 202.96 / 190.84 | 139.00 | 1 |

## Stages against the first run

| Stage | First run (495d255) | This run (d887e3a) |
|---|---|---|
| `coverage` | 95.5%, trace scenario failed | 1,806 of 1,885 lines, 95.8%, all nine scenarios pass |
| `cosim-long` | recovery 75 checks pass, 28 of 29 negative runs | recovery 75 checks pass, 29 of 29 negative runs caught by their own check, release 40 checks pass |
| `cosim-release` host reads | 59.50 MB/s | 59.53 MB/s (262,140 words in 17,614.0 us) |
| `rbm-consume` completions and returns | 494,760 a second over 66.2 ms | 491,579 a second over 66.6 ms |
| `soak-release` | 20,000,004 segments, 16,464,504 grants, 75 RETRY | the same figures, no check failed |
| `rates` | 1,487,961 / 1,488,243 and 81,267 / 81,282 segments/s | the same |
| `netlist-smoke` | 108 entries, 14 of 14 faults | the same |
| `four-state` | 9,999 samples, none unknown | the same |
| `model` | seven pass, `pipeline-engine` 135 s | seven pass, `pipeline-engine` 906,924 states in 164 s |
| `checks` | 274 flipped checks, 29 of 29 memory faults | the same |
| `units` | engines +7.4% LUT4, +8.1% CCU2C, +6.5% flip-flops; host bridge and register bus 4,435 LUT4 equivalents | the same |
| `ooc` | whole block 49.48 and 50.97 MHz missed, every other unit met | the same figures |
| Wall time | 59 minutes | 23.9 minutes |

The co-simulation figures move a little from run to run, because the host
programs are scheduled by the operating system beside the simulator. The
wall time fell mainly because the coverage build of the testbench, which
no longer holds every scenario in one process, compiled in 582 s against
3,297 s in the first run. The trace scenario is still one process of its
own, and most of those 582 s go to it.
