#!/usr/bin/env bash
# Equalizer equivalence against release 2.0
set -uo pipefail

cd "$(dirname "$0")/../../.."

usage() {
  echo "usage: tests/equiv/mlse/run.sh --out DIR [--damage]" >&2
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
      # Add one LSB in the SCH scaling of the channel estimate
      damage=(--damage ncm_mlse_estimate.sv "    return partial + carry;" "    return partial + carry + 23'd1;")
      ;;
    *)
      usage
      ;;
  esac
  shift
done
[[ -n $out ]] || usage

# Compare every register and clock gate latch, with the survivor macro cut out and its read data shared
# Both copies start with every register at zero and share free inputs, the clock and the resets included.
exec python3 tests/equiv/sync/unit_equiv.py --unit mlse --top ncm_mlse --reference e1f4e04 --out "$out" \
  --files rtl/ncm_mlse.sv rtl/ncm_mlse_estimate.sv rtl/ncm_mlse_branch.sv rtl/ncm_mlse_acs.sv \
  rtl/ncm_mlse_reliability.sv rtl/ncm_sram_256x32.sv rtl/ncm_clock_gate.sv \
  --blackbox tests/unit/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv:u_eqs.u_mem --latches 2 "${damage[@]}"
