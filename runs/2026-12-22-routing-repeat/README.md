# Routing of the committed seed, twice

The README said that router1 does not give the same routing twice on one
placement, which rested on a comparison in `runs/2026-12-22-hold-repair`.
Yet release 1.1 reported the same seed 1 figures as the earlier run of
025c99d. To settle which holds, commit f014730 (the RTL and flow of release
1.1, 1a2c60a, with only records added) was cloned twice into empty folders
and `make pnr bitstream OTHER_SEEDS=` was run in each, side by side on one
machine, with an empty HOME, from 17:30 to 17:40 UTC on 2026-12-22.

## Result

Both checkouts gave byte-identical files at every stage:

| File | SHA-256 (both checkouts) |
|---|---|
| `seed1/placed.json` | `1bf5e556f7c3...` |
| `seed1/routed.json` (after the hold repair) | `59b2890665fd...` |
| `seed1/rbm_top.config` | `8ea962873dcc...` |
| `rbm_top.bit` | `bdca374bb7f1...` |

The figures also equal those of the release 1.1 run, which was made on
another machine: core 53.85 MHz, mem 146.24 MHz, usb 143.49 MHz, hold
repair of the same two RAM address inputs from -0.037 ns, then 73,286
endpoints with worst slack 0.028 ns and 101 crossing checks passed.

    fix_hold: u_rbm.u_fabric.u_order.u_tiles.g_row_tiles[0].g_column[0].u_ram/ADB8: 77 ps -> 919 ps minimum, 137 ps wanted
    fix_hold: u_rbm.u_fabric.u_order.u_tiles.g_row_tiles[0].g_column[0].u_ram/ADB4: 77 ps -> 728 ps minimum, 137 ps wanted
    hold repair: check 2, PASS: 73,286 endpoints meet hold, worst slack 0.028 ns

## Conclusion

With the same netlist, constraints and settings, placement, routing, hold
repair and bitstream are repeatable with nextpnr-ecp5 0.11.1. The earlier
comparison routed stored release placements of c857b40 again in a working
tree, not from clean checkouts, and those placements are not kept, so the
difference it saw could not be repeated here and its cause was not found.
Its statement is withdrawn from the README. Which RAM inputs need the hold
repair still changes whenever the netlist or the placement changes. Only
seed 1 was repeated, and the repeat ran on one machine.
