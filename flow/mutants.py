#!/usr/bin/env python3
"""Planted-fault table: draw, run and prove rows"""

import argparse
import csv
import os
import random
import re
import shutil
import signal
import subprocess
import sys
import tempfile
import time
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TABLE = os.path.join(ROOT, "tests", "mutants.csv")
FIELDS = ["id", "unit", "file", "line", "operator", "original", "mutated", "check", "ci", "expect"]
RTL_CHECK = "bash flow/mutant_check.sh {file}"
LPF_CHECK = "python3 flow/check_pins.py --lpf constraints/bivalve.lpf"

# Units and their line ranges
# A part is a file, or the lines of a file from the step comment that matches the first
# pattern up to the step comment that matches the second. Ranges follow comments rather
# than line numbers because the files keep changing under the table.
UNITS = [
    ("receive link and training", [
        ("rtl/link/rx_training.sv", None, None),
        ("rtl/link/rx_link.sv", None, r"hold 16 frame slots"),
        ("rtl/link/rx_link.sv", r"carry status and event pulses", None)]),
    ("deframer and slot FIFO", [
        ("rtl/link/rx_deframer.sv", None, None),
        ("rtl/link/rx_link.sv", r"hold 16 frame slots", r"carry status and event pulses")]),
    ("timebase and history", [
        ("rtl/engine/timebase.sv", None, None),
        ("rtl/lane/history_bank.sv", None, None),
        ("rtl/lane/lane_front.sv", None, r"Block setup")]),
    ("front filter", [
        ("rtl/lane/front_filter.sv", None, None),
        ("rtl/lane/lane_front.sv", r"Block setup", None)]),
    ("FFT", [
        ("rtl/lane/fft32.sv", None, None),
        ("rtl/lane/back_sdf_stage.sv", None, None)]),
    ("rotator and phase", [
        ("rtl/lane/back_phase.sv", None, None),
        ("rtl/lane/back_rotator.sv", None, None),
        ("rtl/lane/paged_table.sv", None, None),
        ("rtl/lane/lane_back.sv", r"Latch the block parameters", r"Transform each frame"),
        ("rtl/lane/lane_back.sv", r"Rotate by the gain", r"Take the shift|Requantize")]),
    ("requantizer", [
        ("rtl/lane/lane_back.sv", r"Take the shift|Requantize", r"Pair the X and Y")]),
    ("reorder and framer", [
        ("rtl/lane/lane_back.sv", None, r"Latch the block parameters"),
        ("rtl/lane/lane_back.sv", r"Write bins in bit-reversed", r"Rotate by the gain"),
        ("rtl/lane/lane_back.sv", r"Pair the X and Y", None),
        ("rtl/link/tx_link.sv", None, None)]),
    ("engine", [
        ("rtl/engine/delay_engine.sv", None, None)]),
    ("capture and SDRAM controller", [
        ("rtl/capture/capture.sv", None, None),
        ("rtl/capture/capture_collect.sv", None, None),
        ("rtl/capture/sdram_ctrl.sv", None, None)]),
    ("MAC and control port", [
        ("rtl/net/net_pkg.sv", None, None),
        ("rtl/net/net_counter.sv", None, None),
        ("rtl/net/rgmii_rx.sv", None, None),
        ("rtl/net/rx_fifo.sv", None, None),
        ("rtl/net/mac_rx.sv", None, None),
        ("rtl/net/mac_tx.sv", None, None),
        ("rtl/net/request_engine.sv", None, None),
        ("rtl/net/control_port.sv", None, None)]),
    ("flash programmer and reload", [
        ("rtl/flash/flash_spi.sv", None, None),
        ("rtl/flash/flash_programmer.sv", None, None)]),
    ("register bus and top level", [
        ("rtl/common/bv_pkg.sv", None, None),
        ("rtl/common/sync_bit.sv", None, None),
        ("rtl/common/reset_sync.sv", None, None),
        ("rtl/common/bram_sdp.sv", None, None),
        ("rtl/control/reg_slice.sv", None, None),
        ("rtl/control/reg_crossing.sv", None, None),
        ("rtl/control/gain_regs.sv", None, None),
        ("rtl/control/lane_regs.sv", None, None),
        ("rtl/lane/lane.sv", None, None),
        ("rtl/top/sys_clocks.sv", None, None),
        ("rtl/top/board_clocks.sv", None, None),
        ("rtl/top/rx_pins.sv", None, None),
        ("rtl/top/tx_pins.sv", None, None),
        ("rtl/top/clock_out.sv", None, None),
        ("rtl/top/rgmii_pins.sv", None, None),
        ("rtl/top/soft_resets.sv", None, None),
        ("rtl/top/sys_reg_access.sv", None, None),
        ("rtl/top/bivalve_top.sv", None, None)]),
    ("constraints", [
        ("constraints/bivalve.lpf", None, None)]),
]

# Fixed operator list
# The first seven and the three constraint operators are those of the first draw.
# Comparisons with <= and >= count only inside parentheses, where <= cannot be an assignment.
RTL_OPERATORS = [
    "eq-to-ne", "ne-to-eq", "lt-to-le", "plus-to-minus", "and-to-or", "one-to-zero", "zero-to-one",
    "or-to-and", "le-to-lt", "ge-to-gt", "gt-to-ge", "minus-to-plus", "invert-condition", "drop-not",
    "drop-term", "compare-off-by-one", "reset-value", "bit-index-shift", "slice-shift",
    "shift-off-by-one",
]
LPF_OPERATORS = ["site-shift", "iotype-lvcmos", "frequency-halve"]

