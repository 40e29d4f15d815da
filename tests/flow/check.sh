# Pass and fail counting of the flow tests
passed=0
failed=0

check() {
  if [ "$1" -eq 0 ]; then
    echo "pass: $2"; passed=$((passed + 1))
  else
    echo "FAIL: $2"; failed=$((failed + 1))
  fi
}
