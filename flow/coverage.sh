#!/usr/bin/env bash
# Line coverage of the RTL by the top-level testbench
# usage: flow/coverage.sh [SCENARIO...]
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
out=${COVERAGE_BUILD:-build/coverage}
jobs=${TB_JOBS:-8}
target=90
mkdir -p "$out"

# pick the scenarios
if [ $# -gt 0 ]; then
  scenarios=("$@")
else
  read -r -a scenarios <<< "$(python3 tests/tb/scenarios.py --list)"
fi
if [ ${#scenarios[@]} -eq 0 ]; then
  echo "coverage: FAIL, no scenarios"
  exit 1
fi

# build the testbench with line coverage
echo "coverage: building with Verilator line coverage"
start=$SECONDS
if ! verilator --binary --timing --coverage-line -Wno-fatal -Wno-lint -Wno-style --timescale 1ps/1ps \
     -DSIM_REGPORT --top-module tb_top -Irtl/generated -Irtl/common -f flow/sources.f sim/ecp5/*.v \
     tests/tb/tb_top.sv -Mdir "$out/obj" -o tb_top -j "$jobs" > "$out/build.log" 2>&1; then
  grep -m 20 '%Error' "$out/build.log"
  echo "coverage: FAIL, the testbench did not build, see $out/build.log"
  exit 1
fi
echo "coverage: built in $((SECONDS - start)) s"

# run the scenarios, each writing its own coverage file
run_one() {
  local name=$1
  local dir=$out/$name
  mkdir -p "$dir"
  rm -f "$dir/coverage.dat" "$dir/result"
  if ! python3 tests/tb/scenarios.py --scenario "$name" --out "$dir" > "$dir/vectors.log" 2>&1; then
    echo "FAIL $name: no vectors, see $dir/vectors.log" > "$dir/result"
    return
  fi
  # shellcheck disable=SC2046
  timeout 1800 "$out/obj/tb_top" $(cat "$dir/args.txt") "+verilator+coverage+file+$dir/coverage.dat" \
    > "$dir/sim.log" 2>&1
  local line
  line=$(grep -E '^(PASS|FAIL) ' "$dir/sim.log" | tail -n 1)
  echo "${line:-FAIL $name: no result line, see $dir/sim.log}" > "$dir/result"
}

echo "coverage: running ${#scenarios[@]} scenarios, $jobs at a time"
running=0
for name in "${scenarios[@]}"; do
  run_one "$name" &
  running=$((running + 1))
  if [ "$running" -ge "$jobs" ]; then
    wait -n
    running=$((running - 1))
  fi
done
wait

# every scenario must leave its coverage file
files=()
missing=0
failed=0
for name in "${scenarios[@]}"; do
  echo "coverage: $(cat "$out/$name/result" 2>/dev/null || echo "FAIL $name: no result")"
  grep -q '^PASS' "$out/$name/result" 2>/dev/null || failed=$((failed + 1))
  if [ -s "$out/$name/coverage.dat" ]; then
    files+=("$out/$name/coverage.dat")
  else
    echo "coverage: FAIL, $name wrote no coverage file"
    missing=$((missing + 1))
  fi
done
[ ${#files[@]} -gt 0 ] || { echo "coverage: FAIL, no coverage files"; exit 1; }

# merge and tabulate the RTL files
echo "coverage: merging ${#files[@]} coverage files"
verilator_coverage --write "$out/merged.dat" "${files[@]}" > "$out/merge.log" 2>&1 || {
  echo "coverage: FAIL, verilator_coverage could not merge, see $out/merge.log"; exit 1; }
verilator_coverage --write-info "$out/merged.info" "$out/merged.dat" >> "$out/merge.log" 2>&1 || {
  echo "coverage: FAIL, verilator_coverage could not write the line table"; exit 1; }

python3 - "$out/merged.info" "$root" "$target" "$out/coverage.md" <<'EOF'
import collections, os, sys
info, root, target, table = sys.argv[1], os.path.realpath(sys.argv[2]), float(sys.argv[3]), sys.argv[4]
lines = collections.defaultdict(dict)
current = None
for text in open(info):
    text = text.strip()
    if text.startswith("SF:"):
        path = os.path.relpath(os.path.realpath(text[3:]), root)
        current = path if path.startswith("rtl/") else None
    elif text.startswith("DA:") and current:
        number, count = text[3:].split(",")[:2]
        # a line counts as covered only when every point on it was reached
        previous = lines[current].get(int(number))
        lines[current][int(number)] = int(count) if previous is None else min(previous, int(count))
if not lines:
    print("coverage: FAIL, the coverage data names no file under rtl/")
    sys.exit(1)

# every source with a procedural block must have coverage points
sources = [text.split("#")[0].strip() for text in open(os.path.join(root, "flow/sources.f"))]
missing = [path for path in sources if path.startswith("rtl/") and path not in lines
           and "always" in open(os.path.join(root, path)).read()]
for path in missing:
    print(f"coverage: FAIL, {path} has procedural blocks but no coverage points")
if missing:
    sys.exit(1)
rows = []
for path in sorted(lines):
    total = len(lines[path])
    hit = sum(1 for count in lines[path].values() if count > 0)
    rows.append((path, hit, total))
hit_all = sum(r[1] for r in rows)
total_all = sum(r[2] for r in rows)
percent = 100.0 * hit_all / total_all
with open(table, "w") as out:
    out.write("| File | Lines hit | Lines | Coverage |\n|---|---|---|---|\n")
    for path, hit, total in rows:
        out.write(f"| {path} | {hit} | {total} | {100.0 * hit / total:.1f}% |\n")
    out.write(f"| total | {hit_all} | {total_all} | {percent:.1f}% |\n")
for path, hit, total in rows:
    print(f"coverage: {path:40} {hit:6} / {total:6}  {100.0 * hit / total:5.1f}%")
print(f"coverage: total {hit_all} / {total_all} lines, {percent:.1f}% (the release needs {target:.0f}%)")
sys.exit(0 if percent >= target else 2)
EOF
verdict=$?

if [ "$missing" -gt 0 ]; then
  echo "coverage: FAIL, $missing coverage files missing"
  exit 1
fi
[ "$failed" -eq 0 ] || echo "coverage: note, $failed scenarios did not pass, their lines still count"
case $verdict in
  0) echo "coverage: PASS" ;;
  2) echo "coverage: FAIL, below ${target}%"; exit 1 ;;
  *) exit 1 ;;
esac
