#!/usr/bin/env bash
# Stage runner with content stamps
set -euo pipefail

usage="usage: stage.sh NAME OUTPUT INPUT... -- COMMAND..."
[[ $# -ge 4 ]] || { echo "$usage" >&2; exit 2; }
name=$1
output=$2
shift 2

inputs=()
while [[ $# -gt 0 && $1 != -- ]]; do
  inputs+=("$1")
  shift
done
[[ $# -gt 1 ]] || { echo "$usage" >&2; exit 2; }
shift

# Hash the inputs, the settings that the stage's scripts read and the command
scripts=()
for input in "${inputs[@]}"; do
  [[ -f $input ]] || { echo "[$name] missing input $input" >&2; exit 1; }
  if [[ $input == *.tcl || $input == *.py ]]; then
    scripts+=("$input")
  fi
done
digest=$(
  {
    sha256sum "${inputs[@]}" | cut -c1-64
    for var in ${FLOW_VARS:-}; do
      if [[ ${#scripts[@]} -gt 0 ]] && grep -q "env($var)" "${scripts[@]}"; then
        printf '%s=%s\n' "$var" "${!var-}"
      fi
    done
    printf '%s\n' "$*"
  } | sha256sum | cut -c1-64
)

# Skip a stage whose inputs are unchanged
stamp=$output.sha256
if [[ -f $output && -f $stamp && $(cat "$stamp") == "$digest" ]]; then
  echo "[$name] up to date"
  exit 0
fi

# Run the stage and keep its log, named after a database output or else after the whole output name
if [[ $output == *.odb ]]; then
  log=${output%.odb}.log
else
  log=$output.log
fi
rm -f "$stamp"
echo "[$name] running, log $log"
start=$(date +%s)
if ! "$@" >"$log" 2>&1; then
  tail -n 30 "$log" >&2
  echo "[$name] FAILED after $(( $(date +%s) - start )) s" >&2
  exit 1
fi

# Refuse warnings that leave a constraint or supply unchecked
if [[ -n ${STAGE_FAIL_ON:-} ]] && grep -E -n "$STAGE_FAIL_ON" "$log" >&2; then
  echo "[$name] FAILED on the lines above" >&2
  exit 1
fi

[[ -f $output ]] || { echo "[$name] FAILED: no $output" >&2; exit 1; }
echo "$digest" >"$stamp"
echo "[$name] done in $(( $(date +%s) - start )) s"