# Rows that have left the table, whose numbers are never given again
RETIRED = {5, 11, 13, 22, 30}

SIMPLE = {
    "eq-to-ne": (r"==(?!=)", "!="),
    "ne-to-eq": (r"!=(?!=)", "=="),
    "lt-to-le": (r"(?<![<=])<(?![<=])", "<="),
    "plus-to-minus": (r"(?<![+])\+(?![+:])", "-"),
    "and-to-or": (r"&&", "||"),
    "one-to-zero": (r"1'b1", "1'b0"),
    "zero-to-one": (r"1'b0", "1'b1"),
    "or-to-and": (r"\|\|", "&&"),
    "ge-to-gt": (r">=", ">"),
    "gt-to-ge": (r"(?<![-=<>])>(?![>=])", ">="),
    "minus-to-plus": (r"(?<=[\w)\]])(\s*)-(?![-:>=])", r"\1+"),
    "drop-not": (r"!(?!=)", ""),
}

DECLARATION = re.compile(r"^\s*(input|output|inout|logic|wire|reg|bit|int|integer|localparam|parameter|"
                         r"typedef|genvar|module|function|task)\b")
LITERAL = r"(?:(\d+)'([dDhHbB]))?([0-9a-fA-F_]+)\b(?!')"
RESET_IF = re.compile(r"\bif\s*\(\s*!?\s*\w*(?:rst|reset)\w*\s*\)")


def nudge(width, base, digits):
    """Return a literal one step away from the given one, keeping its width and base"""
    radix = {"d": 10, "h": 16, "b": 2, None: 10}[base.lower() if base else None]
    try:
        value = int(digits.replace("_", ""), radix)
    except ValueError:
        return None
    value = 1 if value == 0 else value - 1
    text = {10: str(value), 16: format(value, "x"), 2: format(value, "b")}[radix]
    return f"{width}'{base}{text}" if base else text


def depths(code):
    """Return the parenthesis depth in front of every character"""
    result, depth = [], 0
    for char in code:
        if char == ")":
            depth -= 1
        result.append(depth)
        if char == "(":
            depth += 1
    return result


def closing(code, start):
    """Return the index of the parenthesis that closes the one at start"""
    depth = 0
    for index in range(start, len(code)):
        depth += {"(": 1, ")": -1}.get(code[index], 0)
        if depth == 0:
            return index
    return None


def sites(operator, code, in_reset=False):
    """Return every (start, end, replacement) at which the operator applies to a line of code"""
    result = []
    declaration = bool(DECLARATION.match(code))
    depth = depths(code)

    if operator in SIMPLE:
        pattern, replacement = SIMPLE[operator]
        for match in re.finditer(pattern, code):
            result.append((match.start(), match.end(), match.expand(replacement)))
        return result

    if operator == "le-to-lt":
        return [(m.start(), m.end(), "<") for m in re.finditer(r"(?<![<=])<=", code) if depth[m.start()] > 0]

    if operator == "invert-condition":
        for match in re.finditer(r"\bif\s*\(", code):
            open_at = match.end() - 1
            close_at = closing(code, open_at)
            if close_at is not None:
                inner = code[open_at + 1:close_at]
                result.append((open_at, close_at + 1, f"(!({inner}))"))
        return result

    if operator == "drop-term":
        operand = r"!?[A-Za-z_][\w.]*(?:\[[^\[\]]*\])?"
        for match in re.finditer(rf"({operand})\s*&&\s*", code):
            before = code[:match.start()].rstrip()
            prefix_ok = (before == "" or before.endswith(("(", "&&", "||", "?"))
                         or (before.endswith("=") and not before.endswith(("==", "!=", ">=", "<=")))
                         or (before.endswith("<=") and depth[match.start()] == 0))
            if prefix_ok:
                result.append((match.start(), match.end(), ""))
        return result

    if operator == "compare-off-by-one":
        for match in re.finditer(rf"(==|!=|<=|>=|(?<![<=])<(?![<=])|(?<![-=<>])>(?![>=]))(\s*){LITERAL}\b", code):
            if match.group(1) == "<=" and depth[match.start()] == 0:
                continue
            if match.group(1) in ("==", "!=") and code[match.end(1):match.end(1) + 1] == "=":
                continue
            literal = nudge(match.group(3), match.group(4), match.group(5))
            if literal is None or (match.group(4) is None and not match.group(5).isdigit()):
                continue
            result.append((match.start(), match.end(), match.group(1) + match.group(2) + literal))
        return result

    if operator == "reset-value":
        if not in_reset:
            return result
        for match in re.finditer(rf"<=(\s*)(?:'([01])|{LITERAL})\s*;", code):
            if match.group(2) is not None:
                replacement = "'1" if match.group(2) == "0" else "'0"
            elif match.group(3) is None or match.group(3) == "1":
                continue
            else:
                replacement = nudge(match.group(3), match.group(4), match.group(5))
                if replacement is None:
                    continue
            result.append((match.start(), match.end(), f"<={match.group(1)}{replacement};"))
        return result

    if operator == "bit-index-shift":
        if declaration:
            return result
        for match in re.finditer(r"(?<=[\w\]])\[(\d+)\]", code):
            value = int(match.group(1))
            result.append((match.start(), match.end(), f"[{value - 1 if value else 1}]"))
        return result

    if operator == "slice-shift":
        if declaration:
            return result
        for match in re.finditer(r"(?<=[\w\]])\[(\d+):(\d+)\]", code):
            high, low = int(match.group(1)), int(match.group(2))
            step = -1 if low > 0 else 1
            result.append((match.start(), match.end(), f"[{high + step}:{low + step}]"))
        return result

    if operator == "shift-off-by-one":
        for match in re.finditer(rf"(<<<|>>>|<<|>>)(\s*){LITERAL}\b", code):
            if match.group(4) is None and not match.group(5).isdigit():
                continue
            literal = nudge(match.group(3), match.group(4), match.group(5))
            if literal is not None:
                result.append((match.start(), match.end(), match.group(1) + match.group(2) + literal))
        return result

    if operator == "site-shift":
        for match in re.finditer(r'SITE "([A-Z]+)(\d+)"', code):
            result.append((match.start(), match.end(), f'SITE "{match.group(1)}{int(match.group(2)) + 1}"'))
        return result

    if operator == "iotype-lvcmos":
        return [(m.start(), m.end(), "IO_TYPE=LVCMOS25") for m in re.finditer(r"IO_TYPE=LVDS\b", code)]

    if operator == "frequency-halve":
        for match in re.finditer(r'FREQUENCY PORT "(\w+)" (\d+(?:\.\d+)?) MHz', code):
            result.append((match.start(), match.end(),
                           f'FREQUENCY PORT "{match.group(1)}" {float(match.group(2)) / 2:g} MHz'))
        return result

    raise ValueError(f"unknown operator {operator}")


