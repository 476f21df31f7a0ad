# Reset crossings, the bridge at a held mem reset and the emulators' stale replays

## Reset crossings

A reset that asserts from another clock clears its flip-flops at any moment
of a cycle. Where such a flip-flop feeds, through logic, a flip-flop whose
own reset does not assert with it, the second can capture a torn value. The
case that started this was the FT601 bus: a core reset cleared the response
FIFO's `read_valid` under the usb-side bus state machine, whose bits could
then leave `BUS_WRITE` while `drive` stayed 1. Zero-delay simulation cannot
show it, so `tools/check_reset_crossings.py` (ef50e16) checks the synthesized
netlist for it in CI.

| Commit | Groups failing | Flip-flop paths | Waived |
|---|---|---|---|
| 7ef90af (release 1.3) | 32 | 35,497 | none |
| 520b36f (clocked and shared sides) | 9 | 2,657 | none |
| c1e2db2 (waiver table) | 4 | 703 | 5 groups of destinations without reset |
| d1058cf (clocked requests) | 0 | 0 | 2 groups, the frame buffers' write ports |

The first round gave each side of the FIFO, pulse and handshake cells the
choice of taking the other side's reset at once, shared with the logic that
reads it, or on its own clock. The 9 groups left all ended at flip-flops or
RAM ports without reset. Judged one by one, five were safe (a read-data
register used only with a `read_valid` that the same reset clears, a RAM
write whose word a flushed FIFO never reads) and four were not:

```
FAIL: mem_clk: ... feed elements reset by no reset, and g_port[0].u_port.tx_rst_n_TRELLIS_FF_Q_LSR_LUT4_Z_C_TRELLIS_FF_Q (reset_controller.sv:78) on core_clk asserts only the first
FAIL: usb_clk: flip-flops reset by u_bridge.u_command_fifo.g_write_at_once.u_write_reset, ... and u_resets.u_core_reset on core_clk and u_resets.u_usb_reset... on core_clk asserts only the first
FAIL: mem_clk: flip-flops reset by u_memory.u_counter_pair.u_source_reset, u_memory.u_link_reset feed elements reset by no reset, ...
```

A transmit reset could put rise 0 and fall 1 on `phy_tx_ctl` for a cycle (a
carrier extend or LPI code), a usb or core reset could write a torn word at a
torn address of the command FIFO, and a mem reset could reload the counter
pair mid-request. The mem, transmit and usb resets that `RESET_CONTROL`
requests now assert on an edge of their own clock, and the handshake's
source side and the bridge FIFOs' usb sides take the other reset on their
own clock. Three of the five waivers then matched nothing and were removed.
The receive resets still assert at once, because a receive clock stops
without a link.

Not run: no simulation shows a torn capture, and nextpnr does not time the
asynchronous reset paths on which the clocked sides rely (README known
issue 18).

## Bridge at a held mem reset

`top-bridge_recovery` gained the case of a memory read and a memory write
sent while `RESET_CONTROL` holds the mem reset. On 7ef90af the bridge stopped
answering for good:

```
HOST ERROR: memory read of 4 words at 0x4300000 returned 0 of 4 words
CHECK ERROR: offline_read_answered: the bridge stopped answering, 1 responses ran out of time
```

On 520b36f the read answers four zero words, `BRIDGE_ERRORS` rises by one
for each command, the write leaves the area as it was and the release takes
effect. 57 checks, each seen to fail on a wrong expected value.

## Stale replays

`top-stale_replay` runs emulator 0 with stale replays only. On 7ef90af every
replay carried the store's power-up contents:

```
CHECK ERROR: replay_handle: emulator 0 wrote 00000000, neither granted nor returned by it before, after 4 good returns and 0 replays
```

On 520b36f all 522 replays are handles the emulator returned before. The
block rejects them as not granted, because a buffer comes back into use only
after about 32,000 grants, longer than the run.

## Placement of the first round

Placement of the first round hung in legalization until the floorplan left
one LUT and flip-flop pair free (`runs/2026-12-24-region-pairs`). A trial
place and route of 76f08fa from a clean clone then met every clock on all
four seeds, with hold after the repair, 125 crossing checks and the routed
I/O check:

| Seed | core (50) | mem (125) | receive 0 / 1 (125) | usb (100) |
|---|---|---|---|---|
| 1 | 58.09 | 160.10 | 205.85 / 151.98 | 104.64 |
| 2 | 56.87 | 142.09 | 196.89 / 142.01 | 103.10 |
| 3 | 58.60 | 148.37 | 201.21 / 157.68 | 105.75 |
| 4 | 58.98 | 153.68 | 192.49 / 160.54 | 106.16 |

The release run of d1058cf is in `runs/2026-12-24-release-1.4`.
