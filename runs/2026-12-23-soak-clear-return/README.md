# Block soak: read-and-clear beside a credit return

The soak steered commands next to segments, segments next to credit
returns, and steps of the high-water clear next to grants and returns, but
a read-and-clear met a credit return of its own connection at the engine
only by chance. The engine unit test covered that meeting at spacings 0 to
6, the block soak did not.

## Change

Every 300 to 4,000 traffic cycles a read-and-clear is queued. Its
`CONN_INDEX` write waits at the head of the APB queue until the SDRAM
stand-in has a return word due for a buffer in flight, and the command takes
that buffer's owner as its connection. A spacing of -7 to +7 cycles is
drawn, and the word and the `CONN_COMMAND` write are let go so that the
engine issues the two that far apart (the return issues 10 cycles after its
word, the command 2 cycles after the setup cycle of its write). A return
that moves the limit queues a credit pop, which takes the engine's slot 4
cycles later, so for spacings of 3 to 5 a word whose port's credit output is
stalled is preferred. Every steered record is read again 20 to 600 cycles
later. `clear_return_meeting` fails when a spacing from 1 to 6 is missing in
either order, or when any meeting has spacing 0.

Two changes came with it. A record where a grant or return follows a walk
step within 3 cycles is now read again 20 to 600 cycles later, because the
new random stream let planted fault 15 escape on seed 4, as the old soak
already did on seeds 6 and 9. The credit order is now checked per port: one
release seed of an earlier version failed `credit_backward` with
`connection 3508 limit 42 after 43`, where limit 42 waited in port 0's
credit register behind a transmitter stall while a configuration write moved
the connection to port 1 and a return sent 43 there first. The
specification allows that order ("Credit updates per port"), so the sender
keeps the larger limit and the run counts such updates.

## Results

CI soak, seed 1, 200,000 segments:

| Order | 1 | 2 | 3 | 4 | 5 | 6 |
|---|---|---|---|---|---|---|
| read-and-clear then return | 32 | 30 | 35 | 27 | 22 | 14 |
| return then read-and-clear | 30 | 23 | 21 | 11 | 37 | 22 |

| | Before | After |
|---|---|---|
| CI run, built binary | 10.4 s | 9.5 s |
| CI read-and-clears | 137 | 511, steered |
| Release seeds | 20,000,004 segments | 20,000,003 segments, every bin of both meeting checks filled, the thinnest with 169 to 209 meetings |

New plant 16 (`tests/cases/soak_plants.txt`): an operation one slot behind
a read-and-clear does not see the clear. The old soak passed it on the CI
seed and on seeds 4 to 10 at plant length; the new soak fails it on the CI
seed (8 `high_water_read` errors) and on 6 of 7 plant seeds. The same number
of read-and-clears let go without the timing missed it and failed
`clear_return_meeting`. `soak-break` made all 55 checks fail, and
`soak-plant` caught 16 of 16.

From a clean clone of 152d6b2, `make soak-release` passed with 20,000,003
segments over the four seeds, and `soak-plant` caught 16 of 16 plants, 11
minutes for both.

The return-then-step bin of `walk_meeting` at 4 cycles stays thin in CI (1
meeting on seed 1) for the same 4-cycle credit pop. The stalled-port
preference was not applied to the walk's return steering.
