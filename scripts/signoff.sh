#!/usr/bin/env bash
# Sign-off of release 1.1 and release 1.2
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

# Own checks of one database
own_checks() {
  local flow=$1
  shift
  local result=0
  for check in clock-report clock-layers hold-share scan-shift xprop; do
    $make FLOW_DIR=$flow "$@" $check || result=1
  done
  return $result
}

# Release 1.1, then its sign-off beside the ECO, which starts from its database
part flow $make flow || { tail -30 $logs/flow.log; exit 1; }
part signoff_ncm signoff run signoff/ncm.toml -j 8 &
ncm=$!
part eco1_flow $make eco1-flow || status=1
wait $ncm || status=1

# Release 1.2 sign-off beside the own checks of release 1.1
part signoff_ncm_eco1 signoff run signoff/ncm_eco1.toml -j 10 &
eco1=$!
part checks_ncm own_checks build/flow || status=1
part mutant_proof $make mutant-proof || status=1
part mutant_proof_eco1 $make eco1-mutant-proof || status=1
part fifo_reset_eco1 $make eco1-fifo-reset || status=1
wait $eco1 || status=1
part checks_ncm_eco1 own_checks build/eco1/flow "HOLD_LOGS=$(ls build/flow/[3-6]_*.log | tr '\n' ' ') build/eco1/flow/6_final.log" \
  || status=1

# Show the verdicts and the own checks' results
for log in signoff_ncm signoff_ncm_eco1; do
  grep -E '^SIGNOFF' $logs/$log.log | sed "s/^/[$log] /"
done
for log in checks_ncm checks_ncm_eco1 mutant_proof mutant_proof_eco1 fifo_reset_eco1; do
  grep -E 'PASS|FAIL' $logs/$log.log | sed "s/^/[$log] /"
done
exit $status
