#!/usr/bin/env python3
"""Render a placement as a small PNG, one square a tile: bel use from nextpnr's SVG, or units from a cell list."""
import re
import struct
import sys
import zlib

import numpy as np

RECT = re.compile(r'<rect x="([0-9.]+)" y="([0-9.]+)" width="([0-9.]+)" height="([0-9.]+)" '
                  r'stroke="([^"]+)" fill="([^"]+)"/>')


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main(svg_path, png_path, scale=0.02, zoom=4):
    text = open(svg_path).read()
    size = re.search(r'viewBox="0 0 ([0-9.]+) ([0-9.]+)"', text)
    if not size:
        sys.exit("placement_png: no viewBox")
    width, height = int(float(size.group(1)) * scale) + 1, int(float(size.group(2)) * scale) + 1
    total = np.zeros((height, width))
    used = np.zeros((height, width))
    for x, y, w, h, stroke, fill in RECT.findall(text):
        if fill == "#fff":
            continue
        column = int((float(x) + float(w) / 2) * scale)
        row = int((float(y) + float(h) / 2) * scale)
        total[row, column] += 1
        if fill != "none":
            used[row, column] += 1
    if used.sum() == 0:
        sys.exit("placement_png: no placed cells found")

    # Bel use per pixel: white where there are no bels, grey to red with use
    share = np.divide(used, total, out=np.zeros_like(used), where=total > 0)
    image = np.full((height, width, 3), 255, np.uint8)
    has_bels = total > 0
    image[has_bels] = np.stack([235 - 35 * share[has_bels],
                                235 - 205 * share[has_bels],
                                235 - 205 * share[has_bels]], axis=1).astype(np.uint8)
    image = image.repeat(zoom, axis=0).repeat(zoom, axis=1)
    write_png(png_path, image)
    print(f"{png_path}: {image.shape[1]} x {image.shape[0]}, {int(used.sum())} placed cells")
    return 0


# Units of the cell list, first match wins, with their colours
UNIT_COLOURS = [
    ("u_det_a.", (200, 60, 60)), ("u_core.g_receiver[0].", (200, 60, 60)),
    ("u_det_b.", (230, 120, 40)), ("u_core.g_receiver[1].", (230, 120, 40)),
    ("u_core.u_line_buffer.", (60, 110, 200)),
    ("u_core.u_map.", (50, 160, 70)),
    ("u_core.u_rows.", (140, 70, 180)),
    ("u_core.u_window.", (230, 190, 30)),
    ("u_core.u_statistics.", (120, 120, 120)),
    ("g_link[0].", (0, 170, 170)), ("g_link[1].", (0, 120, 120)),
    ("u_capture.", (170, 110, 60)),
    ("u_host.", (220, 90, 170)), ("u_regbus.", (220, 90, 170)),
]
OTHER = (60, 60, 60)


def unit_map(cells_path, png_path, width=127, height=96, zoom=4):
    counts = {}
    for line in open(cells_path):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 4:
            sys.exit(f"placement_png: cannot parse {line!r}")
        x, y, _, name = int(fields[0]), int(fields[1]), fields[2], fields[3]
        colour = next((c for prefix, c in UNIT_COLOURS if name.startswith(prefix)), OTHER)
        tile = counts.setdefault((x, y), {})
        tile[colour] = tile.get(colour, 0) + 1
    if not counts:
        sys.exit("placement_png: no placed cells in the cell list")

    # Each tile takes the colour of the unit with most cells there, paler when the tile is sparse
    image = np.full((height, width, 3), 255, np.uint8)
    for (x, y), tile in counts.items():
        colour, number = max(tile.items(), key=lambda item: item[1])
        weight = min(1.0, 0.35 + number / 24)
        image[y, x] = [int(255 - (255 - c) * weight) for c in colour]
    image = image.repeat(zoom, axis=0).repeat(zoom, axis=1)
    write_png(png_path, image)
    print(f"{png_path}: {image.shape[1]} x {image.shape[0]}, {sum(sum(t.values()) for t in counts.values())} cells")
    return 0


if __name__ == "__main__":
    if len(sys.argv) == 4 and sys.argv[1] == "--cells":
        sys.exit(unit_map(sys.argv[2], sys.argv[3]))
    if len(sys.argv) != 3:
        sys.exit("usage: placement_png.py PLACED.svg OUT.png | --cells placement.tsv OUT.png")
    sys.exit(main(sys.argv[1], sys.argv[2]))
