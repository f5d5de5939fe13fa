#!/bin/bash
# Runs every CI step, even after a failure, and ends with one summary line.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0

step() {
  local name=$1
  shift
  echo "=== $name"
  if "$@" > "build/ci/$name.log" 2>&1; then
    echo "PASS $name"
    passed=$((passed + 1))
  else
    echo "FAIL $name (last lines of build/ci/$name.log)"
    tail -n 25 "build/ci/$name.log"
    failed=$((failed + 1))
  fi
}

# Passes only when the command fails and prints the expected text.
step_fails() {
  local name=$1
  local expected=$2
  shift 2
  echo "=== $name"
  if "$@" > "build/ci/$name.log" 2>&1; then
    echo "FAIL $name: the command passed on a bad input"
    failed=$((failed + 1))
  elif grep -qF "$expected" "build/ci/$name.log"; then
    echo "PASS $name"
    passed=$((passed + 1))
  else
    echo "FAIL $name: expected '$expected' in build/ci/$name.log"
    tail -n 25 "build/ci/$name.log"
    failed=$((failed + 1))
  fi
}

# SPECIFICATION MODEL
step model python3 model/jtx_model.py --self-test
step_fails model-bad-codeword "self-test: 61 passed, 1 failed" python3 model/jtx_model.py --self-test --codeword tests/cases/rs_codeword_flipped.hex

# FUNCTION
step signoff-function signoff run signoff/jtx_link.toml --only lock,design,bench,coverage,mutants --out build/signoff-ci

# FLOW THROUGH GLOBAL PLACEMENT
step flow make ci-flow
step signoff-early signoff run signoff/jtx_link.toml --early build/flow/6_stitch.odb --out build/signoff-early

# PROJECT CHECKS
step xprop make check-x
step xprop-fault make check-x-fault
step regs-reset make check-regs-reset
step regs-reset-fault make check-regs-reset-fault

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
