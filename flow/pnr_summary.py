#!/usr/bin/env python3
"""Full-size run summary: python3 flow/pnr_summary.py RUNDIR SEED... [--committed N]

Reads RUNDIR/seedN/nextpnr.log and report.json of every seed, prints one table of
achieved frequency per clock and seed with the hold result and utilization, and
exits non-zero unless the committed seed and at least one other seed meet every
clock with no hold violation. A seed whose routing did not finish is listed as such
and counts as not met.

nextpnr-ecp5 0.11 checks hold in the timing analysis that follows routing, and prints a
line about it only when there are violations ("N Hold/min time violations"). No option
makes it print a worst hold slack. A seed's hold result therefore counts as stated only
when its log has the post-route path report of every clock of report.json, which that
analysis prints just before any hold violations, and when report.json carries the
minimum arrivals of --detailed-timing-report. The shortest register-to-register arrival
of each clock is printed from them. It is a minimum delay, not a hold slack.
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

    # find the timing analysis that follows routing
    finished = [m.end() for m in re.finditer(r"Routing complete|Router[12] time", log)]
    if not finished:
        raise SystemExit(f"pnr_summary: {log_path} has no finished routing")
    routed = log[finished[-1]:]

    # Require the post-route path report of every clock, the part of the log in which the
    # hold check reports, because nextpnr prints no line for a hold check without violations
    reported = set(re.findall(r"Critical path report for clock '([^']+)'", routed))
    unreported = sorted(name for name in report.get("fmax", {}) if name not in reported)
    hold = re.findall(r"(\d+) Hold/min time violations", routed)
    hold_count = int(hold[-1]) if hold else 0
    if unreported:
        print(f"pnr_summary: {log_path} has no post-route path report for {', '.join(unreported)}, "
              "so its hold check is not stated")
        hold_count = None

    # shortest register-to-register arrival per clock, from the detailed timing report
    shortest = {}
    for net in report.get("detailed_net_timings", []):
        for endpoint in net["endpoints"]:
            if endpoint["event"] != net["event"] or net["event"] == "<async>":
                continue
            name = net["event"].split(" ", 1)[1].replace("$glbnet$", "").replace("$TRELLIS_IO_IN", "")
            shortest[name] = min(shortest.get(name, float("inf")), endpoint["delay"][0])
    if not shortest:
        print(f"pnr_summary: {report_path} has no minimum arrivals, so its hold check is not stated "
              "(nextpnr writes them with --detailed-timing-report)")
        hold_count = None

    utilization = {}
    for kind in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "MULT18X18D", "TRELLIS_IO"):
        match = re.findall(rf"{kind}:\s+(\d+)/\s*(\d+)", log)
        if match:
            utilization[kind] = match[-1]
    return fmax, hold_count, utilization, shortest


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

    clocks = sorted({name for fmax, *_ in results.values() for name in fmax})
    print("| Clock | Target MHz | " + " | ".join(f"Seed {s}" for s in seeds) + " |")
    print("|---|---|" + "---|" * len(seeds))
    met = {seed: True for seed in seeds}
    for clock in clocks:
        target = next(fmax[clock][1] for fmax, *_ in results.values() if clock in fmax)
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
    holds = ["not stated" if results[s][1] is None else str(results[s][1]) for s in seeds]
    print("| hold/min violations | 0 | " + " | ".join(holds) + " |")
    for clock in clocks:
        cells = [f"{results[s][3][clock]:.2f}" if clock in results[s][3] else "n/a" for s in seeds]
        print(f"| shortest arrival, {clock} (ns) | | " + " | ".join(cells) + " |")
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