def code_part(text, kind):
    """Return the line without its comment, with a declaration blanked up to its initial value

    The result keeps the columns of the line, so an operator's sites index the line itself.
    """
    if kind == "lpf":
        return "" if text.lstrip().startswith("#") else text
    code = text.split("//")[0]
    if DECLARATION.match(code):
        value = re.search(r"(?<![=!<>])=(?!=)", code)
        keep = value.end() if value else len(code)
        code = " " * keep + code[keep:]
    return code


def design_lines(lines):
    """Return (eligible, in_reset) flags per line of an RTL file

    Simulation-only code (`ifndef SYNTHESIS, `ifdef SIM_REGPORT), block comments and
    messages are left out. in_reset marks the statements under an `if (rst)` branch.
    """
    eligible, in_reset = [], []
    skip_stack, block_comment = [], False
    reset_depth, reset_next = None, False
    for text in lines:
        stripped = text.strip()
        ok = True
        if block_comment:
            ok = False
            if "*/" in stripped:
                block_comment = False
        elif stripped.startswith("/*"):
            ok = False
            block_comment = "*/" not in stripped
        elif stripped.startswith("`ifndef SYNTHESIS") or stripped.startswith("`ifdef SIM_REGPORT"):
            skip_stack.append([True, True])
            ok = False
        elif stripped.startswith("`ifdef") or stripped.startswith("`ifndef"):
            skip_stack.append([False, False])
            ok = False
        elif stripped.startswith("`else"):
            if skip_stack and skip_stack[-1][0]:
                skip_stack[-1][1] = not skip_stack[-1][1]
            ok = False
        elif stripped.startswith("`endif"):
            if skip_stack:
                skip_stack.pop()
            ok = False
        if any(skipping for _, skipping in skip_stack) or re.search(r"\$(error|fatal|warning|display|info)", stripped):
            ok = False
        code = stripped.split("//")[0]

        # follow the reset branch
        resetting = reset_depth is not None or reset_next
        reset_next = False
        match = RESET_IF.search(code)
        if reset_depth is not None:
            for token in re.findall(r"\b(begin|end)\b", code):
                reset_depth += 1 if token == "begin" else -1
                if reset_depth == 0:
                    reset_depth = None
                    break
        elif match:
            rest = code[match.end():]
            if re.match(r"\s*begin\b", rest):
                reset_depth = 1
                resetting = False
            elif "<=" in rest:
                resetting = True
            elif rest.strip() == "":
                reset_next = True
        eligible.append(ok and bool(code.strip()))
        in_reset.append(resetting)
    return eligible, in_reset


def part_lines(path, lines, start, end):
    """Return the 1-based line numbers of a part"""
    first, last = 1, len(lines)
    if start is not None:
        found = [n for n, t in enumerate(lines, 1) if "//" in t and re.search(start, t.split("//", 1)[1])]
        if not found:
            raise SystemExit(f"mutants: no step comment matching '{start}' in {path}")
        first = found[0]
    if end is not None:
        found = [n for n, t in enumerate(lines, 1)
                 if n > first and "//" in t and re.search(end, t.split("//", 1)[1])]
        if not found:
            raise SystemExit(f"mutants: no step comment matching '{end}' after line {first} in {path}")
        last = found[0] - 1
    return range(first, last + 1)


def read_lines(path):
    with open(os.path.join(ROOT, path)) as handle:
        return handle.read().splitlines()


