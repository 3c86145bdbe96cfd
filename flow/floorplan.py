# Region constraints for the assembler image on the LFE5U-85F (nextpnr-ecp5 --pre-place)
#
# Device grid is 127 x 96 tiles with y = 0 at the top (banks 0 and 1). EBR rows sit at
# y = 22, 46, 70 and 82, MULT18X18D rows at y = 10, 34 and 58, both across x = 4 to 122.
# Regions overlap on purpose and are kept generous: a constrained cell that finds no free
# bel in its region stops the placer.

import os
import re

# Regions (x0, y0, x1, y1), inclusive
REGIONS = {
    "buffer_left":   (16, 40, 62, 74),
    "buffer_centre": (40, 40, 86, 74),
    "buffer_right":  (64, 40, 110, 74),
    "half_a":        (2, 26, 66, 78),
    "half_b":        (60, 26, 124, 78),
    "row_control":   (34, 24, 92, 80),
    "receiver_a":    (0, 56, 50, 94),
    "receiver_b":    (76, 56, 126, 94),
    "link_a":        (0, 2, 42, 38),
    "link_b":        (84, 2, 126, 38),
    "system":        (34, 0, 92, 32),
    "sdram":         (2, 0, 62, 24),
}

# Hierarchy prefixes per region, first match wins
UNITS = [
    ("u_core.g_receiver[0].u_receiver.write_pipe", None),
    ("u_core.g_receiver[1].u_receiver.write_pipe", None),
    ("u_core.g_receiver[0].", "receiver_a"),
    ("u_core.g_receiver[1].", "receiver_b"),
    ("u_det_a.", "receiver_a"),
    ("u_det_b.", "receiver_b"),
    ("u_core.u_rows.g_half[0].", "half_a"),
    ("u_core.u_map.g_half[0].", "half_a"),
    ("u_core.u_rows.g_half[1].", "half_b"),
    ("u_core.u_map.g_half[1].", "half_b"),
    ("u_core.u_window.", "row_control"),
    ("u_core.u_rows.u_line_check.", "row_control"),
    ("u_core.u_rows.u_scheduler.", "row_control"),
    ("u_core.u_map.row_setup.", "row_control"),
    ("u_core.u_map.stripe_setup.", "row_control"),
    ("g_link[0].", "link_a"),
    ("g_link[1].", "link_b"),
    ("u_capture.g_group[0].u_fifo.", "sdram"),
    ("u_capture.g_group[1].u_fifo.", "sdram"),
    ("u_capture.u_controller.", "sdram"),
    ("u_capture.u_read_capture.", "sdram"),
    ("u_capture.u_writer.", "sdram"),
    ("u_capture.u_readout.", "sdram"),
    ("u_capture.u_control.", "sdram"),
    ("u_host.", "system"),
    ("u_regbus.", "system"),
]

# ASSEMBLER_FLOORPLAN=edges keeps only the units tied to I/O banks and the line
# buffer EBRs, and leaves the core engines to the placer
EDGE_REGIONS = {"buffer_left", "buffer_centre", "buffer_right", "receiver_a", "receiver_b",
                "link_a", "link_b", "system", "sdram"}
MODE = os.environ.get("ASSEMBLER_FLOORPLAN", "full")
if MODE not in ("full", "edges"):
    raise ValueError("ASSEMBLER_FLOORPLAN must be full or edges, not %r" % MODE)
if MODE == "edges":
    REGIONS = {name: box for name, box in REGIONS.items() if name in EDGE_REGIONS}
    UNITS = [(prefix, region) for prefix, region in UNITS if region is None or region in REGIONS]

PLACEABLE = {"TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D", "ALU54B"}
BEAMLET = re.compile(r"u_line_buffer\.g_beamlet\[(\d+)\]")


def buffer_region(beamlet):
    # Beamlets 7 and 8 are read by both half engines
    if beamlet in (7, 8):
        return "buffer_centre"
    return "buffer_left" if beamlet < 7 else "buffer_right"


def beamlet_of(cell):
    match = BEAMLET.search(cell.name)
    if match:
        return int(match.group(1))

    # Read data registers carry no beamlet in their names, so we follow their D input
    for _, port in cell.ports:
        net = port.net
        if net is None or net.driver.cell is None:
            continue
        match = BEAMLET.search(net.driver.cell.name)
        if match:
            return int(match.group(1))
    return None


def region_of(cell):
    name = cell.name
    if name.startswith("u_core.u_line_buffer."):
        beamlet = beamlet_of(cell)
        return "buffer_centre" if beamlet is None else buffer_region(beamlet)
    for prefix, region in UNITS:
        if name.startswith(prefix):
            return region
    return None


# Hard-block capacity per region
capacity = {region: {"DP16KD": 0, "MULT18X18D": 0} for region in REGIONS}
for bel in ctx.getBels():
    bel_type = ctx.getBelType(bel)
    if bel_type not in ("DP16KD", "MULT18X18D"):
        continue
    loc = ctx.getBelLocation(bel)
    for region, (x0, y0, x1, y1) in REGIONS.items():
        if x0 <= loc.x <= x1 and y0 <= loc.y <= y1:
            capacity[region][bel_type] += 1

for region, box in REGIONS.items():
    ctx.createRectangularRegion(region, *box)

# Constrain
demand = {region: {} for region in REGIONS}
for name, cell in ctx.cells:
    if cell.type not in PLACEABLE:
        continue
    region = region_of(cell)
    if region is None:
        continue
    ctx.constrainCellToRegion(name, region)
    counts = demand[region]
    counts[cell.type] = counts.get(cell.type, 0) + 1

for region in REGIONS:
    counts = demand[region]
    print("floorplan: %-14s %-18s cells %6d  DP16KD %3d/%3d  MULT18X18D %3d/%3d" % (
        region, str(REGIONS[region]), sum(counts.values()),
        counts.get("DP16KD", 0), capacity[region]["DP16KD"],
        counts.get("MULT18X18D", 0), capacity[region]["MULT18X18D"]))
