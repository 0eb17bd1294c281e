#!/usr/bin/env bash
# Decoder add-compare-select equivalence against release 2.0
set -uo pipefail

cd "$(dirname "$0")/../../.."

reference=e1f4e04
tag="[equiv decoder_acs]"
out=""
damage=0

usage() {
  echo "usage: tests/equiv/decoder_acs/run.sh --out DIR [--damage]" >&2
  exit 2
}

while [[ $# -gt 0 ]]; do
  case $1 in
    --out)
      [[ $# -ge 2 ]] || usage
      out=$2
      shift
      ;;
    --damage)
      damage=1
      ;;
    *)
      usage
      ;;
  esac
  shift
done
[[ -n $out ]] || usage

not_proved() {
  echo "$tag NOT PROVED: $1"
  exit 1
}

command -v git > /dev/null || not_proved "git is not installed"
command -v yosys > /dev/null || not_proved "yosys is not installed"
mkdir -p "$out" || not_proved "cannot create $out"
started=$SECONDS

# Take release 2.0's module and rename it
echo "$tag reference rtl/ncm_decoder_acs.sv at $reference"
git rev-parse --verify -q "$reference^{commit}" > /dev/null || not_proved "commit $reference is not in this repository"
git show "$reference:rtl/ncm_decoder_acs.sv" > "$out/reference.sv" || not_proved "git show $reference failed"
sed -i 's/^module ncm_decoder_acs\b/module ncm_decoder_acs_ref/' "$out/reference.sv"
grep -q '^module ncm_decoder_acs_ref ' "$out/reference.sv" || not_proved "no module ncm_decoder_acs in the reference"

# Copy the module under test, damaged on request
cp rtl/ncm_decoder_acs.sv "$out/updated.sv" || not_proved "no rtl/ncm_decoder_acs.sv"
if [[ $damage == 1 ]]; then
  # Drop the carry-in of the first carry-save row, which loses the one of a negation and breaks ties
  sed -i '/^  assign carry1 /,/;$/ s/, 1'"'"'b1};/, 1'"'"'b0};/' "$out/updated.sv"
  cmp -s rtl/ncm_decoder_acs.sv "$out/updated.sv" && not_proved "the damage edit found nothing to change"
  echo "$tag damage: carry1 loses its carry-in ($(diff rtl/ncm_decoder_acs.sv "$out/updated.sv" | grep '^>' | sed 's/^> *//'))"
fi

# Prove every output equal for all inputs with a SAT miter
echo "$tag proving metric and decision equal for all inputs"
cat > "$out/miter.ys" <<SCRIPT
read_slang --top ncm_decoder_acs_ref $out/reference.sv
read_slang --top ncm_decoder_acs $out/updated.sv
proc
miter -equiv -flatten -make_assert ncm_decoder_acs_ref ncm_decoder_acs miter
hierarchy -top miter
opt -fast
sat -verify -prove-asserts -show-inputs -show-outputs miter
SCRIPT
timeout 180 yosys -q -l "$out/miter.log" -s "$out/miter.ys" > /dev/null 2>&1
status=$?
echo "$tag yosys ended with status $status after $((SECONDS - started)) s, log $out/miter.log"

if [[ $status == 0 ]] && grep -q "SAT proof finished - no model found: SUCCESS" "$out/miter.log"; then
  echo "$tag PROVED"
  exit 0
fi
if grep -q "SAT proof finished - model found: FAIL" "$out/miter.log"; then
  inputs=$(awk '/Signal Name/ { table = 1; next } table && /\\in_/ { sub(/^\\in_/, "", $1); printf "%s=%s ", $1, $NF } /^ *$/ { if (table) exit }' \
    "$out/miter.log")
  echo "$tag FAIL: counterexample ${inputs:-in $out/miter.log}"
  exit 1
fi
[[ $status == 124 ]] && not_proved "time-out after 180 s"
not_proved "yosys failed with status $status, see $out/miter.log"
