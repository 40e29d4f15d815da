#!/usr/bin/env bash
# Release stop test
# usage: tests/flow/release_stop.sh [--script RELEASE_SCRIPT] [OUTDIR]
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
script=$root/flow/release.sh
out=$root/build/flow_test
while [ $# -gt 0 ]; do
  case $1 in
    --script) script=$(cd "$(dirname "$2")" && pwd)/$(basename "$2"); shift 2 ;;
    *) out=$1; shift ;;
  esac
done
[ -f "$script" ] || { echo "release_stop: FAIL, $script not found"; exit 1; }
make_path=$(command -v make) || { echo "release_stop: FAIL, make not found"; exit 1; }
mkdir -p "$out"
out=$(cd "$out" && pwd)
work=$out/release_stop
rm -rf "$work"
mkdir -p "$work/copy/flow" "$work/copy/build" "$work/bin"
source "$root/tests/flow/check.sh"

# Every process that the release starts carries this marker, which the release script never reads
marker=release-stop-$$-$(date +%s)
marked() {
  grep -lz "^RELEASE_STOP_TEST=$marker\$" /proc/[0-9]*/environ 2>/dev/null | cut -d/ -f3
}

# Kill whatever the stand-in stages left, so that a failing run leaves nothing behind either
cleanup() {
  local pids
  pids=$(marked)
  [ -n "$pids" ] && kill -KILL $pids 2>/dev/null
  return 0
}
trap cleanup EXIT

# Put the release script under test into a committed scratch tree
cp "$script" "$work/copy/flow/release.sh"
git -C "$work/copy" init -q
git -C "$work/copy" add flow/release.sh
git -C "$work/copy" -c user.name=release-stop-test -c user.email=release-stop-test@localhost \
  commit -q -m "release script under test" || { echo "release_stop: FAIL, could not commit the scratch tree"; exit 1; }
printf '#!/bin/sh\nexit 0\n' > "$work/bin/rumur"
chmod +x "$work/bin/rumur"

# Write a nested makefile whose recipe outlives the stage's own make unless it is stopped
cat > "$work/inner.mk" <<'EOF'
golden:
	echo $$PPID > $(PIDS)/golden-make; echo $$$$ > $(PIDS)/golden-sleep; exec sleep 300
EOF

# Write the stand-in make, one behaviour per release stage
# pnr puts its child under timeout, which moves itself into its own process group. golden runs a
# nested make, netlist-smoke a backgrounded subshell that ignores SIGTERM, and soak a new session.
# The test stage fails, or with STAND_IN_TEST=hang waits until the release is interrupted.
cat > "$work/bin/make" <<EOF
#!/usr/bin/env bash
pids=\$STAND_IN_PIDS
target=\${@: -1}
case \$target in
  synth) exit 0 ;;
  test)
    for attempt in \$(seq 1 200); do
      [ "\$(ls "\$pids" | wc -l)" -ge 7 ] && break
      sleep 0.1
    done
    echo "stand-in test: \$(ls "\$pids" | wc -l) long children started"
    [ "\$STAND_IN_TEST" = hang ] && exec sleep 300
    exit 1 ;;
  pnr)
    timeout 300 bash -c "echo \\\$PPID > \$pids/pnr-timeout; echo \\\$\\\$ > \$pids/pnr-sleep; exec sleep 300" ;;
  golden)
    $make_path -s -f $work/inner.mk PIDS="\$pids" golden ;;
  netlist-smoke)
    ( trap '' TERM; echo \$BASHPID > \$pids/smoke-shell; sleep 300 ) &
    wait ;;
  soak)
    setsid bash -c "echo \\\$\\\$ > \$pids/soak-session; exec sleep 300" &
    echo \$! > \$pids/soak-make
    wait ;;
  *) exit 0 ;;
esac
EOF
chmod +x "$work/bin/make"

# Run the release with the stand-in make, interrupting it in the hang case, and check the stop
scenario() {
  local mode=$1 pids=$work/pids-$1 log=$work/release-$1.log release status start started pid state left
  mkdir -p "$pids"
  rm -rf "$work/copy/build/release"
  echo "release_stop: $mode, running $script with a stand-in make"
  start=$SECONDS
  (cd "$work/copy" && exec env RELEASE_STOP_TEST="$marker" STAND_IN_PIDS="$pids" STAND_IN_TEST="$mode" \
     PATH="$work/bin:$PATH" MAKE="$work/bin/make" bash flow/release.sh) > "$log" 2>&1 &
  release=$!

  # interrupt the release once every long child runs
  if [ "$mode" = hang ]; then
    for attempt in $(seq 1 100); do
      [ "$(ls "$pids" | wc -l)" -ge 7 ] && break
      sleep 0.1
    done
    sleep 0.5
    echo "release_stop: sending SIGTERM to the release"
    kill -TERM "$release"
  fi

  # wait at most two minutes for the release to end
  for attempt in $(seq 1 1200); do
    kill -0 "$release" 2>/dev/null || break
    sleep 0.1
  done
  if kill -0 "$release" 2>/dev/null; then
    check 1 "$mode: the release ends within two minutes"
    kill -KILL "$release"
  fi
  wait "$release"
  status=$?
  echo "release_stop: $mode, the release ended with exit $status after $((SECONDS - start)) s"
  sed 's/^/  /' "$log"

  started=$(ls "$pids" | wc -l)
  check $(( started == 7 ? 0 : 1 )) "$mode: every long child of the stand-in stages started ($started of 7)"
  check $(( status != 0 ? 0 : 1 )) "$mode: the release failed (exit $status)"
  if [ "$mode" = fail ]; then
    grep -q "stopped at stage test" "$log"
  else
    grep -q "interrupted, stopping every stage" "$log"
  fi
  check $? "$mode: the release reports the stop"
  for file in "$pids"/*; do
    pid=$(cat "$file")
    state=$(awk '{print $3}' "/proc/$pid/stat" 2>/dev/null)
    if [ -z "$state" ] || [ "$state" = Z ]; then
      check 0 "$mode: $(basename "$file") (pid $pid) stopped"
    else
      check 1 "$mode: $(basename "$file") (pid $pid) still running: $(tr '\0' ' ' < "/proc/$pid/cmdline")"
    fi
  done
  left=$(marked)
  check $([ -z "$left" ]; echo $?) "$mode: no process of the release remains${left:+, found $(echo $left)}"
  cleanup
}

scenario fail
scenario hang

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
