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

# Run the flow's steps beside the functional ones, since each side leaves cores idle
# The flow's steps run at four threads beside the functional ones, in place of flow/config.mk's twelve
flow_steps() {
  step flow make place THREADS=4
  step early make signoff-early THREADS=4
  step floorplan make check-floorplan THREADS=4
  step trunk-check make trunk-check-damage THREADS=4
  step pin-compare make pin-compare-damage PIN_LEF=views/1.2/ncm.lef PIN_REFERENCE=views/1.1/ncm.lef THREADS=4
  step antenna-model make antenna-model-damage
  step antenna-gds make antenna-gds-damage
  echo "$passed $failed ${failures[*]}" > build/ci_flow.result
}
mkdir -p build
rm -f build/ci_flow.result
flow_steps > build/ci_flow.log 2>&1 &
flow_pid=$!

step models make models
step unit bash tests/unit/run.sh
step fifo-reset make fifo-reset
step gates make gate-tests
step signoff make signoff-ci
step bench-75mhz make bench-75mhz
step mutant-proof make mutant-proof
step equiv make equiv

# Show the flow's steps and add their counts
wait $flow_pid
cat build/ci_flow.log
if [[ -f build/ci_flow.result ]]; then
  read -r flow_passed flow_failed flow_failures < build/ci_flow.result
  passed=$((passed + flow_passed))
  failed=$((failed + flow_failed))
  [[ -n ${flow_failures:-} ]] && failures+=($flow_failures)
else
  failed=$((failed + 1))
  failures+=(flow-steps)
  echo "== the flow's steps ended without a result"
fi

[[ $failed -eq 0 ]] || echo "failed: ${failures[*]}"
echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
