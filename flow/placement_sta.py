#!/usr/bin/env python3
"""Estimated register-to-register paths of a placement that has not been routed.

Reads the placement dump written by flow/placement_dump.py (cell type and tile of every cell,
driver and users of every net) and searches the longest paths to every register input.

Net delays use the formula nextpnr-ecp5 uses for placement estimates (predictDelay):
76 ps x (3 + max(dx-5,0) + max(dy-5,0) + 2 (min(dx,5) + min(dy,5))) for speed grade 8, and
zero for carry chain links and a LUT feeding its own slice's flip-flop. Cell delays are the
figures of the -8 grade that nextpnr's critical path reports show, listed in CELL below; the
script does not read nextpnr's timing database. The result is an
estimate to rank paths by, in the same terms as nextpnr's 'Max frequency' lines after
placement; it is not a timing sign-off. Only registers clocked by the same net are compared.

--group REGEX prints the worst path of each group of endpoints named by the regular
expression's first group (for example 'lane_slice\[(\d)\]' for one line per lane).

usage: flow/placement_sta.py DUMP [--clock NAME] [--top N] [--period NS] [--group REGEX]
"""
import argparse
import collections
import json
import re
import sys

# cell delays in ns, -8 grade, as nextpnr's critical path reports give them
CELL = {
    "lut": 0.18,          # LUT4 input to F
    "carry_in": 0.355,    # CCU2C A-D to FCO, and to F
    "carry_chain": 0.056, # CCU2C FCI to FCO
    "carry_sum": 0.328,   # CCU2C FCI to F
    "ff_q": 0.395,        # flip-flop clock to Q
    "setup": 0.0,         # flip-flop setup at DI and M
    "setup_lsr": 0.287,   # flip-flop setup at LSR
    "ram_q": 0.718,       # DP16KD clock to data out through its output register
    "ram_q_bare": 4.26,   # DP16KD clock to data out without the output register
    "mult_q": 0.60,       # MULT18X18D clock to P through its output register
    "mult_comb": 3.50,    # MULT18X18D A/B to P without registers
}


