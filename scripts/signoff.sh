#!/bin/bash
# Builds the block to GDS and its views, runs the sign-off command whole and the project's own checks.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/signoff-logs
passed=0
failed=0

step() {
  local name=$1
  shift
  echo "=== $name"
  if "$@" > "build/signoff-logs/$name.log" 2>&1; then
    echo "PASS $name"
    passed=$((passed + 1))
  else
    echo "FAIL $name (last lines of build/signoff-logs/$name.log)"
    tail -n 25 "build/signoff-logs/$name.log"
    failed=$((failed + 1))
  fi
}

# BUILD
if ! make gds views > build/signoff-logs/build.log 2>&1; then
  tail -n 25 build/signoff-logs/build.log
  echo "0 passed, 1 failed"
  exit 1
fi

# SIGN-OFF COMMAND
# SIGNOFF_RECORD=1 also writes the run's figures to runs/signoff.csv, to be committed.
record=()
if [ "${SIGNOFF_RECORD:-0}" = 1 ]; then
  record=(--record)
fi
step signoff signoff run signoff/jtx_link.toml --out build/signoff/jtx_link "${record[@]}"

# PROJECT CHECKS
step clocks make check-clocks
step clocks-fault make check-clocks-fault
step layout make check-layout
step layout-fault make check-layout-fault
step scan make check-scan SCAN_DB=build/flow/final.odb
step scan-fault make check-scan-fault SCAN_DB=build/flow/final.odb
step xprop make check-x
step xprop-fault make check-x-fault
step regs-reset make check-regs-reset
step regs-reset-fault make check-regs-reset-fault
step views make check-views
step views-fault make check-views-fault
step lane-edge make check-lane-edge
step lane-edge-fault make check-lane-edge-fault

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
