# High-water counters against the engine baseline

Each connection record now holds its high-water mark `H` and a below bit in
the 16 bits that were spare, so the record fills all 108 bits of its six
1K x 18 lanes and the engines keep the same block RAM. The grant takes its
test from the below bit and from `H - O`, which the engine carries beside
the record and forwards with it, and the margin compare sits in the stage
before the `O + 1` adder.

## Growth

Per-unit synthesis (`make units`, Yosys `synth_ecp5 -nowidelut -noflatten`)
of 025c99d, whose RTL is the same as that of 1a2c60a, run from a clean clone
with `make -k -j8 pnr timing units`. The baseline is the release 1.0 run of
7b8eb4b (`runs/2026-12-22-high-water-baseline`).

| Four engines | Baseline | With the counters | Growth | Limit |
|---|---|---|---|---|
| LUT4 | 12,511 | 13,427 | +7.3% | 10% |
| CCU2C | 1,432 | 1,548 | +8.1% | 10% |
| Flip-flops | 7,605 | 8,097 | +6.5% | 10% |
| DP16KD | 28 | 28 | 0% | 10% |

From the `units` stage:

```
| Credit and message engine | 4 | 13427 | 1548 | 16523 | 14000 | 8097 | 28 | 24 |
| Total | | 36561 | 4958 | 47001 | 49000 | 25110 | 143 | 148 |
Credit and message engine: every cell type grew by less than 10%
```

The register file, which decodes the new registers and holds the clear's
start pulse, is inside the host bridge unit (2,980 LUT4). The flat synthesis
of the whole design counts 32,432 LUT4, 4,849 CCU2C, 23,712 flip-flops and
143 DP16KD, against 31,567, 4,702, 23,207 and 143 at release 1.0.

## Engine out of context

`make -f flow/engine.mk engine-ooc` with the release's seeds, 80 MHz target,
on 3bd1be6, whose RTL is the same as that of 1a2c60a:

| Seed | 1 | 2 | 3 | 4 |
|---|---|---|---|---|
| Release 1.0 (7b8eb4b), MHz | 85.32 | 84.43 | 87.63 | 86.18 |
| With the counters, MHz | 85.80 | 86.73 | 85.35 | 83.02 |

## Whole device

The same run of 025c99d placed and routed all four seeds with router1.
Seed 1 missed hold at two block RAM address inputs of the fabric's order RAM
(worst -0.037 ns), and the flow's repair lengthened both arcs. Every seed
then met every clock and hold at all 73,286 endpoints (worst slack
0.028 ns), and every seed passed its 101 crossing checks.

| Seed | core (50) | mem (125) | receive 0 / 1 (125) | usb (100) |
|---|---|---|---|---|
| 1 | 53.85 | 146.24 | 201.65 / 201.69 | 143.49 |
| 2 | 56.87 | 142.67 | 178.28 / 174.40 | 135.67 |
| 3 | 58.04 | 144.01 | 206.27 / 177.53 | 124.16 |
| 4 | 54.29 | 128.65 | 201.90 / 192.86 | 142.76 |

The core clock's margin on seed 1 is 0.33 MHz below release 1.0's
54.18 MHz. The placement picture and the floorplan document are not updated
from this run, because it is not the release run.

## Pipeline model

`make model` runs `pipeline-engine` with `H`, the below bit, the carried
`H - O`, the read-and-clear and steps of the clear on connection 0, and
passes at 906,924 states in about 185 s. With `FORWARD_HIGH_WATER` off (the
grant takes `H - O` and the below bit from the RAM word) it fails at
"high-water mark below the outstanding count" in 9 cycles, a grant right
behind a read-and-clear. The same trace with a step of the clear in place of
the read-and-clear is the second case. Both replay against the engine as
`model_high_water_forwarding` and `model_high_water_walk` in
`make -f flow/unit.mk unit-model-cases` and pass.
