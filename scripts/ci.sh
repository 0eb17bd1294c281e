#!/usr/bin/env bash
# Continuous integration steps
set -uo pipefail

passed=0
failed=0
failures=()

# Run one step and keep going after a failure
step() {
  local name=$1
  shift
  echo "== $name: $*"
  local start=$(date +%s)
  if "$@"; then
    passed=$((passed + 1))
    echo "== $name passed in $(( $(date +%s) - start )) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "== $name FAILED after $(( $(date +%s) - start )) s"
  fi
}

step models make models
step unit bash tests/unit/run.sh
step fifo-reset make fifo-reset
step gates make gate-tests
step signoff make signoff-ci
step bench-75mhz make bench-75mhz
step mutant-proof make mutant-proof
step equiv make equiv
step flow make place
step early make signoff-early
step floorplan make check-floorplan
step trunk-check make trunk-check-damage
step pin-compare make pin-compare-damage PIN_LEF=views/1.2/ncm.lef PIN_REFERENCE=views/1.1/ncm.lef

[[ $failed -eq 0 ]] || echo "failed: ${failures[*]}"
echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
