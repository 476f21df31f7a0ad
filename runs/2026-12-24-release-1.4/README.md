# Release 1.4

Release 1.4 adds to release 1.3 the mends of the reset crossings with their
check in CI, the bridge's answer to memory commands while the mem side is in
reset, the consumer emulators' stale replays of handles they returned, hold
figures at every port of the block SDC, and the bound on FIFO storage reads
through LUT RAM (`runs/2026-12-24-reset-crossings`).

`make -k -j8 release` ran from a clean clone of d1058cf with an empty build
folder and an empty HOME from 04:13 UTC on 2026-12-24, beside the CI run and
later the second release run, and took 41 minutes. Every stage passed but
two. `ooc` missed as before on the whole block (49.48 and 50.97 MHz against
67, README known issue 3). `crossings` failed in one planted fault of the
routed I/O check, whose Yosys script connects a net that synthesis no longer
keeps, because the bus enable is now decoded from the next bus state:

```
MISSED: io_enable_ft601 did not apply: ERROR: Failed to parse port expression `usb_drive_next'.
FAIL: 1 planted I/O faults missed
```

7517263 connects the write enable's own data net instead and changes
nothing else. A second run from a clean clone of 7517263 followed, from
04:49 UTC, 38 minutes long and partly beside the first run and the CI run.
It passed every stage but `ooc`, which missed on the whole block as before.
The figures below come from the second run; the first gave the same
routing, synthesis, coverage and rates.

## Place and route

All four seeds route and meet every clock, hold after the flow's repair,
every crossing check and the routed I/O check. The routed netlists of the
two runs are byte-identical.

```
seed 1 checks: PASS: 126 crossing checks within their bounds, 45 listed instances found; PASS: I/O check, 121 pins, worst Tfab 1.583 ns at sdram_dq[23] enable; PASS: 74,883 endpoints meet hold, worst slack 0.035 ns
seed 2 checks: ... hold repair: check 1, FAIL: 2 endpoints miss hold, worst slack -0.172 ns at u_rbm.u_completion.u_staging.u_tiles.g_row_tiles[0].g_column[1].u_ram/DIB3; hold repair: pass 1, 2 of 2 arcs lengthened; hold repair: check 2, PASS: 74,883 endpoints meet hold, worst slack 0.028 ns
PASS: committed seed and at least one other seed meet every clock
```

| Seed | core (50) | mem (125) | receive 0 / 1 (125) | usb (100) | arcs repaired | worst data / enable Tfab (2.5 ns) |
|---|---|---|---|---|---|---|
| 1 | 51.05 | 145.73 | 200.80 / 173.43 | 105.98 | 0 | 1.576 / 1.583 |
| 2 | 51.71 | 149.30 | 194.55 / 203.62 | 104.09 | 2 | 1.584 / 1.580 |
| 3 | 54.14 | 146.89 | 208.33 / 166.75 | 103.48 | 0 | 1.576 / 1.549 |
| 4 | 52.24 | 156.54 | 208.46 / 186.99 | 105.98 | 0 | 1.576 / 1.745 |

The core clock lost 2 to 6 MHz against release 1.3 (53.30 to 60.01 MHz)
and against the trial of 76f08fa (56.87 to 58.98 MHz, in
`runs/2026-12-24-reset-crossings`), which had the first round of reset
mends only. The second round added the clocked reset requests and the
clocked usb sides of the bridge FIFOs. On seed 1 the worst core path runs
from port 1's frame dispatch through the SDRAM arbiter's same-cycle grant
into the memory command FIFO's write data, 19.59 ns with 14 logic levels and
16.22 ns of routing, the path that the arbiter region was made for. The
other seeds' paths were not read, and why this path grew is not established.
Every seed still meets 50 MHz, seed 1 by 2%.

```
posedge $glbnet$core_clk -> posedge $glbnet$core_clk: 19.59 ns, 14 logic levels, 16.22 ns routing
  from g_port[1].u_port.u_frame_dispatch: g_port[1].u_port.u_frame_dispatch.completion_TRELLIS_FF_Q_22_CE_...
  to   u_memory.u_command_fifo: u_memory.u_command_fifo.write_data_LUT4_Z_24_D_LUT4_Z_D_LUT4_Z_1_B_TRELLIS_FF_Q
```

## Other stages

| Stage | Result |
|---|---|
| `synth` | 32,985 LUT4, 24,380 flip-flops, 143 DP16KD of 208, no multiplier |
| `bitstream` | 1,339,791 bytes compressed, flash image 1,339,795 bytes (16 Mbit flash), SVF 2,833,322 bytes |
| `units` | host bridge and register bus 4,538 LUT4 equivalents against 2,500; engines +8.3% LUT4, +8.1% CCU2C, +6.5% flip-flops against release 1.0 |
| `ooc` | host bridge 81.95 and 84.24 MHz core, 158.33 and 157.93 MHz usb; port 190.77 and 190.51 MHz receive, 228.99 and 209.16 MHz transmit; clock monitor 221.34 and 217.16 MHz core; SDRAM subsystem 170.10 MHz or more on mem over four seeds; whole block 49.48 and 50.97 MHz, missed |
| `coverage` | 1,856 of 1,939 lines, 95.7%, ten scenarios |
| `rates` | 1,487,961 and 1,488,243 segments/s at 64 bytes, 81,267 and 81,282 at 1,518 bytes; all 4,096 connections 1,487,948 and 1,488,244; host reads 57.9 and 58.7 MB/s |
| `soak-release` | 20,000,003 segments over four seeds |
| `netlist-smoke` | 108 ring entries, 107 payloads matched and 1 abort; 18 of 18 planted faults and the I/O-cell fault caught |
| `four-state` | 9,999 samples, none unknown |
| `checks` | every unit-test check fails flipped; 30 of 30 planted memory-subsystem faults caught |
| `cosim-long` | recovery 83 checks and 35 of 35 faults; release 59.51 MB/s host reads; self-test 14 cases, 196 checks; self-test over 4 MB, 14 checks |

Not run: nothing on a board. The core clock's worst paths of seeds 2 to 4 were not read.
