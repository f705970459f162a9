#!/usr/bin/env bash
# Fill spacing test
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${FILL_SPACING_WORK:-$root/build/fill_spacing}
python=${PYTHON_EXE:-python3}
mkdir -p "$work"
passed=0
failed=0

# fill one test layout, compare the stage's exit and message with the expected ones
run_case() {
  local case=$1
  local expected=$2
  echo "fill_spacing: filling the $case layout"
  "$python" "$root/tests/fill_spacing/layout.py" "$work/$case.gds" "$work/$case.def" "$case" || exit 2
  "$python" "$root/flow/fill.py" "$work/$case.gds" "$work/$case.def" "$work/${case}_filled.gds" > "$work/$case.log" 2>&1
  local status=$?
  grep -E "pieces:|FAILED" "$work/$case.log"
  if [ -z "$expected" ] && [ "$status" -eq 0 ]; then
    echo "fill_spacing: $case passes"
    passed=$((passed + 1))
  elif [ -n "$expected" ] && [ "$status" -ne 0 ] && grep -q "$expected" "$work/$case.log"; then
    echo "fill_spacing: $case rejected as expected"
    passed=$((passed + 1))
  else
    tail -3 "$work/$case.log"
    echo "fill_spacing: $case FAILS (exit $status)"
    failed=$((failed + 1))
  fi
}

run_case stagger ""
run_case close-fill "layer 30 is closer than 0.42 um to other fill"
run_case close-metal "layer 30 is closer than 0.42 um to metal"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
