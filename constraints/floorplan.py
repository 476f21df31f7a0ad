# Placement regions for nextpnr (--pre-place)
#
# The receive and transmit paths of each port run on 125 MHz clocks and must
# stay beside their PHY pins on the left edge (port 0 at Y 17 to 44, port 1 at
# Y 47 to 74). Left free, the placer pulls them toward the middle of the die,
# where the SDRAM arbiter and the trace capture draw the rest of the port, and
# the receive clock then misses on long routes. The pulse crossings and the link
# monitor go with them, because synthesis merges their receive-side reset
# flops with those of the frame buffer.
#
# The SDRAM write data and its output enables leave from fabric registers,
# whose route to the pad must stay within its budget. Each DQ bit's data
# register, enable register and the LUT in front of the data register are
# held in a small region beside the bit's pin site. Apart from them, the
# bridge's response RAM and the SDRAM arbiter below, everything else is
# placed freely.

import re

REGIONS = {
    "port0": (1, 24, 34, 46),
    "port1": (1, 47, 34, 70),
    "bridge_bus": (72, 1, 118, 24),
    "memory_arbiter": (36, 12, 72, 48),
}

PARTS = ["u_rgmii_receive.", "u_mac_receive.", "u_frame_buffer.", "u_mac_transmit.", "u_rgmii_transmit.",
         "u_crc_error.", "u_overflow.", "u_credit_sent.", "u_link_monitor."]

UNITS = [(f"g_port[{port}].u_port.{part}", f"port{port}") for port in (0, 1) for part in PARTS]

# The bridge's response words leave the block RAM of its response FIFO for the
# FT601 data registers in the top-edge I/O cells within one usb cycle, so the
# RAM must sit under the bus pins.
UNITS.append(("u_bridge.u_response_fifo.g_fabric_read.storage", "bridge_bus"))

# The SDRAM arbiter grants the ports on the left edge in the same cycle as
# they ask. Drawn to the SDRAM controller at the right edge by the DQ regions
# below, it stretched that path across the die twice, so it is held in the
# middle.
UNITS.append(("u_memory.u_arbiter.", "memory_arbiter"))

# make the regions
for name, (x0, y0, x1, y1) in REGIONS.items():
    ctx.createRectangularRegion(name, x0, y0, x1, y1)


def net_of(cell, port):
    for item in list(cell.ports):
        if item.first == port:
            return item.second.net
    return None


def driver_of(cell, port, kind):
    """The cell of the given type that drives a port and nothing else."""
    net = net_of(cell, port)
    driver = net.driver.cell if net is not None else None
    if driver is None or driver.type != kind or len(list(net.users)) != 1:
        return None
    return driver


def input_luts(register):
    """The LUT in front of a register, when it feeds only that register."""
    lut = driver_of(register, "DI", "TRELLIS_COMB")
    return [lut] if lut is not None else []


# assign every cell of a unit to its region
assigned = {}
for cell_name, cell in ctx.cells:
    for prefix, region in UNITS:
        if str(cell_name).startswith(prefix):
            assigned[str(cell_name)] = region
            break

# A LUT and the one flip-flop that it feeds are packed as one pair, so both
# must lie in one region. Synthesis names some cells after the nets of another
# unit, and a pair whose names point to two regions could never be legalized.
# Such a pair is left free.
freed = 0
for cell_name, cell in ctx.cells:
    cell_name = str(cell_name)
    if cell.type != "TRELLIS_FF" or cell_name not in assigned:
        continue
    lut = driver_of(cell, "DI", "TRELLIS_COMB")
    lut_name = str(lut.name) if lut is not None else None
    if lut_name not in assigned or assigned[lut_name] == assigned[cell_name]:
        continue
    del assigned[cell_name]
    del assigned[lut_name]
    freed += 2

counts = {name: 0 for name in REGIONS}
for cell_name, region in assigned.items():
    ctx.constrainCellToRegion(cell_name, region)
    counts[region] += 1

for name, count in counts.items():
    print(f"floorplan: {count} cells in region {name}")
print(f"floorplan: {freed} cells of LUT and flip-flop pairs named for two regions left free")

# Hold the DQ write registers beside their pins. The right-edge PIO column
# meets the fabric through a routing column, so the region takes the two
# logic columns left of it and the three rows of the pin's I/O tiles.
DQ_PIN = re.compile(r"sdram_dq\[(\d+)\]")
DQ_WIDTH = 32
DQ_COLUMNS = (123, 124)
DQ_ROWS = 3


# find each DQ pad's site, its data path and its enable path
dq_cells = {}
dq_pads = set()
problems = []
for cell_name, cell in ctx.cells:
    if cell.type != "TRELLIS_IO":
        continue
    pad_net = net_of(cell, "B")
    match = DQ_PIN.fullmatch(pad_net.name) if pad_net is not None else None
    if not match:
        continue
    bit = int(match.group(1))
    dq_pads.add(bit)
    site = re.fullmatch(r"X(\d+)/Y(\d+)/PIO[A-D]", str(cell.attrs["BEL"]) if "BEL" in cell.attrs else "")
    data = driver_of(cell, "I", "TRELLIS_FF")
    enable = driver_of(cell, "T", "TRELLIS_FF")
    if site is None:
        problems.append(f"sdram_dq[{bit}] has no pin site")
    elif data is None or enable is None:
        problems.append(f"sdram_dq[{bit}] is not driven by a data and an enable register of its own")
    else:
        dq_cells[bit] = (int(site.group(2)), [data, enable] + input_luts(data) + input_luts(enable))

missing = sorted(set(range(DQ_WIDTH)) - dq_pads)
if missing:
    problems.append(f"no DQ pad found for bits {missing}")
if problems:
    raise RuntimeError("floorplan: " + "; ".join(problems))

# one region per row of pin sites
dq_counts = {}
for bit, (row, cells) in sorted(dq_cells.items()):
    region = f"dq_row{row}"
    if region not in dq_counts:
        ctx.createRectangularRegion(region, DQ_COLUMNS[0], row, DQ_COLUMNS[1], row + DQ_ROWS - 1)
        dq_counts[region] = 0
    for cell in cells:
        ctx.constrainCellToRegion(cell.name, region)
        dq_counts[region] += 1

print(f"floorplan: {sum(dq_counts.values())} DQ write cells of {DQ_WIDTH} pins in {len(dq_counts)} regions "
      f"at X {DQ_COLUMNS[0]} to {DQ_COLUMNS[1]}")
