#!/usr/bin/env bash
# Bench trace replay

set -uo pipefail

name=$1
log=$2
shift 2
root=$(cd "$(dirname "$0")/.." && pwd)
seconds=${TRACE_SECONDS:-300}

fail() {
  echo "trace-check $name: FAIL, $*"
  exit 1
}

# Run the bench
[[ $# -gt 0 ]] || fail "no simulation command"
mkdir -p "$(dirname "$log")"
timeout "$seconds" "$@" > "$log" 2>&1
status=$?
[[ $status -ne 124 ]] || fail "simulation stopped after $seconds s ($log)"
[[ $status -eq 0 ]] || fail "simulation exited with status $status ($log)"

# Read the bench verdict
if grep -q '^BENCH FAIL' "$log"; then
  grep -m 5 '^ERROR' "$log"
  fail "BENCH FAIL ($log)"
fi
grep -q '^BENCH PASS$' "$log" || fail "no BENCH PASS line ($log)"

# Replay the trace
"${PYTHON:-python3}" "$root/model/wsb_ref.py" "$log" || fail "reference model ($log)"
echo "trace-check $name: pass"
