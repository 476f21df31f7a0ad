Floorplan
=========

The LFE5U-85F is a grid of 126 by 95 tiles. Its 208 block RAMs (DP16KD) sit in
four rows of 52, at Y 22, 46, 70 and 82, counted from the top edge. The pin
plan (``pins.rst``) puts the two PHYs on the left edge, the host bridge on the
top edge and the SDRAM and the reference clock on the right edge.

The design uses 143 block RAMs: 101 in the block (64 in the banks, 28 in the
engines, 6 in the allocator, 3 in the reclaim and completion writer) and 42 in
the shell (24 in the trace, 6 in the emulators, 6 in the SDRAM subsystem, 4
in the ports and 2 in the bridge).

Region constraints
------------------

The regions are applied by ``constraints/floorplan.py`` at placement
(``nextpnr-ecp5 --pre-place``). Two of them each hold the 125 MHz part of one port (RGMII
receive and transmit, MAC receive and transmit, and the frame buffer) beside
its PHY pins, together with the port's pulse crossings and link monitor,
whose receive-side reset flops synthesis merges with the frame buffer's:

======  ==========  =========  ==================================
Port    Columns     Rows       PHY pins
======  ==========  =========  ==================================
0       1 to 34     24 to 46   left edge, Y 17 to 44 (bank 7)
1       1 to 34     47 to 70   left edge, Y 47 to 74 (bank 6)
======  ==========  =========  ==================================

Nine more hold the SDRAM write data beside the DQ pins on the right
edge (bank 3). The pins sit in nine rows of I/O sites, at Y 53, 56, 71, 74,
77, 80, 83, 86 and 89, with up to four pins a row. For each row, the data and
enable registers of its pins and the LUTs in front of the data registers are
placed in columns 123 and 124 over the three rows of the site (Y to Y + 2).
Column 125 is routing only and holds no logic. The script finds these cells
from each DQ pad through the packed netlist and stops the placement when a
pad is not driven by a data register and an enable register of its own, for
example when synthesis has merged the enable registers. Left free, these
registers sat with the controller and missed their 2.5 ns budget by 3 to
4 ns (``runs/2026-12-23-dq-placement``).

The last two hold the bridge's response RAM under the FT601 pins (X 72 to
118, Y 1 to 24), because its words reach the data output registers in the
top-edge I/O cells in one usb cycle (``runs/2026-12-23-ft601-io-cells``), and
the SDRAM arbiter in the middle of the die (X 36 to 72, Y 12 to 48), because
the DQ regions drew it to the controller at the right edge, and its
same-cycle grant to the ports on the left edge then crossed the die twice.

A unit's cells are found by the prefix of their names, which synthesis takes
from a net that a cell drives or reads, so a cell can carry the name of
another unit. nextpnr packs a LUT and the one flip-flop that it feeds into one
slice, and a pair whose two names point to two regions can never be legalized
(the placer then never ends). The script leaves both cells of such a pair
free and prints how many it freed (``runs/2026-12-24-region-pairs``).

Everything else, the block included, is placed freely by the static placer.

You keep the ports there because of the receive clocks. Left free, the placer
pulls each port toward the middle of the die, where its core-clock side meets
the SDRAM arbiter and the trace capture, and the 125 MHz paths inside the port
then run over half the die (``phy0_rxc`` missed at 123.66 MHz on one seed).
In the trial runs with the regions, every seed that routed met both receive
clocks with at least 137 MHz, except one on which a receive-side reset flop,
shared by synthesis with a pulse crossing outside the region, was placed
across the die. The regions now hold the pulse crossings too.

A region that kept the eight banks and the allocator on the two lower RAM
rows helped an earlier netlist, but a later one did not finish routing with
it on any seed. A region that held the trace capture in the upper band
(X 2 to 100, Y 2 to 26) left more wires overused than no region. The
congestion that remains lies in the middle of the die, where the trace
capture, the reclaim, the SDRAM arbiter and the emulators meet. Router1
routes every seed of the release with the port regions alone, where router2
left two of them unrouted. The run records
``runs/2026-12-21-congestion``, ``runs/2026-12-21-floorplan``,
``runs/2026-12-21-port-regions``, ``runs/2026-12-22-release-1.0``,
``runs/2026-12-22-release-1.1`` and ``runs/2026-12-22-release-1.2`` give
the figures.

Placement
---------

The table gives the box that holds the middle 90% of each unit's logic cells
on the committed seed 1 of release 1.5, as
``tools/floorplan_report.py`` reads it from the routed netlist. Logic cells are attributed by their names,
which synthesis takes from a net of the unit, so a few cells at unit
boundaries are counted with a neighbour.

.. include:: floorplan_units.inc

The ports sit in their regions on the left edge. The placer puts the
engines in the lower half around the RAM rows at Y 70 and 82, beside their
record and link RAMs, and the banks and the allocator to their right, where
most of the 70 RAMs they need are free. The SDRAM controller and arbiter,
the emulators, the bridge and the trace capture share the upper half with
the RAM row at Y 22. The bridge now lies along the top edge under its pins,
and the trace capture near the middle, between the ports and the SDRAM
arbiter, because most of its event sources are the ports and the block.
``runs/2026-12-24-release-1.5/placement.png`` shows the placement.

Regenerating
------------

``make pnr`` places and routes every seed with the regions. The table above
is written from a placed or routed seed by::

    python3 tools/floorplan_report.py build/device/seed1/routed.json --rst doc/floorplan_units.inc
