# Release 1.5

Release 1.5 mends three faults left by release 1.4. The mem, transmit and
usb resets that `RESET_CONTROL` requests assert two or three edges of their
own clock after the write, but the bridge still took them as started by the
write, or looked at the resets themselves:

* A memory command right behind the write that ends a mem reset was dropped
  or answered with zeros, because the bridge answered chunks without the
  arbiter while `memory_online` was low, and that flag rises several core
  cycles after the release. The bridge now judges by `RESET_CONTROL` bit 1,
  which the reset controller hands it (`mem_reset_request`). A chunk due
  while the bit is set is answered without the arbiter, and every other
  chunk waits for the arbiter.
* Words behind a write of `RESET_CONTROL` bit 6 ran, because the parser
  learned of the usb reset only through `u_link_reset`, about four core
  cycles later. The parser now drops words from the cycle after the write
  (`usb_reset_request`).
* `rbmctl status` printed `PORTp_LINK` as a value. It now names each set
  bit, or prints `none`.

## Tests before and after

`top-bridge_recovery` gained a `release` part (a write and a read right
behind the release, in one stream) and a `flush` part (register and memory
commands right behind a usb reset request), and its poll and usb parts were
tightened. On the RTL of 2fdb74e, twelve checks failed:

```
CHECK ERROR: release_write_words: read behind the release and the write has 4 wrong words, word 0 is ad000001, expected ad001ef0
CHECK ERROR: release_read_words: read behind the release has 4 wrong words, word 0 is 00000000, expected ad003ddf
CHECK ERROR: usb_started: BRIDGE_COMMANDS moved by 1 more than the commands sent
CHECK ERROR: flush_register_scratch: BRIDGE_SCRATCH after the flushed writes reads c3a50ff2, expected 3c5af00d
CHECK ERROR: flush_one_counts: DROPPED, ERRORS, CORE_RESETS and COMMANDS moved by 1 0 0 7, expected 0 0 0 6
```

| Run | 2fdb74e | fc0c85a and later |
|---|---|---|
| `top-bridge_recovery`, generic cells | 12 errors, 71 checks passed | 83 checks passed |
| same, FPGA cells | `release` and `flush` parts: 10 errors | 83 checks passed |
| `top-bridge_recovery-negative` | not comparable (earlier failures end runs) | 79 of 79 caught |
| `apps-rbmctl` case `status_links` | 10 of 36 checks failed | 36 passed, 6 of 6 fail flipped |

A read behind the release is answered 1.0 us after the release write. The
tightened poll check does not tell the two designs apart, because the
`RESET_STATUS` read between the release and the polls gives the controller
time to come back. The `release` part does.

## Release run

`make -k -j8 release` ran from a clean clone of f09f119 with an empty build
folder and an empty HOME from 10:43 UTC on 2026-12-24, beside the CI run,
and took 40 minutes. Every stage passed but `ooc`, which missed on the whole
block as before (49.48 and 50.97 MHz against 67, README known issue 3). A
trial place and route of fc0c85a, the same RTL, ran before it from a clean
clone in 23 minutes, and its four routed netlists are byte-identical to the
release's.

| Seed | core (50) | mem (125) | receive 0 / 1 (125) | usb (100) | arcs repaired | worst data / enable Tfab (2.5 ns) |
|---|---|---|---|---|---|---|
| 1 | 58.35 | 160.08 | 193.27 / 199.16 | 106.53 | 2 | 1.576 / 1.611 |
| 2 | 57.60 | 157.63 | 192.64 / 186.95 | 106.02 | 1 | 1.576 / 1.583 |
| 3 | 56.00 | 169.06 | 194.29 / 179.02 | 103.07 | 3 | 1.576 / 1.583 |
| 4 | 57.76 | 161.55 | 185.98 / 183.79 | 104.32 | 3 | 1.576 / 1.583 |

```
seed 1 ... hold repair: check 1, FAIL: 2 endpoints miss hold, worst slack -0.037 ns at u_rbm.g_engine[3].u_engine.u_link.u_tiles.g_row_tiles[0].g_column[0].u_ram/ADB4; hold repair: pass 1, 2 of 2 arcs lengthened; hold repair: check 2, PASS: 74,883 endpoints meet hold, worst slack 0.002 ns
seed 1 checks: PASS: I/O check, 121 pins, worst Tfab 1.611 ns at sdram_dq[14] enable; PASS: 126 crossing checks within their bounds, 45 listed instances found; PASS: 74,883 endpoints meet hold, worst slack 0.002 ns
PASS: committed seed and at least one other seed meet every clock
```

Every seed now needs the hold repair (1 to 3 RAM address or data inputs,
worst -0.172 ns before it), where release 1.4 needed it on seed 2 only, so
the repair stays in the flow. The core clock gained 4 to 7 MHz against
release 1.4 (51.05 to 54.14 MHz). The worst core path of seed 1 is of the
same kind as before, from port 0's frame dispatch into the clock enable of
the memory command FIFO's write data, 17.14 ns with 3.16 ns of logic and
13.97 ns of routing. The bridge change removed `memory_online` from the
bridge, but why the path is shorter now is not established, and the other
seeds' paths were not read.

| Stage | Result |
|---|---|
| `synth` | 32,957 LUT4, 24,380 flip-flops, 143 DP16KD of 208, no multiplier |
| `bitstream` | 1,336,448 bytes compressed, flash image 1,336,452 bytes, SVF 2,826,262 bytes |
| `units` | host bridge and register bus 4,511 LUT4 equivalents against 2,500; engines +8.1% LUT4, +8.1% CCU2C, +6.5% flip-flops against release 1.0 |
| `ooc` | host bridge 76.20 and 76.03 MHz core, 158.33 MHz usb on both seeds; port 190.77 and 190.51 MHz receive, 228.99 and 209.16 MHz transmit; clock monitor 221.34 and 217.16 MHz core; SDRAM subsystem 170.10 MHz or more on mem over four seeds; whole block 49.48 and 50.97 MHz, missed |
| `coverage` | 1,856 of 1,939 lines, 95.7% |
| `rates` | 1,487,961 and 1,488,243 segments/s at 64 bytes, 81,267 and 81,282 at 1,518 bytes; all 4,096 connections 1,487,948 and 1,488,244; host reads 57.9 and 58.7 MB/s |
| `soak-release` | 20,000,003 segments over four seeds |
| `netlist-smoke` | 108 ring entries, 107 payloads matched and 1 abort; 18 of 18 planted faults and the I/O-cell fault caught |
| `checks` | every unit-test check fails flipped; 30 of 30 planted memory-subsystem faults caught |
| `cosim-long` | recovery 83 checks and 35 of 35 faults; release 59.52 MB/s host reads; self-test 14 cases, 196 checks; self-test over 4 MB, 14 checks |

The host bridge's core clock out of context fell from 81.95 and 84.24 MHz
to 76.20 and 76.03 MHz and still meets its 67 MHz target. The path was not
read.

CI passed from a clean clone of f09f119 with an empty HOME in 39.6 minutes
(2,378 s), all of it beside this release run.

Not run: nothing on a board. The core paths of seeds 2 to 4 and the bridge's
out-of-context path were not read.