def candidates(unit):
    """Return every (file, line, operator) of a unit at which an operator applies"""
    parts = next(parts for name, parts in UNITS if name == unit)
    result = []
    for path, start, end in parts:
        kind = "lpf" if path.endswith(".lpf") else "rtl"
        lines = read_lines(path)
        if kind == "rtl":
            eligible, in_reset = design_lines(lines)
        else:
            eligible, in_reset = [bool(t.strip()) for t in lines], [False] * len(lines)
        operators = LPF_OPERATORS if kind == "lpf" else RTL_OPERATORS
        for number in part_lines(path, lines, start, end):
            if not eligible[number - 1]:
                continue
            code = code_part(lines[number - 1], kind)
            for operator in operators:
                if sites(operator, code, in_reset[number - 1]):
                    result.append((path, number, operator))
    return result


def mutate(path, number, operator, rng):
    """Return (original, mutated) for one drawn site of the operator on a line"""
    lines = read_lines(path)
    kind = "lpf" if path.endswith(".lpf") else "rtl"
    _, in_reset = design_lines(lines) if kind == "rtl" else (None, [False] * len(lines))
    original = lines[number - 1]
    code = code_part(original, kind)
    start, end, replacement = rng.choice(sites(operator, code, in_reset[number - 1]))
    return original, original[:start] + replacement + original[end:]


def lint_design(root, path, mutated_text=None, number=None):
    """Return (ok, message) after linting the whole design, with one line replaced if given"""
    with open(os.path.join(root, "flow", "sources.f")) as handle:
        listed = handle.read()
    if not re.search(rf"^{re.escape(path)}\s*$", listed, re.M):
        return False, f"{path} is not listed in flow/sources.f"
    with tempfile.TemporaryDirectory(dir=os.environ.get("TMPDIR", "/tmp")) as scratch:
        sources = os.path.join(scratch, "sources.f")
        if mutated_text is not None:
            with open(os.path.join(root, path)) as handle:
                lines = handle.read().splitlines()
            lines[number - 1] = mutated_text
            copy = os.path.join(scratch, os.path.basename(path))
            with open(copy, "w") as handle:
                handle.write("\n".join(lines) + "\n")
            listed = re.sub(rf"^{re.escape(path)}\s*$", copy, listed, flags=re.M)
        with open(sources, "w") as handle:
            handle.write(listed)
        models = sorted(os.path.join("sim/ecp5", f) for f in os.listdir(os.path.join(root, "sim/ecp5"))
                        if f.endswith(".v"))
        result = subprocess.run(["verilator", "--lint-only", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                                 "--timescale", "1ps/1ps", "--top-module", "bivalve_top",
                                 "sim/ecp5/waivers.vlt", "-f", sources] + models,
                                cwd=root, capture_output=True, text=True)
        errors = [line for line in result.stderr.splitlines() if line.startswith("%Error")]
        if result.returncode != 0:
            return False, (errors[0] if errors else "verilator failed")

        # elaborate with the synthesis front end too, which refuses some selects that Verilator only warns about
        cells = subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True).stdout.strip()
        result = subprocess.run(["yosys", "-p", f"read_slang -f {sources} -v {cells}/ecp5/cells_bb.v "
                                 "-v flow/ecp5_blackboxes.v --empty-blackboxes --top bivalve_top"],
                                cwd=root, capture_output=True, text=True,
                                env=dict(os.environ, TMPDIR=os.environ.get("TMPDIR", "/tmp")))
        errors = [line for line in (result.stdout + result.stderr).splitlines() if "error:" in line]
        if result.returncode != 0:
            return False, (errors[0] if errors else "read_slang failed")
    return True, ""


def read_table(table):
    if not os.path.exists(table):
        return []
    with open(table) as handle:
        rows = list(csv.DictReader(handle))
    for row in rows:
        for field in FIELDS:
            row.setdefault(field, "")
            if row[field] is None:
                row[field] = ""
    return rows


def write_table(table, rows):
    with open(table, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=FIELDS, lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)


