# Placement hang on a LUT and flip-flop pair named for two regions

The reset mends of 520b36f (each side of a dual-clock cell taking the other
side's reset on its own clock) renamed many cells in synthesis. Placement of
that netlist with the floorplan of 7ef90af never ended on three seeds (1, 2
and 3). Each reached the static placer's last step and stayed there for 45
minutes before it was stopped:

```
Info: overlap: COMB=10.0%, FF=2.5%, RAM=0.0%, MUL=0.0%
Info: Strict legalising 45344 cells...
```

The same netlist placed in 10 minutes with the port regions left out, so one
of their cells could not be legalized. The regions take units by the prefix
of each cell's name, and Yosys names a LUT after a net that it drives or
reads, which may belong to another unit. A scan of the synthesized netlist
for a LUT that feeds only one flip-flop, with the two names matching two
different regions, found one pair on the new netlist and none on that of
7ef90af:

```
g_port[0].u_port.u_overflow.toggle_synced_LUT4_D_Z_CCU2C_A0_B1_LUT4_B_Z_LUT4_D_Z_LUT4_Z_21
  -> u_memory.u_arbiter.u_tags.storage.0.4_DO_2_LUT4_B_Z_LUT4_B_Z_LUT4_D_Z_TRELLIS_FF_Q
```

nextpnr packs such a LUT and flip-flop into one slice, and the pair cannot
lie in the port 0 region and the arbiter region at once.

## Fix

`constraints/floorplan.py` (6923b2a) assigns every cell to its region first,
then leaves free both cells of each LUT and flip-flop pair whose names point
to two regions. On the new netlist it frees the one pair (2 cells), and seeds
1 and 2 placed in 10 minutes each. On a netlist without such a pair the
constraints are exactly those of before.

| Netlist | Floorplan | Seeds placed |
|---|---|---|
| 7ef90af | 7ef90af | 4 of 4 (release 1.3 run) |
| reset mends | 7ef90af | 0 of 3, stopped after 45 minutes in legalization |
| reset mends | 7ef90af without port regions | 1 of 1 |
| reset mends | 6923b2a | 2 of 2 |

Not checked: pairs of other kinds (carry chains, LUT RAM) that straddle two
regions. None were seen on either netlist, and the floorplan does not look
for them.
