#!/usr/bin/env python3
"""Per-unit utilization from a hierarchical synthesis"""

import argparse
import re
import sys

KINDS = ["LUT4", "CCU2C", "TRELLIS_FF", "TRELLIS_DPR16X4", "DP16KD", "MULT18X18D"]

# unit, instance path patterns (regular expressions on the full instance path), count, the
# requirements' estimate per unit: LUTs, RAMs, multipliers
UNITS = [
    ("Receive link, frame check, alignment FIFO", [r"lane_slice\[{n}\]\.rx$"], 4, 1300, 2, 0),
    ("Whole-sample delay, history write, polyphase front end",
     [r"lane_slice\[{n}\]\.lane\.front$"], 4, 900 + 2200, 3 + 21, 16),
    ("32-point FFT", [r"lane_slice\[{n}\]\.lane\.back\.fft$"], 4, 1800, 1, 6),
    ("Passband correction, fringe rotation, requantizer, reorder",
     [r"lane_slice\[{n}\]\.lane\.back$", "-fft"], 4, 1500 + 1400 - 700, 2 + 4, 5),
    ("Transmit FIFO and framer", [r"lane_slice\[{n}\]\.tx$"], 4, 700, 1, 0),
    ("Lane registers and lane glue", [r"lane_slice\[{n}\]\.lane\.regs$", r"lane_slice\[{n}\]\.lane$!local"],
     4, None, None, None),
    ("Delay-model engine", [r"^engine$"], 1, 2500, 4, 8),
    ("Timebase, gain table, register crossing and slices",
     [r"^timebase$", r"^gain_table$", r"^crossing$", r"^bus_slice\[\d\]\.slice$"], 1, None, None, None),
    ("Capture and 64-bit SDRAM controller", [r"^capture$"], 1, 3000, 4, 0),
    ("Gigabit MAC, register bus, capture readback", [r"^port$", r"^access$"], 1, 3500, 8, 0),
    ("Clocks, resets, I/O cells", [r"^clocks$", r"^soft_reset_cells$", r"_cells$", r"_clock$"], 1,
     None, None, None),
]


def parse(path):
    modules = {}
    name = None
    in_sub = False
    for line in open(path):
        match = re.match(r"^=== (.+) ===$", line)
        if match:
            name = match.group(1)
            modules[name] = {"local": {}, "subs": {}}
            in_sub = False
            continue
        if name is None or name == "design hierarchy":
            continue
        match = re.match(r"^\s+(\d+)\s+submodules", line)
        if match:
            in_sub = True
            continue
        match = re.match(r"^\s+(\d+)\s+(\S+)\s*$", line)
        if match:
            count, kind = int(match.group(1)), match.group(2)
            if in_sub:
                modules[name]["subs"][kind] = count
            elif kind in KINDS:
                modules[name]["local"][kind] = count
    modules.pop("design hierarchy", None)
    return modules


def instance_path(module_name):
    return module_name.split("$bivalve_top.", 1)[1] if "$bivalve_top." in module_name else ""


def totals(modules, name, cache):
    if name in cache:
        return cache[name]
    result = dict(modules[name]["local"])
    for sub, count in modules[name]["subs"].items():
        if sub not in modules:
            continue
        for kind, value in totals(modules, sub, cache).items():
            result[kind] = result.get(kind, 0) + value * count
    cache[name] = result
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stat", help="yosys stat output of a synthesis that kept the hierarchy")
    parser.add_argument("--markdown", help="write the table here")
    args = parser.parse_args()
    modules = parse(args.stat)
    if "bivalve_top" not in modules or len(modules) < 20:
        sys.exit(f"utilization: {args.stat} does not hold a hierarchical synthesis of bivalve_top")
    by_path = {instance_path(name): name for name in modules if name != "bivalve_top"}
    cache = {}
    used = set()
    rows = []
    for title, patterns, count, luts, rams, mults in UNITS:
        sums = {kind: 0 for kind in KINDS}
        for n in range(count if "{n}" in "".join(patterns) else 1):
            subtract = [p for p in patterns if p.startswith("-")]
            for pattern in patterns:
                if pattern.startswith("-"):
                    continue
                local_only = pattern.endswith("!local")
                regex = re.compile(pattern.replace("!local", "").replace("{n}", str(n)))
                for path, name in by_path.items():
                    if not regex.search(path):
                        continue
                    values = modules[name]["local"] if local_only else totals(modules, name, cache)
                    for kind in KINDS:
                        sums[kind] += values.get(kind, 0)
                    used.add(path)
                    for minus in subtract:
                        child = path + "." + minus[1:]
                        if child in by_path:
                            for kind, value in totals(modules, by_path[child], cache).items():
                                if kind in sums:
                                    sums[kind] -= value
        rows.append((title, count, sums, luts, rams, mults))
    top = totals(modules, "bivalve_top", cache)
    lines = ["| Unit | Count | LUT4 | CCU2C | FF | LUT RAM | DP16KD | MULT | LUT4 + 2 CCU2C per unit | estimate LUTs per unit | ratio |",
             "|---|---|---|---|---|---|---|---|---|---|---|"]
    for title, count, sums, luts, rams, mults in rows:
        logic = (sums["LUT4"] + 2 * sums["CCU2C"] + 4 * sums["TRELLIS_DPR16X4"]) / count
        ratio = f"{logic / luts:.2f}" if luts else "-"
        lines.append(f"| {title} | {count} | {sums['LUT4']} | {sums['CCU2C']} | {sums['TRELLIS_FF']} | "
                     f"{sums['TRELLIS_DPR16X4']} | {sums['DP16KD']} | {sums['MULT18X18D']} | {logic:.0f} | "
                     f"{luts if luts else '-'} | {ratio} |")
    lines.append(f"| Whole image | | {top.get('LUT4', 0)} | {top.get('CCU2C', 0)} | {top.get('TRELLIS_FF', 0)} | "
                 f"{top.get('TRELLIS_DPR16X4', 0)} | {top.get('DP16KD', 0)} | {top.get('MULT18X18D', 0)} | | 45,400 | |")
    text = "\n".join(lines)
    print(text)
    accounted = {kind: sum(r[2][kind] for r in rows) for kind in KINDS}
    for kind in KINDS:
        rest = top.get(kind, 0) - accounted[kind]
        print(f"utilization: {kind} outside the listed units: {rest}")
    if args.markdown:
        open(args.markdown, "w").write(text + "\n")


if __name__ == "__main__":
    main()
