#!/usr/bin/env python3
"""Constant-net sinks of a packed design"""

import argparse
import collections
import json
import sys


def main():
    parser = argparse.ArgumentParser(description="count the input pins on nextpnr's constant nets")
    parser.add_argument("design", help="JSON written by nextpnr-ecp5 --pack-only --write")
    parser.add_argument("--depth", type=int, default=3, help="hierarchy levels of the cell name to group by")
    args = parser.parse_args()

    # find the constant nets
    with open(args.design) as handle:
        design = json.load(handle)
    if not design.get("modules"):
        sys.exit(f"constant_sinks: {args.design} holds no module")
    top = next(iter(design["modules"].values()))
    constant = {}
    for name, net in top["netnames"].items():
        if name in ("$PACKER_GND_NET", "$PACKER_VCC_NET"):
            constant[net["bits"][0]] = "GND" if "GND" in name else "VCC"
    if len(constant) != 2:
        sys.exit("constant_sinks: the design has no $PACKER_GND_NET and $PACKER_VCC_NET, is it packed?")

    # count each input pin once, by net, cell type and hierarchy
    totals = collections.Counter()
    groups = collections.Counter()
    for name, cell in top["cells"].items():
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) != "input":
                continue
            for bit in bits:
                if bit in constant:
                    level = constant[bit]
                    totals[level] += 1
                    scope = ".".join(name.split(".")[:args.depth]) if "." in name else "(top)"
                    groups[(level, cell["type"], scope)] += 1

    print("| Net | Cell type | Cells under | Pins |")
    print("|---|---|---|---|")
    for (level, kind, scope), count in sorted(groups.items(), key=lambda item: (item[0][0], -item[1])):
        print(f"| {level} | {kind} | {scope} | {count} |")
    print(f"constant_sinks: GND {totals['GND']}, VCC {totals['VCC']}")


if __name__ == "__main__":
    main()
