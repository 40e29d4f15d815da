#!/usr/bin/env python3
"""Placement picture: python3 flow/placement_png.py ROUTED.json|PLACEMENT.json OUT.png"""

import json
import re
import struct
import sys
import zlib

SCALE = 5

# colour by the first matching pattern of the cell name
GROUPS = [
    (r"lane\w*\[?0\]?\b|lane0|lanes\[0\]|gen_lane\[0\]", (230, 25, 75)),
    (r"lane\w*\[?1\]?\b|lane1|lanes\[1\]|gen_lane\[1\]", (60, 180, 75)),
    (r"lane\w*\[?2\]?\b|lane2|lanes\[2\]|gen_lane\[2\]", (0, 130, 200)),
    (r"lane\w*\[?3\]?\b|lane3|lanes\[3\]|gen_lane\[3\]", (245, 130, 48)),
    (r"engine|timebase", (145, 30, 180)),
    (r"rx_link|tx_link|link", (70, 200, 200)),
]
OTHER = (128, 128, 128)


def colour(name):
    for pattern, rgb in GROUPS:
        if re.search(pattern, name):
            return rgb
    return OTHER


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(v for rgb in row for v in rgb) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    design = json.load(open(sys.argv[1]))
    cells = {}
    # a placement written by flow/placement_dump.py: cell name -> [type, x, y]
    for name, (kind, x, y) in design.get("cells", {}).items():
        if x >= 0 and y >= 0:
            cells[name] = (x, y, kind)
    for module in design.get("modules", {}).values():
        for name, cell in module.get("cells", {}).items():
            bel = cell.get("attributes", {}).get("NEXTPNR_BEL", "")
            match = re.match(r"X(\d+)/Y(\d+)/", bel)
            if match:
                cells[name] = (int(match.group(1)), int(match.group(2)), cell["type"])
    if not cells:
        print("placement_png: no placed cells found")
        return 1

    width = max(x for x, _, _ in cells.values()) + 1
    height = max(y for _, y, _ in cells.values()) + 1
    pixels = [[(255, 255, 255)] * (width * SCALE) for _ in range(height * SCALE)]

    # paint one block per tile, blocks RAMs and multipliers solid
    for name, (x, y, kind) in cells.items():
        rgb = colour(name)
        solid = kind in ("DP16KD", "MULT18X18D", "ALU54B")
        for dy in range(SCALE):
            for dx in range(SCALE):
                if solid or (dx + dy) % 2 == 0:
                    pixels[y * SCALE + dy][x * SCALE + dx] = rgb
    write_png(sys.argv[2], width * SCALE, height * SCALE, pixels)
    print(f"placement_png: {len(cells)} cells drawn into {sys.argv[2]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
