#!/usr/bin/env python3
"""Render nextpnr's placement SVG as a small PNG, one square a tile, redder with more bels used."""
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


if __name__ == "__main__":
    sys.exit(main(sys.argv[1], sys.argv[2]))
