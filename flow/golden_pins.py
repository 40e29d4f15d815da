#!/usr/bin/env python3
"""Golden image pin check: python3 flow/golden_pins.py [--top FILE] [--lpf FILE]

Every port of the golden top level must be a port of bivalve_top with the same
direction, so that the board's LPF applies unchanged, and must have its site,
I/O type and, for a clock, its frequency there.
"""

import argparse
import pathlib
import re
import sys
import tempfile

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import check_pins  # noqa: E402

ROOT = check_pins.ROOT
CLOCKS = ("osc_clk", "rgmii_rxc")


def read_module_ports(path, module):
    """Return {bit name: direction} and unparsed lines of an ANSI module header"""
    # Rename the module, because the parser of the pin check reads only bivalve_top
    text = re.sub(rf"^module\s+{module}\b", "module bivalve_top", path.read_text(), flags=re.M)
    with tempfile.TemporaryDirectory() as scratch:
        copy = pathlib.Path(scratch) / "top.sv"
        copy.write_text(text)
        return check_pins.read_ports(copy)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", default=str(ROOT / "rtl" / "golden" / "golden_top.sv"))
    parser.add_argument("--primary", default=str(ROOT / "rtl" / "top" / "bivalve_top.sv"))
    parser.add_argument("--lpf", default=str(ROOT / "constraints" / "bivalve.lpf"))
    args = parser.parse_args()
    check = check_pins.Checker()

    # Load the inputs, any missing one is a failure
    missing = [p for p in (args.top, args.primary, args.lpf) if not pathlib.Path(p).is_file()]
    check.report("input files present", [f"missing {p}" for p in missing], "golden top, primary top, LPF")
    if missing:
        print(f"{check.passed} passed, {check.failed} failed")
        return 1
    golden, bad_golden = read_module_ports(pathlib.Path(args.top), "golden_top")
    primary, bad_primary = read_module_ports(pathlib.Path(args.primary), "bivalve_top")
    check.report("golden ports parsed", bad_golden + ([] if golden else ["no ports"]), f"{len(golden)} pins")
    check.report("primary ports parsed", bad_primary + ([] if primary else ["no ports"]), f"{len(primary)} pins")
    sites, io_types, freqs, bad_lines = check_pins.read_lpf(pathlib.Path(args.lpf))
    check.report("LPF parsed", [f"unparsed: {line}" for line in bad_lines])

    # Same names and directions as the primary image
    problems = [f"{p} is not a bivalve_top port" for p in golden if p not in primary]
    problems += [f"{p} is {d} here and {primary[p]} in bivalve_top" for p, d in golden.items()
                 if p in primary and primary[p] != d]
    check.report("every golden port is a primary port of the same direction", problems)

    # Site, I/O type and clock frequency from the board LPF
    problems = [f"{p} has no LOCATE" for p in golden if p not in sites]
    problems += [f"{p} has no IO_TYPE" for p in golden if not io_types.get(p)]
    check.report("every golden port has a site and IO_TYPE", problems, f"{len(golden)} pins")
    problems = [f"{c} is not a golden port" for c in CLOCKS if c not in golden]
    problems += [f"{c} has no FREQUENCY" for c in CLOCKS if c not in freqs]
    check.report("clock inputs constrained", problems, ", ".join(f"{c} {freqs.get(c, 0):g} MHz" for c in CLOCKS))

    # List the board pins the golden image leaves unconnected
    groups = {}
    for port in primary:
        if port not in golden:
            groups.setdefault(re.sub(r"\[\d+\]$", "", port), 0)
            groups[re.sub(r"\[\d+\]$", "", port)] += 1
    print(f"golden_pins: {sum(groups.values())} board pins left unconnected: "
          + ", ".join(f"{name} ({count})" if count > 1 else name for name, count in groups.items()))

    print(f"{check.passed} passed, {check.failed} failed")
    return 0 if check.failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
