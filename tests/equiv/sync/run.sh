#!/usr/bin/env bash
# Sync equivalence against release 2.0
set -uo pipefail

cd "$(dirname "$0")/../../.."

usage() {
  echo "usage: tests/equiv/sync/run.sh --out DIR [--damage]" >&2
  exit 2
}

out=""
damage=()
while [[ $# -gt 0 ]]; do
  case $1 in
    --out)
      [[ $# -ge 2 ]] || usage
      out=$2
      shift
      ;;
    --damage)
      # Drop the search start from the next-state term of the filling flag
      damage=(--damage ncm_sync.sv "assign scan_next = (state == IDLE && sync_start) || (state == SCAN && !scan_done);"
              "assign scan_next = state == SCAN && !scan_done;")
      ;;
    *)
      usage
      ;;
  esac
  shift
done
[[ -n $out ]] || usage

# Compare every register and clock gate latch, and the window gate flags with the reference terms that they replace
# Both copies start with every register at zero and share free inputs, the clock and the resets included.
exec python3 tests/equiv/sync/unit_equiv.py --unit sync --top ncm_sync --reference e1f4e04 --out "$out" \
  --files rtl/ncm_sync.sv rtl/ncm_sync_cordic.sv rtl/ncm_clock_gate.sv --added rtl/ncm_late_select.sv \
  --param SCH_TAPS=8 \
  --anchor "  assign shift       = fifo_ready && (filling || (lag_mode && last_phase && !lag_stop));"$'\n' \
  --observe filling --observe "lag_shift=lag_mode && last_phase && !lag_stop" --latches 3 "${damage[@]}"
