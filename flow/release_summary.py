#!/usr/bin/env python3
"""Release summary.

Reads the stage logs and stage times that flow/release.sh leaves in its folder,
picks every figure of the release from them and writes summary.md beside them.
A stage whose log lacks one of its result lines fails the summary.
"""
import argparse
import re
import sys
from pathlib import Path

# stage, target, patterns of the result lines (each must match at least once), and any
# further logs under the build folder that hold the stage's figures
STAGES = [
    ("synth", "netlist written", [r"stage build/synth: (running|inputs unchanged, kept)"]),
    ("test", "lint, model tests, pin check, unit testbenches, top-level testbench, pack and CI planted faults pass",
     [r"^\d+ passed(, \d+ xfailed)? in ", r"^unit: \w+: \d+ passed, 0 failed", r"^\d+ passed, 0 failed$",
      r"^tb: 0 unexpected results"]),
    ("pnr", "every clock met, hold too, on the committed seed and one other, all four reported",
     [r"^\| (dsp_clk|sys_clk|tx_clk|rx\d_clk|rgmii_rxc|hold)", r"^seed \d: ", r"^pnr_summary: committed seed \d+ meets timing"]),
    ("golden", "every clock met on the committed seed and one other, packed with next boot address 0x400000",
     [r"^seed \d: ", r"^pnr_summary: committed seed \d+ meets timing", r"next boot 0x400000"]),
    ("cdc", "every crossing listed, synchronized and bounded", [r"^cdc: PASS"]),
    ("flash-image", "16 MB image, every offset checked", [r"^flash_image: "]),
    ("netlist-smoke", "a scenario passes on the synthesized netlist", [r"^netlist_smoke: PASS"]),
    ("fourstate", "no unknown control output after reset, planted unknown caught",
     [r"^fourstate: PASS", r"^fourstate: FAIL"]),
    ("coverage", "90% of the RTL lines", [r"^coverage: total ", r"^coverage: PASS"]),
    ("models", "netlist cell models agree", [r"^\d+ passed, 0 failed$"]),
    ("model", "Murphi models pass", [r"^model: all models passed"]),
    ("system", "image switching, every fallback path", [r"^\d+ passed, 0 failed$"]),
    ("soak", "520 blocks compared with the model", [r"PASS soak"]),
    ("rates", "link, lane, capture and SDRAM rates within their bounds", [r"^tb: rates: ", r"PASS rates"],
     ["rates/rates/sim.log"]),
    ("mutants-all", "every row of the planted-fault table matches its mark", [r"^\d+ passed, 0 failed$"]),
    ("ooc", "each unit about a third faster than its clock, or a listed miss", [r"^ooc: \w+ \(target", r"Max frequency", r"^ooc: PASS"]),
    ("utilization", "delay-model engine within its size, block RAM and multiplier bounds",
     [r"^\| Delay-model engine \|", r"^\| Whole image \|"]),
]

# The engine may grow by under a tenth for the quintic polynomials, from the 3,324 LUT equivalents
# of release 1.0. Block RAM and multipliers stay within the requirements' engine row.
ENGINE_LUTS = 3656
ENGINE_LUTS_RELEASE_1_0 = 3324
ENGINE_DP16KD = 4
ENGINE_MULT18X18D = 8
ENGINE_ROW = re.compile(r"^\| Delay-model engine \| 1 \| (\d+) \| (\d+) \| (\d+) \| (\d+) \| (\d+) \| (\d+) \| (\d+) \|")


def engine_size(log):
    """Judge the engine row of the utilization log; return (table lines, problems)"""
    text = log.read_text(errors="replace").splitlines() if log.exists() else []
    rows = [line for line in text if line.startswith("| Delay-model engine |")]
    if len(rows) != 1:
        return [], [f"utilization: {len(rows)} engine rows in {log}, expected exactly one"]
    match = ENGINE_ROW.match(rows[0])
    if not match:
        return [], [f"utilization: unparsed engine row {rows[0]!r}"]
    lut4, ccu2c, _, lut_ram, dp16kd, mult, printed = (int(value) for value in match.groups())
    luts = lut4 + 2 * ccu2c + 4 * lut_ram
    if luts != printed:
        return [], [f"utilization: the engine row gives {printed} LUT equivalents, its cells add up to {luts}"]
    figures = [
        ("LUT equivalents (LUT4 + 2 CCU2C + 4 LUT RAM)",
         f"at most {ENGINE_LUTS:,} (release 1.0: {ENGINE_LUTS_RELEASE_1_0:,})", luts, ENGINE_LUTS),
        ("DP16KD", f"at most {ENGINE_DP16KD}", dp16kd, ENGINE_DP16KD),
        ("MULT18X18D", f"at most {ENGINE_MULT18X18D}", mult, ENGINE_MULT18X18D),
    ]
    lines = ["", "## Delay-model engine", "", "| Figure | Target | Release run | Result |", "|---|---|---|---|"]
    problems = []
    for name, target, value, bound in figures:
        met = value <= bound
        lines.append(f"| {name} | {target} | {value:,} | {'met' if met else '**not met**'} |")
        if not met:
            problems.append(f"utilization: engine {name} {value:,}, target {target}")
    return lines, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("folder", type=Path)
    args = parser.parse_args()

    times = {}
    stages_file = args.folder / "stages.tsv"
    if not stages_file.exists():
        print(f"release_summary: {stages_file} missing")
        return 1
    for line in stages_file.read_text().splitlines():
        fields = line.split("\t")
        if len(fields) != 3:
            print(f"release_summary: unparsed line in {stages_file}: {line!r}")
            return 1
        times[fields[0]] = (int(fields[1]), int(fields[2]))

    commit = (args.folder / "commit.txt").read_text().strip()
    lines = [f"# Release run of commit {commit}", "",
             "| Stage | Time | Target | Result |", "|---|---|---|---|"]
    details = []
    problems = []
    for stage, target, patterns, *extra in STAGES:
        if stage not in times:
            problems.append(f"{stage}: did not run")
            lines.append(f"| {stage} | not run | {target} | **not run** |")
            continue
        rc, seconds = times[stage]
        log = args.folder / f"{stage}.log"
        text = log.read_text(errors="replace").splitlines() if log.exists() else []
        # a stage whose figures stay in its scenario's log names that log as well
        for name in (extra[0] if extra else []):
            path = args.folder.parent / name
            if path.exists():
                text += path.read_text(errors="replace").splitlines()
        # keep the log's order, so that each figure stays under its unit or seed
        found = [line for line in text if any(re.search(pattern, line) for pattern in patterns)]
        for pattern in patterns:
            if not any(re.search(pattern, line) for line in found):
                problems.append(f"{stage}: no line matches {pattern!r} in {log}")
        state = "passed" if rc == 0 else f"**failed** (exit {rc})"
        if rc != 0:
            problems.append(f"{stage}: exit {rc}")
        lines.append(f"| {stage} | {seconds // 60} min {seconds % 60} s | {target} | {state} |")
        details += ["", f"## {stage}", "", "```"] + found[-40:] + ["```"]

    if "utilization" in times:
        engine_lines, engine_problems = engine_size(args.folder / "utilization.log")
        lines += engine_lines
        problems += engine_problems

    summary = "\n".join(lines + details) + "\n"
    (args.folder / "summary.md").write_text(summary)
    print(summary)
    for problem in problems:
        print(f"release_summary: {problem}")
    print(f"release_summary: {len(STAGES) - len(problems)} of {len(STAGES)} stages give their figures"
          if not problems else f"release_summary: FAIL, {len(problems)} problems")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
