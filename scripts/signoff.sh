#!/usr/bin/env bash
# Sign-off of the block: the flow from the committed files, then signoff beside the own checks
set -uo pipefail

make="${MAKE:-make} --no-print-directory"
logs=build/signoff-logs
mkdir -p $logs
status=0

# Run one part into its own log and report its time
part() {
  local name=$1
  shift
  local start=$(date +%s)
  echo "[signoff] $name started at $(date -u +%H:%M:%S)"
  "$@" >$logs/$name.log 2>&1
  local result=$?
  echo "[signoff] $name: exit $result after $(( $(date +%s) - start )) s, log $logs/$name.log"
  return $result
}

# Own checks of the final database
own_checks() {
  local result=0
  for check in clock-report clock-layers clock-layers-damage hold-share scan-shift xprop pin-compare pin-compare-damage \
      xprop-gate-damage port-arcs port-arcs-damage fifo-latency fifo-latency-damage antenna-model antenna-model-damage \
      antenna-gds antenna-gds-damage; do
    $make $check || result=1
  done
  return $result
}

part flow $make flow || { tail -30 $logs/flow.log; exit 1; }
part signoff_ncm signoff run signoff/ncm.toml -j 10 &
ncm=$!
part checks_ncm own_checks || status=1
part mutant_proof $make mutant-proof || status=1
part fifo_reset $make fifo-reset || status=1
part gate_tests $make gate-tests || status=1
part gate_tests_break $make gate-tests-break || status=1
part equiv $make equiv || status=1
part equiv_damage $make equiv-damage || status=1
part bench_75mhz $make bench-75mhz || status=1
wait $ncm || status=1

# Show the verdict and the own checks' results
grep -E '^SIGNOFF' $logs/signoff_ncm.log | sed "s/^/[signoff_ncm] /"
for log in checks_ncm mutant_proof fifo_reset gate_tests gate_tests_break equiv equiv_damage bench_75mhz; do
  grep -E 'PASS|FAIL' $logs/$log.log | sed "s/^/[$log] /"
done
exit $status
