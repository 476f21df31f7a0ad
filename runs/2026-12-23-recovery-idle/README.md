# Recovery co-simulation: consumer stopped after its resync

`make cosim-long` from a clean clone of c3c421e failed one of its 34
planted-fault runs on a check other than its own:

```
MISSED ring_indexes              78 s  the run failed, but not on ring_indexes: ['CHECK ERROR: usb_reset_consume: completions 4463 before the usb reset, -1 after: False']
negative runs: 33 of 34 caught in 1013 s wall
```

The first run of release 1.2 had failed the same way on fault
`reset_split` (`runs/2026-12-22-release-1.2`), and commit 7677435 was meant
to fix it.

## Cause

A usb reset sent through `rbm-consume`'s control socket makes its next poll
batch wait out the library's 10 ms time-out. The batch code then recovers by
itself, which updates the resync count that the main loop compares, so the
idle-time restart of 7677435 never ran for that path. The consumer counted
its idle time from its last entry, about 12 ms earlier, and stopped on
`--idle-exit 3` as soon as it held no handle. The test's next
`rbmctl --via counters` found no socket (`-1`).

The block was not at fault. A rerun that printed the consumer's state at
the stop showed about 2,300 entries waiting on each ring:

```
rbm-consume: idle since 4.148 ms, last resync recovered at 16.151 ms, ring 2 read to 1114 of 3428, ring 3 read to 1117 of 3440
```

About one run in thirty reached that state (1 of 60 runs of the usb-reset
part).

## Fix

53e1e25 restarts the idle time at the end of every recovery and keeps that
line on every idle stop. 94 runs of the usb-reset part then passed, and a
program test (`apps-consume`, case `idle_after_resync`) drops one poll batch
and needs the entry that comes 1 ms after the resync.

d8d6097 also removes the stall itself: the control server resynchronizes
right after a batch that pulses the usb reset, so the consumer's batch no
longer times out (`batch_timeouts` 1 before, 0 after, checked by
`usb_reset_prompt` in `cosim-recovery`).

| Run | Commit | `cosim-recovery` | Planted faults | `cosim-release` |
|---|---|---|---|---|
| clean clone | c3c421e | 82 checks pass | 33 of 34 | not reached |
| clean clone | 53e1e25 | 82 checks pass | 34 of 34 | 40 checks, 59.50 MB/s |
| clean clone | d8d6097 | 83 checks pass | 35 of 35 | 40 checks, 59.50 MB/s |