def net_delay(a, b, dport, uport):
    """nextpnr-ecp5 predictDelay for speed grade 8, in ns"""
    if (dport == "FCO" and uport == "FCI") or (dport == "F" and uport == "DI"):
        if a[1:] == b[1:]:
            return 0.0
    if a[1] < 0 or b[1] < 0:
        return 0.5
    dx, dy = abs(a[1] - b[1]), abs(a[2] - b[2])
    units = 3 + max(dx - 5, 0) + max(dy - 5, 0) + 2 * (min(dx, 5) + min(dy, 5))
    return 0.076 * units


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument("dump")
    ap.add_argument("--clock", action="append", default=[])
    ap.add_argument("--top", type=int, default=12)
    ap.add_argument("--period", type=float, default=None)
    ap.add_argument("--pairs", action="store_true", help="count start and end families over the period")
    ap.add_argument("--group", help="regular expression whose first group names an endpoint group")
    args = ap.parse_args()

    data = json.load(open(args.dump))
    cells = data["cells"]
    nets = data["nets"]

    # clock of every clocked cell, from the net on its clock pin
    clock_of = {}
    clock_pins = {"CLK", "CLKA", "CLKB", "CLK0", "WCK"}
    for name, drv, dport, users in nets:
        for cell, port in users:
            if port in clock_pins:
                clock_of[cell] = name
    if not clock_of:
        sys.exit("sta: no clock pins in the dump")

    # fanout of every cell output
    fanout = collections.defaultdict(list)
    for name, drv, dport, users in nets:
        if name.startswith("$PACKER"):
            continue
        for cell, port in users:
            fanout[(drv, dport)].append((cell, port, name))

    mult_registered = {c for c, clk in clock_of.items() if cells.get(c, ["?"])[0] == "MULT18X18D"}
    ram_outreg = set()  # the dump does not carry REGMODE; bram_sdp names tell which RAMs use it

    def is_start(cell, port):
        kind = cells[cell][0]
        if kind == "TRELLIS_FF" and port == "Q":
            return CELL["ff_q"]
        if kind == "DP16KD" and port.startswith("DO"):
            return CELL["ram_q"] if ".memory" in cell or "bram" in cell else CELL["ram_q_bare"]
        if kind == "MULT18X18D" and port.startswith("P") and cell in mult_registered:
            return CELL["mult_q"]
        return None

    def through(cell, port):
        """output ports reached from an input port, with the cell delay"""
        kind = cells[cell][0]
        if kind == "TRELLIS_COMB":
            if port == "FCI":
                return [("FCO", CELL["carry_chain"]), ("F", CELL["carry_sum"])]
            if port in ("A", "B", "C", "D"):
                return [("F", CELL["lut"]), ("FCO", CELL["carry_in"]), ("OFX", CELL["lut"])]
            if port in ("M", "FXA", "FXB", "F1"):
                return [("OFX", CELL["lut"])]
            return []
        if kind == "TRELLIS_RAMW":
            return [(p, 0.0) for p in ("WDO0", "WDO1", "WDO2", "WDO3", "WADO0", "WADO1", "WADO2", "WADO3")]
        if kind == "MULT18X18D" and cell not in mult_registered:
            return [("P%d" % i, CELL["mult_comb"]) for i in range(36)]
        if kind == "DCCA":
            return []
        return []

    def is_end(cell, port):
        kind = cells[cell][0]
        if kind == "TRELLIS_FF" and port in ("DI", "M", "CE", "LSR"):
            return True
        if kind == "TRELLIS_COMB" and port in ("WD", "WD0", "WD1", "WAD0", "WAD1", "WAD2", "WAD3", "WRE"):
            return True
        if kind in ("DP16KD",) and port not in clock_pins:
            return True
        if kind == "MULT18X18D" and cell in mult_registered and (port[0] in "AB") and port[1:].isdigit():
            return True
        return False

    # longest arrival at every cell output, by relaxation in topological order
    arrival = {}
    back = {}
    order = []
    state = {}

    # start points
    frontier = []
    for (drv, dport) in list(fanout):
        t = is_start(drv, dport)
        if t is not None:
            arrival[(drv, dport)] = t
            back[(drv, dport)] = None
            frontier.append((drv, dport))

    # propagate with a work list; the combinational graph is acyclic in a synchronous design
    endpoints = {}
    work = collections.deque(frontier)
    steps = 0
    while work:
        key = work.popleft()
        steps += 1
        if steps > 50_000_000:
            sys.exit("sta: no convergence, combinational loop?")
        t0 = arrival[key]
        drv, dport = key
        for cell, port, net in fanout.get(key, []):
            if cell not in cells:
                continue
            t = t0 + net_delay(cells[drv], cells[cell], dport, port)
            if is_end(cell, port):
                end = (cell, port)
                if t > endpoints.get(end, (-1,))[0]:
                    endpoints[end] = (t, key, net)
                continue
            for out, dly in through(cell, port):
                okey = (cell, out)
                if okey not in fanout:
                    continue
                if t + dly > arrival.get(okey, -1.0) + 1e-9:
                    arrival[okey] = t + dly
                    back[okey] = (key, net)
                    work.append(okey)

    def trace(key):
        path = []
        while key is not None:
            path.append(key)
            prev = back.get(key)
            key = prev[0] if prev else None
        return path[::-1]

    def family(name):
        name = re.sub(r"\[\d+\]", "[]", name)
        name = re.sub(r"_(LUT4|TRELLIS|CCU2C|DPR16X4|MULT18X18D|DP16KD).*", "", name)
        return name

    by_clock = collections.defaultdict(list)
    for (cell, port), (t, key, net) in endpoints.items():
        clk = clock_of.get(cell)
        src_clk = clock_of.get(trace(key)[0][0])
        if clk is None or clk != src_clk:
            continue
        setup = CELL["setup_lsr"] if port == "LSR" else CELL["setup"]
        by_clock[clk].append((t + setup, cell, port, key))

    clocks = args.clock or sorted(by_clock)
    if args.group:
        pattern = re.compile(args.group)
        for clk in clocks:
            worst = {}
            for t, cell, port, key in by_clock.get(clk, []):
                match = pattern.search(cell)
                if match and t > worst.get(match.group(1), (0.0,))[0]:
                    worst[match.group(1)] = (t, cell, port, trace(key)[0][0])
            print(f"clock {clk}:")
            for name in sorted(worst):
                t, cell, port, start = worst[name]
                print(f"  {name}: {t:6.2f} ns ({1000 / t:.1f} MHz) from {start} to {cell}.{port}")
        return
    for clk in clocks:
        paths = sorted(by_clock.get(clk, []), reverse=True)
        if not paths:
            print(f"clock {clk}: no paths")
            continue
        worst = paths[0][0]
        print(f"clock {clk}: {len(paths)} endpoints, worst estimate {worst:.2f} ns "
              f"({1000 / worst:.1f} MHz)")
        if args.period:
            failing = [p for p in paths if p[0] > args.period]
            fams = collections.Counter(family(p[1]) for p in failing)
            print(f"  endpoints over {args.period} ns: {len(failing)}")
            for fam, n in fams.most_common(25):
                print(f"    {n:6d}  {fam}")
            if args.pairs:
                pairs = collections.Counter((family(trace(p[3])[0][0]), family(p[1])) for p in failing)
                print("  start -> end families over the period:")
                for (a, b), n in pairs.most_common(40):
                    print(f"    {n:6d}  {a}  ->  {b}")
        shown = set()
        for t, cell, port, key in paths:
            fam = family(cell)
            if fam in shown:
                continue
            shown.add(fam)
            print(f"  {t:6.2f} ns  to {cell}.{port}")
            for c, p in trace(key):
                kind, x, y = cells[c]
                print(f"      {arrival[(c, p)]:6.2f}  {kind:<12} X{x:<3} Y{y:<3} {c}.{p}")
            if len(shown) >= args.top:
                break


if __name__ == "__main__":
    main()
