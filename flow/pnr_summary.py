#!/usr/bin/env python3
"""Full-size run summary: python3 flow/pnr_summary.py RUNDIR SEED... [--committed N]

Reads RUNDIR/seedN/nextpnr.log and report.json of every seed, prints one table of
achieved frequency per clock and seed with the hold result and utilization, and
exits non-zero unless the committed seed and at least one other seed meet every
clock with no hold violation. A seed whose routing did not finish is listed as such
and counts as not met.
"""

import json
import os
import re
import sys


def read_seed(path):
    log_path = os.path.join(path, "nextpnr.log")
    report_path = os.path.join(path, "report.json")
    if not os.path.exists(log_path) or not os.path.exists(report_path):
        raise SystemExit(f"pnr_summary: missing {log_path} or {report_path}")
    log = open(log_path).read()
    report = json.load(open(report_path))

    # take the final timing figures, which follow routing
    fmax = {}
    for name, entry in report.get("fmax", {}).items():
        fmax[name.replace("$glbnet$", "").replace("$TRELLIS_IO_IN", "")] = (entry["achieved"],
                                                                            entry["constraint"])
    if not fmax:
        raise SystemExit(f"pnr_summary: no clock figures in {report_path}")

    # nextpnr lists hold/min violations only when there are any
    hold = re.findall(r"(\d+) Hold/min time violations", log)
    hold_count = int(hold[-1]) if hold else 0
    if "Routing complete" not in log and "Router2 time" not in log and "Router1 time" not in log:
        raise SystemExit(f"pnr_summary: {log_path} has no finished routing")

    utilization = {}
    for kind in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "MULT18X18D", "TRELLIS_IO"):
        match = re.findall(rf"{kind}:\s+(\d+)/\s*(\d+)", log)
        if match:
            utilization[kind] = match[-1]
    return fmax, hold_count, utilization


def main():
    argv = sys.argv[1:]
    committed = 1
    if "--committed" in argv:
        index = argv.index("--committed")
        committed = int(argv[index + 1])
        del argv[index:index + 2]
    rundir, seeds = argv[0], [int(s) for s in argv[1:]]

    # A seed whose routing did not finish, or stopped at the time limit, is listed as unrouted
    results = {}
    unrouted = []
    for seed in seeds:
        path = os.path.join(rundir, f"seed{seed}")
        log_path = os.path.join(path, "nextpnr.log")
        if os.path.exists(log_path) and "Program finished normally" not in open(log_path).read():
            unrouted.append(seed)
            continue
        results[seed] = read_seed(path)
    if not results:
        raise SystemExit("pnr_summary: no seed finished")
    for seed in unrouted:
        print(f"seed {seed}: routing did not finish (see {os.path.join(rundir, f'seed{seed}', 'nextpnr.log')})")
    seeds = [s for s in seeds if s in results]

    clocks = sorted({name for fmax, _, _ in results.values() for name in fmax})
    print("| Clock | Target MHz | " + " | ".join(f"Seed {s}" for s in seeds) + " |")
    print("|---|---|" + "---|" * len(seeds))
    met = {seed: True for seed in seeds}
    for clock in clocks:
        target = next(fmax[clock][1] for fmax, _, _ in results.values() if clock in fmax)
        cells = []
        for seed in seeds:
            fmax = results[seed][0]
            if clock not in fmax:
                cells.append("n/a")
                continue
            achieved = fmax[clock][0]
            ok = achieved >= target
            met[seed] &= ok
            cells.append(f"{achieved:.1f}" + ("" if ok else " (fail)"))
        print(f"| {clock} | {target:g} | " + " | ".join(cells) + " |")
    print("| hold/min violations | 0 | " + " | ".join(str(results[s][1]) for s in seeds) + " |")
    for seed in seeds:
        met[seed] &= results[seed][1] == 0

    print()
    for seed in seeds:
        used = ", ".join(f"{k} {v[0]}/{v[1]}" for k, v in results[seed][2].items())
        print(f"seed {seed}: {'every clock met' if met[seed] else 'not met'}; {used}")

    others = [s for s in seeds if s != committed and met[s]]
    ok = met.get(committed, False) and bool(others)
    print(f"pnr_summary: committed seed {committed} {'meets' if met.get(committed) else 'misses'} timing; "
          f"{len(others)} other seed(s) meet it")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
