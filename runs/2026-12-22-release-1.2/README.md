# Release 1.2

Release 1.2 is commit 495d255, which adds to release 1.1 the bridge's
time-out, discard and register group, the host software with its
co-simulator, and the block hand-off. `make -k -j8 release` ran from a clean
clone with an empty HOME from 21:59 UTC on 2026-12-22 and took 59 minutes on a machine that other runs loaded.
Every stage passed except these three:

* `ooc`: the whole block misses its out-of-context target as at releases
  1.0 and 1.1 (49.48 and 50.97 MHz against 67, README known issue 3).
* `cosim-long`: `cosim-recovery` and `cosim-release` passed, but one of the
  29 runs of `cosim-recovery-negative` (fault `reset_split`) failed on a
  check other than its own. Its `usb_reset_consume` check found that
  `rbm-consume` had stopped: its idle time of 3 ms ran out during the
  library's resync after the usb reset, which had waited 10 ms for a
  response that the reset had flushed (`batch_timeouts = 1`, `resyncs = 1`
  in its report). The other 28 planted faults were caught by their own
  checks. Commit 7677435 restarts the idle time after a resync, and
  `cosim-recovery` passed on it again (75 checks, 297 s).
* `coverage`: 1,801 of 1,885 lines, 95.5%, above the 90% required, but the
  trace scenario failed in the coverage build on two faults of its own
  testbench that the bridge's quiet time exposed. Capture 8 expected the
  trigger bit right after arming only for select 8, while a DROP from a sync
  may legitimately set it first, and capture 12 relied on a segment waiting
  through the rebuild after the core reset, which now ends long before the
  bridge takes any word. Commit 3fd473b fixes both (capture 12 holds
  engine 3's prefetch to get its RETRY). On its work tree `top-trace`
  passed and the coverage stage gave 1,806 of 1,885 lines, 95.8%, with
  every scenario passing, in a build outside the release.

The CI set passed from a clean clone of commit 1caf3fe, whose design and
tests are those of the release, in 47 minutes with the planted faults run one
after another on a machine loaded with other runs. Commit 495d255 runs them
four at a time.

## Place and route

All four seeds were routed by router1. Each missed hold at one or two block
RAM inputs under the assumed skew allowance (worst -0.172 ns), and the
flow's repair lengthened every such arc. Every seed then met every clock
and hold and passed its crossing checks, which now include the bridge's
`RXF_N` synchronizer.

```
seed 1: hold repair: check 1, FAIL: 1 endpoints miss hold, worst slack -0.009 ns at u_rbm.g_engine[2].u_engine.u_link.u_tiles.g_row_tiles[0].g_column[0].u_ram/CEB
seed 1 checks: PASS: 102 crossing checks within their bounds, 41 listed instances found; PASS: 73,877 endpoints meet hold, worst slack 0.028 ns
PASS: committed seed and at least one other seed meet every clock
```

| Seed | core (50) | mem (125) | receive 0 / 1 (125) | usb (100) | arcs repaired |
|---|---|---|---|---|---|
| 1 | 58.24 | 137.57 | 199.08 / 187.62 | 139.92 | 1 |
| 2 | 52.89 | 140.88 | 198.57 / 181.06 | 127.29 | 1 |
| 3 | 52.65 | 150.69 | 194.51 / 190.62 | 139.55 | 2 |
| 4 | 54.82 | 161.32 | 202.96 / 190.84 | 139.00 | 1 |

| | Release 1.1 (1a2c60a) | Release 1.2 (495d255) |
|---|---|---|
| LUT4 (flat) | 32,432 | 32,566 |
| CCU2C | 4,849 | 4,937 |
| Flip-flops | 23,712 | 23,916 |
| DP16KD | 143 | 143 |
| Worst core clock over the seeds, MHz | 53.85 | 52.65 |
| Hold endpoints, worst slack after repair | 73,286, 0.028 ns | 73,877, 0.028 ns |

The placement moved with the bridge's new logic (`doc/floorplan.rst`).

![placement of seed 1](placement.png)

## Co-simulation

`cosim-release` ran `rbm-sim` at full size for 106.7 ms of simulated time
(244 s of wall time): 4,096 connections, eight messages each from `rbm-send`
on both ports, the emulators on rings 0 and 1 and `rbm-consume` on rings 2
and 3. Its 40 checks passed, among them the accounting after traffic.

| Figure, in simulated time | Value |
|---|---|
| Bridge host reads, 262,140 words in 17,622.5 us | 59.50 MB/s against the 60 MB/s cap |
| `rbm-consume` completions and returns | 494,760 a second each, over 66.2 ms |

The host's own latency is not modelled (README known issue 13), so the
consumer rate is that of the bridge and the simulated FT601, not of a host.

## Other stages

| Stage | Result |
|---|---|
| `units` | engines +7.4% LUT4, +8.1% CCU2C, +6.5% flip-flops, 0% DP16KD against `runs/2026-12-22-high-water-baseline` |
| `ooc` | engine 85.80 MHz at 80; bridge 83.10 and 87.47 MHz (core) and 144.01 and 143.97 MHz (usb) at 67 and 133; the whole block 49.48 and 50.97 MHz at 67, missed; every other unit met |
| `soak-release` | 20,000,004 segments over four seeds, 16,464,504 grants, 75 RETRY, 978,667 bad returns rejected (164,743 malformed, 780,458 not granted, 33,466 stale), no check failed |
| `rates` | 1,487,961 and 1,488,243 segments/s at 64 bytes, 81,267 and 81,282 at 1,518 bytes; all 4,096 connections 1,487,948 and 1,488,244; host reads 57.9 and 58.7 MB/s; SDRAM busy 57.1% to 63.1% |
| `netlist-smoke` | 108 ring entries, 107 payloads matched to the senders and 1 abort; 14 of 14 planted faults caught |
| `four-state` | 9,999 samples, none with an unknown control output |
| `model` | seven runs pass; `pipeline-engine` 906,924 states in 135 s |
| `checks` | 274 unit-test checks fail with their expected value flipped, 29 of 29 planted memory faults caught |
| `handoff` | no latch, memory or FPGA cell outside the wrappers, every flip-flop reset, tables equal to the generator, one delay per port in the SDC; every planted fault caught |
| `ram-order` | the RAM cell matches Yosys's mapping in 3 shapes, 7 of 7 planted faults caught |
| `bitstream` | `ecppack --compress` of seed 1 |