def changed_lines(path, base):
    """Return the line numbers of path that differ from commit base, as in the working tree"""
    result = subprocess.run(["git", "diff", "-U0", base, "--", path], cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0:
        raise SystemExit(f"mutants: git diff against {base} failed: {result.stderr.strip()}")
    numbers = set()
    for match in re.finditer(r"^@@ -\S+ \+(\d+)(?:,(\d+))? @@", result.stdout, re.M):
        first, count = int(match.group(1)), int(match.group(2) or 1)
        numbers.update(range(first, first + count))
    return numbers


def draw(args):
    rows = read_table(args.table)
    next_id = 1 + max([int(r["id"]) for r in rows] + list(RETIRED))
    back = sorted(RETIRED & {int(r["id"]) for r in rows})
    if back:
        raise SystemExit(f"mutants: retired rows {back} are in the table again")
    units = [name for name, _ in UNITS]
    if args.unit:
        if args.unit not in units:
            raise SystemExit(f"mutants: unknown unit '{args.unit}'")
        units = [args.unit]

    # draw each unit from its own generator, so one unit's redraws leave the others alone
    for unit in units:
        have = [r for r in rows if r["unit"] == unit and r["expect"] != "equivalent"]
        need = args.add if args.changed_since else args.per_unit - len(have)
        print(f"draw: {unit}: {len(have)} rows, drawing {max(need, 0)}")
        if need <= 0:
            continue
        rng = random.Random(f"{args.seed}/{unit}")
        taken = {(r["file"], r["original"]) for r in rows}
        pool = candidates(unit)
        if args.changed_since:
            changed = {path: changed_lines(path, args.changed_since) for path in {p for p, _, _ in pool}}
            pool = [site for site in pool if site[1] in changed[site[0]]]
        print(f"draw: {unit}: {len(pool)} candidate sites")
        while need > 0:
            if not pool:
                raise SystemExit(f"mutants: {unit}: no candidates left")
            path, number, operator = pool.pop(rng.randrange(len(pool)))
            original, mutated = mutate(path, number, operator, rng)
            lines = read_lines(path)
            if (path, original) in taken:
                continue
            if lines.count(original) != 1:
                print(f"draw: {path}:{number} {operator}: line occurs {lines.count(original)} times, drawn again")
                continue
            if path.endswith(".sv"):
                ok, message = lint_design(ROOT, path, mutated, number)
                if not ok:
                    print(f"draw: {path}:{number} {operator}: does not build ({message[:100]}), drawn again")
                    continue
            kind_check = LPF_CHECK if path.endswith(".lpf") else RTL_CHECK.format(file=path)
            rows.append({"id": next_id, "unit": unit, "file": path, "line": number, "operator": operator,
                         "original": original, "mutated": mutated, "check": kind_check, "ci": "no",
                         "expect": "caught"})
            taken.add((path, original))
            print(f"draw: {next_id}: {path}:{number} {operator}")
            print(f"      - {original.strip()}")
            print(f"      + {mutated.strip()}")
            next_id += 1
            need -= 1
    write_table(args.table, rows)
    return 0


def copy_tree(work):
    """Copy the tracked and unignored files of the tree into work, or every file outside a checkout"""
    result = subprocess.run(["git", "ls-files", "--cached", "--others", "--exclude-standard"], cwd=ROOT,
                            capture_output=True, text=True)
    if result.returncode == 0:
        listed = result.stdout.splitlines()
    else:
        listed = []
        for folder, subfolders, files in os.walk(ROOT):
            subfolders[:] = [d for d in subfolders if d not in ("build", "__pycache__", ".git")]
            listed += [os.path.relpath(os.path.join(folder, f), ROOT) for f in files]
    for name in listed:
        source = os.path.join(ROOT, name)
        if not os.path.isfile(source):
            continue
        os.makedirs(os.path.join(work, os.path.dirname(name)), exist_ok=True)
        shutil.copy2(source, os.path.join(work, name))
    os.makedirs(os.path.join(work, "build"), exist_ok=True)


def locate(lines, row):
    """Return (line number, note) of the drawn line, or (None, reason)"""
    number = int(row["line"])
    if number <= len(lines) and lines[number - 1] == row["original"]:
        return number, ""
    found = [n for n, text in enumerate(lines, 1) if text == row["original"]]
    if len(found) == 1:
        return found[0], f"line moved from {number} to {found[0]}"
    if not found:
        return None, f"{row['file']}:{number} no longer holds the drawn line, and it occurs nowhere else"
    return None, f"the drawn line is not at {number} and occurs {len(found)} times"


def run_check(work, command, timeout, everything=False):
    """Run a check in its own process group, so a time-out stops all of it; return (status, summary)"""
    log = os.path.join(work, "build", "mutant_check.log")
    environment = dict(os.environ, MUTANT_ALL_CHECKS="1") if everything else None
    with open(log, "w") as handle:
        process = subprocess.Popen(command, shell=True, cwd=work, stdout=handle, stderr=subprocess.STDOUT,
                                   start_new_session=True, env=environment)
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            status = None
    with open(log) as handle:
        output = handle.read().strip().splitlines()
    summary = " / ".join(line for line in output if line.startswith("mutant_check:"))[-300:] \
        or " / ".join(output[-2:])
    return status, summary


def check_plan(command):
    """Return what a check command runs, so rows with the same checks share one baseline"""
    match = re.fullmatch(r"bash flow/mutant_check.sh (\S+)", command.strip())
    if not match:
        return command
    result = subprocess.run(["bash", "flow/mutant_check.sh", "--plan", match.group(1)], cwd=ROOT,
                            capture_output=True, text=True)
    return result.stdout.strip() or command


def baseline(command, work_root, timeout):
    """Run a check on an unplanted copy; return (passed, summary, seconds)"""
    begin = time.time()
    work = tempfile.mkdtemp(prefix="baseline-", dir=work_root)
    copy_tree(work)
    status, summary = run_check(work, command, timeout, everything=True)
    if status == 0:
        shutil.rmtree(work, ignore_errors=True)
    else:
        summary += f"; copy kept in {work}"
    return status == 0, summary, time.time() - begin


def plant(row, work_root, timeout):
    """Copy the tree, plant one row and run its check; return (verdict, detail, seconds)"""
    begin = time.time()
    work = tempfile.mkdtemp(prefix=f"mutant{row['id']}-", dir=work_root)
    copy_tree(work)

    # find and plant the fault
    target = os.path.join(work, row["file"])
    if not os.path.exists(target):
        shutil.rmtree(work, ignore_errors=True)
        return "stale", f"{row['file']} no longer exists", time.time() - begin
    with open(target) as handle:
        lines = handle.read().splitlines()
    number, note = locate(lines, row)
    if number is None:
        shutil.rmtree(work, ignore_errors=True)
        verdict = "stale" if "nowhere" in note else "ambiguous"
        return verdict, note, time.time() - begin
    if note:
        print(f"mutant {row['id']}: {note}", flush=True)
    lines[number - 1] = row["mutated"]
    with open(target, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # a planted design must still build, or the check would fail for the wrong reason
    if row["file"].endswith(".sv"):
        ok, message = lint_design(work, row["file"])
        if not ok:
            return "unbuildable", f"{message[:160]}; copy kept in {work}", time.time() - begin

    status, tail = run_check(work, row["check"], timeout)
    seconds = time.time() - begin
    prefix = f"{note}; " if note else ""
    if status is None:
        return "timed-out", f"{prefix}check stopped after {timeout} s; copy kept in {work}", seconds
    if status != 0:
        shutil.rmtree(work, ignore_errors=True)
        return "killed", prefix + tail, seconds
    return "survived", f"{prefix}{tail}; copy kept in {work}", seconds


def run(args):
    rows = read_table(args.table)
    if len(rows) < 3:
        print(f"mutants: table has {len(rows)} rows, at least 3 are needed")
        return 1
    if not any(row["file"].endswith(".lpf") for row in rows):
        print("mutants: no row plants a fault in the constraints")
        return 1
    if args.rows:
        wanted = {ident.strip() for ident in args.rows.split(",")}
        missing = wanted - {row["id"] for row in rows}
        if missing:
            print(f"mutants: no rows {', '.join(sorted(missing))} in the table")
            return 1
        rows = [row for row in rows if row["id"] in wanted]
    elif args.ci:
        rows = [row for row in rows if row["ci"] == "yes"]
    if args.ci and not any(row["file"].endswith(".lpf") for row in rows):
        print("mutants: the CI rows plant no fault in the constraints")
        return 1

    # list what runs and what does not
    active = []
    for row in rows:
        if row["expect"] == "equivalent":
            print(f"mutant {row['id']}: {row['file']}:{row['line']} {row['operator']}: shown equivalent, not run")
            continue
        if row["expect"] not in ("caught", "miss"):
            print(f"mutant {row['id']}: unknown expectation '{row['expect']}'")
            return 1
        print(f"mutant {row['id']}: {row['unit'] or '-'}: {row['file']}:{row['line']} {row['operator']}: "
              f"{row['check']}", flush=True)
        active.append(row)

    work_root = os.environ.get("MUTANT_WORK", os.path.join(ROOT, "build", "mutants", "work"))
    os.makedirs(work_root, exist_ok=True)
    print(f"mutants: running {len(active)} rows, {args.jobs} at a time, copies in {work_root}", flush=True)

    # run every distinct check once without a fault, because a check that already fails
    # would count every row that it guards as caught
    broken = {}
    if args.baseline:
        plans = {}
        for row in active:
            plans.setdefault(check_plan(row["check"]), row["check"])
        print(f"mutants: {len(plans)} distinct checks, running each without a fault first", flush=True)

        def clean(item):
            plan, command = item
            passed, summary, seconds = baseline(command, work_root, args.timeout)
            print(f"baseline {plan}: {'passed' if passed else 'FAILED'} after {seconds:.0f} s: {summary}",
                  flush=True)
            return plan, passed, summary

        with ThreadPoolExecutor(max_workers=args.jobs) as pool:
            for plan, passed, summary in pool.map(clean, plans.items()):
                if not passed:
                    broken[plan] = summary

    def one(row):
        plan = check_plan(row["check"]) if broken else None
        if plan in broken:
            return row, "baseline-fails", f"the check fails without the fault: {broken[plan]}", 0.0
        verdict, detail, seconds = plant(row, work_root, args.timeout)
        print(f"mutant {row['id']}: {verdict} after {seconds:.0f} s", flush=True)
        return row, verdict, detail, seconds

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(one, active))

    # compare each verdict with the row's expectation
    passed = failed = 0
    for row, verdict, detail, seconds in results:
        expected = "killed" if row["expect"] == "caught" else "survived"
        good = verdict == expected
        label = verdict if row["expect"] == "caught" else f"{verdict} (listed miss)"
        print(f"mutant {row['id']}: {label}, {seconds:.0f} s: {detail}")
        if verdict == "stale":
            print(f"mutant {row['id']}: the drawn line is gone, so the row must leave the table")
        elif verdict == "unbuildable":
            print(f"mutant {row['id']}: the planted design does not build, so the row must leave the table")
        elif verdict == "timed-out":
            print(f"mutant {row['id']}: the check did not finish, so the row is undecided")
        elif row["expect"] == "miss" and verdict == "killed":
            print(f"mutant {row['id']}: listed as a miss but caught, so the table must be updated")
        passed += good
        failed += not good
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


# Operator examples for the self-test: operator, line, one expected result
EXAMPLES = [
    ("eq-to-ne", "assign slot_end = cycle == 7'd111;", "assign slot_end = cycle != 7'd111;"),
    ("lt-to-le", "flag <= value < 0;", "flag <= value <= 0;"),
    ("le-to-lt", "if (count <= 4'd5) flag <= 1'b1;", "if (count < 4'd5) flag <= 1'b1;"),
    ("gt-to-ge", "flag <= value > limit;", "flag <= value >= limit;"),
    ("minus-to-plus", "x <= a - 4'd1;", "x <= a + 4'd1;"),
    ("invert-condition", "if (a && b) x <= y;", "if (!(a && b)) x <= y;"),
    ("drop-not", "assign go = !busy && ready;", "assign go = busy && ready;"),
    ("drop-term", "assign go = !busy && ready;", "assign go = ready;"),
    ("compare-off-by-one", "done = (count == 5'd27);", "done = (count == 5'd26);"),
    ("compare-off-by-one", "done = count >= 0;", "done = count >= 1;"),
    ("reset-value", "      shift <= 4'd4;", "      shift <= 4'd3;"),
    ("reset-value", "      value <= '0;", "      value <= '1;"),
    ("bit-index-shift", "bank <= header[tag][40];", "bank <= header[tag][39];"),
    ("slice-shift", "re = word[33:17];", "re = word[32:16];"),
    ("slice-shift", "im = word[16:0];", "im = word[17:1];"),
    ("shift-off-by-one", "half = one << 3;", "half = one << 2;"),
    ("zero-to-one", "logic [1:0] state = 1'b0;", "logic [1:0] state = 1'b1;"),
    ("site-shift", 'LOCATE COMP "led[0]" SITE "A13";', 'LOCATE COMP "led[0]" SITE "A14";'),
    ("frequency-halve", 'FREQUENCY PORT "ref_clk" 100 MHz;', 'FREQUENCY PORT "ref_clk" 50 MHz;'),
]

# Lines that an operator must leave alone
NON_EXAMPLES = [
    ("le-to-lt", "x <= y;"),
    ("compare-off-by-one", "x <= 4'd3;"),
    ("bit-index-shift", "logic [3:0] bank [2];"),
    ("slice-shift", "input logic [31:0] data,"),
    ("lt-to-le", "x <= y << 2;"),
    ("gt-to-ge", "x <= y >> 2;"),
    ("drop-term", "assign go = a == b && c;"),
    ("reset-value", "      value <= next;"),
    ("minus-to-plus", "logic [WIDTH-1:0] pipe;"),
    ("zero-to-one", "output logic [1:0] flag, // 1'b0 when idle"),
    ("compare-off-by-one", "if (length < 7'(LIMIT)) ok <= 1'b0;"),
]


def selftest(args):
    passed = failed = 0

    def report(name, ok, detail=""):
        nonlocal passed, failed
        print(f"{'PASS' if ok else 'FAIL'} {name}{': ' + detail if detail and not ok else ''}")
        passed += ok
        failed += not ok

    # operators
    for operator, line, expected in EXAMPLES:
        kind = "lpf" if operator in LPF_OPERATORS else "rtl"
        results = [line[:s] + r + line[e:] for s, e, r in sites(operator, code_part(line, kind), True)]
        report(f"{operator} on '{line.strip()}'", expected in results, f"gave {results}")
    for operator, line in NON_EXAMPLES:
        found = sites(operator, code_part(line, "rtl"), False)
        report(f"{operator} leaves '{line.strip()}'", not found, f"gave {found}")
    report("every operator has an example",
           {e[0] for e in EXAMPLES} | set(SIMPLE) >= set(RTL_OPERATORS + LPF_OPERATORS) - {"iotype-lvcmos"})

    # eligible lines and reset branches
    text = ["always_ff @(posedge clk or posedge rst) begin", "  if (rst) begin", "    a <= 4'd2;", "  end else begin",
            "    a <= a + 4'd1;", "  end", "end", "`ifndef SYNTHESIS", "  assert (a != 4'd9);", "`endif",
            "// x == y", "if (rst) b <= '0;", "`ifdef SIM_REGPORT", "  c <= 1'b1;", "`else", "  c <= 1'b0;",
            "`endif", "`ifdef OTHER", "  d <= 1'b1;", "`else", "  d <= 1'b0;", "`endif"]
    eligible, in_reset = design_lines(text)
    report("reset branch found", in_reset[2] and not in_reset[4] and in_reset[11], str(in_reset))
    report("simulation-only and comment lines left out", not eligible[8] and not eligible[10] and eligible[4])
    report("both branches of other conditionals kept", not eligible[13] and eligible[15] and eligible[18]
           and eligible[20], str(eligible[12:]))

    # moved, gone and repeated lines
    row = {"file": "x.sv", "line": "2", "original": "b"}
    report("line in place", locate(["a", "b", "c"], row) == (2, ""))
    report("line moved", locate(["a", "z", "c", "b"], row)[0] == 4)
    report("line gone", locate(["a", "z", "c"], row)[0] is None and "nowhere" in locate(["a", "z"], row)[1])
    report("line repeated", locate(["b", "z", "b"], row)[0] is None)

    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


def equiv(args):
    """Try to prove one row equivalent to the design with yosys, on the module that holds its line"""
    rows = [r for r in read_table(args.table) if r["id"] == str(args.id)]
    if not rows:
        print(f"equiv: no row {args.id}")
        return 1
    row = rows[0]
    lines = read_lines(row["file"])
    number, note = locate(lines, row)
    if number is None:
        print(f"equiv: row {row['id']}: {note}")
        return 1
    modules = [re.match(r"\s*module\s+(\w+)", t) for t in lines[:number]]
    names = [m.group(1) for m in modules if m]
    if not names:
        print(f"equiv: no module around {row['file']}:{number}")
        return 1
    module = args.top or names[-1]
    with open(os.path.join(ROOT, "flow", "sources.f")) as handle:
        sources = [t.split("#")[0].strip() for t in handle]
    sources = [t for t in sources if t and not t.startswith("+")]

    # read the design twice, once with the line planted, and match the two copies
    work = tempfile.mkdtemp(prefix=f"equiv{row['id']}-", dir=os.environ.get("TMPDIR", "/tmp"))
    planted = list(lines)
    planted[number - 1] = row["mutated"]
    copies = {}
    for side, text in (("gold", lines), ("gate", planted)):
        os.makedirs(os.path.join(work, side))
        copies[side] = os.path.join(work, side, os.path.basename(row["file"]))
        with open(copies[side], "w") as handle:
            handle.write("\n".join(text) + "\n")
    cells = subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True).stdout.strip()
    models = f"-v {cells}/ecp5/cells_bb.v -v {ROOT}/flow/ecp5_blackboxes.v --empty-blackboxes"
    script = []
    for side in ("gold", "gate"):
        files = " ".join(copies[side] if f == row["file"] else os.path.join(ROOT, f) for f in sources)
        script += [f"read_slang -I {ROOT}/rtl/generated -I {ROOT}/rtl/common --top {module} {files} {models}",
                   f"hierarchy -top {module}", "proc", "flatten", "memory", "opt_clean",
                   f"rename {module} {side}", f"design -stash {side}"]
    script += ["design -copy-from gold -as gold gold", "design -copy-from gate -as gate gate",
               "equiv_make gold gate equiv", "hierarchy -top equiv", "async2sync",
               f"equiv_simple -seq {args.depth}", f"equiv_induct -seq {args.depth}", "equiv_status -assert"]
    with open(os.path.join(work, "equiv.ys"), "w") as handle:
        handle.write("\n".join(script) + "\n")
    print(f"equiv: row {row['id']}: {row['file']}:{number} in module {module}, script {work}/equiv.ys", flush=True)
    result = subprocess.run(["yosys", "-q", "-l", os.path.join(work, "equiv.log"), "-s",
                             os.path.join(work, "equiv.ys")], cwd=work, capture_output=True, text=True,
                            env=dict(os.environ, TMPDIR=os.environ.get("TMPDIR", "/tmp")))
    with open(os.path.join(work, "equiv.log")) as handle:
        status = [t.strip() for t in handle if "equiv" in t.lower() and ("proven" in t or "unproven" in t.lower()
                                                                        or "Found" in t)]
    for line in status[-4:]:
        print(f"equiv: {line}")
    if result.returncode == 0:
        print(f"equiv: row {row['id']} is equivalent within module {module}")
        return 0
    print(f"equiv: row {row['id']} not shown equivalent (yosys exit {result.returncode}), see {work}/equiv.log")
    return 1


