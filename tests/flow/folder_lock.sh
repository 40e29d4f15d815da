#!/usr/bin/env bash
# Folder lock test
# usage: tests/flow/folder_lock.sh [--flow FLOW_DIR] [OUTDIR]
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
flow=$root/flow
out=$root/build/flow_test
while [ $# -gt 0 ]; do
  case $1 in
    --flow) flow=$(cd "$2" && pwd); shift 2 ;;
    *) out=$1; shift ;;
  esac
done
command -v flock >/dev/null || { echo "folder_lock: FAIL, flock not found"; exit 1; }
for script in pnr.sh golden.sh ooc.sh; do
  [ -f "$flow/$script" ] || { echo "folder_lock: FAIL, $flow/$script not found"; exit 1; }
done
mkdir -p "$out"
out=$(cd "$out" && pwd)
work=$out/folder_lock
rm -rf "$work"
mkdir -p "$work"
source "$root/tests/flow/check.sh"

# Stand-in netlist, which no stage reaches while its folder is locked
echo '{}' > "$work/netlist.json"

# Run each stage on a folder whose lock another process holds
# A stage that does not refuse goes on to its tools, so it is stopped after 20 s and fails.
attempt() {
  local name=$1 dir=$2 holder status
  shift 2
  mkdir -p "$dir"
  ( exec 8> "$dir/.lock"; flock -n 8 && exec sleep 120 ) > /dev/null 2>&1 &
  holder=$!
  sleep 1
  echo "folder_lock: running $name on a locked folder"
  timeout 20 bash "$@" > "$dir.out" 2>&1
  status=$?
  kill "$holder" 2>/dev/null
  wait "$holder" 2>/dev/null
  check $([ $status -eq 1 ] && grep -q "in use by another run, refused" "$dir.out"; echo $?) \
    "$name refuses a folder in use (exit $status)"
  check $([ -z "$(ls -A "$dir" | grep -v '^\.lock$')" ]; echo $?) "$name leaves the folder in use untouched"
}

attempt pnr "$work/pnr" "$flow/pnr.sh" "$work/netlist.json" "$work/pnr"
attempt golden "$work/golden" "$flow/golden.sh" "$work/golden"
attempt ooc "$work/ooc" "$flow/ooc.sh" fft32 125 "$work/ooc" "$root/rtl/lane/fft32.sv"

# Run one stage again once the lock is free, as far as its first refusal point
mkdir -p "$work/free"
echo "folder_lock: running pnr with a stand-in netlist on a free folder"
timeout 60 bash "$flow/pnr.sh" --pack-only "$work/netlist.json" "$work/free" > "$work/free.out" 2>&1
check $(! grep -q "refused" "$work/free.out"; echo $?) "pnr takes a free folder"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