def units(args):
    for name, parts in UNITS:
        total = 0
        for path, start, end in parts:
            lines = read_lines(path)
            span = part_lines(path, lines, start, end)
            total += len(span)
            print(f"{name}: {path}:{span.start}-{span.stop - 1}")
        count = len(candidates(name))
        print(f"{name}: {total} lines, {count} candidate sites")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Planted-fault check")
    commands = parser.add_subparsers(dest="command", required=True)
    draw_parser = commands.add_parser("draw", help="top every unit up to --per-unit rows not shown equivalent")
    draw_parser.add_argument("--seed", type=int, required=True)
    draw_parser.add_argument("--per-unit", type=int, default=2)
    draw_parser.add_argument("--unit")
    draw_parser.add_argument("--changed-since", metavar="REV",
                             help="draw only in lines changed since commit REV, --add rows per unit")
    draw_parser.add_argument("--add", type=int, default=2)
    draw_parser.add_argument("--table", default=TABLE)
    run_parser = commands.add_parser("run", help="plant each row in a copy of the tree and expect its check to fail")
    run_parser.add_argument("--ci", action="store_true", help="only the rows marked for CI")
    run_parser.add_argument("--rows", help="comma-separated row ids")
    run_parser.add_argument("--jobs", type=int, default=3)
    run_parser.add_argument("--timeout", type=int, default=2400)
    run_parser.add_argument("--baseline", action="store_true", help="run each distinct check without a fault first")
    run_parser.add_argument("--table", default=TABLE)
    units_parser = commands.add_parser("units", help="list the units, their line ranges and candidate sites")
    units_parser.add_argument("--table", default=TABLE)
    equiv_parser = commands.add_parser("equiv", help="try to prove a row equivalent within the module of its line")
    equiv_parser.add_argument("id", type=int)
    equiv_parser.add_argument("--depth", type=int, default=8)
    equiv_parser.add_argument("--top", help="prove at this module instead, to cover its parameter values")
    equiv_parser.add_argument("--table", default=TABLE)
    selftest_parser = commands.add_parser("selftest", help="try the operators, line search and reset finder")
    selftest_parser.add_argument("--table", default=TABLE)
    args = parser.parse_args()
    args.table = os.path.abspath(args.table)
    return {"draw": draw, "run": run, "units": units, "selftest": selftest, "equiv": equiv}[args.command](args)


if __name__ == "__main__":
    sys.exit(main())
