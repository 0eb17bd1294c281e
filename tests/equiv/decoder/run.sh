#!/usr/bin/env bash
# Decoder sequential equivalence against release 2.0
set -uo pipefail

cd "$(dirname "$0")/../../.."

reference=e1f4e04
tag="[equiv decoder]"
here=tests/equiv/decoder
out=""
damage=0

usage() {
  echo "usage: tests/equiv/decoder/run.sh --out DIR [--damage]" >&2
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

for tool in git yosys yosys-abc sby python3; do
  command -v $tool > /dev/null || not_proved "$tool is not installed"
done
rm -rf "$out/reference" "$out/updated" "$out/sby"
mkdir -p "$out/reference" "$out/updated" || not_proved "cannot create $out"
out=$(cd "$out" && pwd)
root=$(pwd)
started=$SECONDS

# The unit and its submodules, and the modules that the reference copy renames
files=(ncm_decoder ncm_decoder_acs ncm_decoder_l1 ncm_clock_gate ncm_sram_1024x8 ncm_sram_256x32)
renamed=$(IFS='|'; echo "${files[*]}")
# Modules that only the grade has
added=(ncm_late_select)

# Take release 2.0's files and rename their modules
echo "$tag reference: ${files[*]} at $reference, renamed with suffix _ref"
git rev-parse --verify -q "$reference^{commit}" > /dev/null || not_proved "commit $reference is not in this repository"
for file in "${files[@]}"; do
  git show "$reference:rtl/$file.sv" > "$out/reference/$file.sv" || not_proved "git show $reference:rtl/$file.sv failed"
  sed -i -E "s/\\b($renamed)\\b/\\1_ref/g" "$out/reference/$file.sv"
  grep -q "^module ${file}_ref\\b" "$out/reference/$file.sv" || not_proved "no module $file in the reference"
done

# Copy the unit under test, damaged on request
for file in "${files[@]}" "${added[@]}"; do
  cp "rtl/$file.sv" "$out/updated/" || not_proved "no rtl/$file.sv"
done
if [[ $damage == 1 ]]; then
  # A dropped result no longer ends WAIT, so a cancelled result holds the decoder busy
  sed -i 's/if ((state == WAIT) \&\& (sent || result_dropped)) begin/if ((state == WAIT) \&\& sent) begin/' \
    "$out/updated/ncm_decoder.sv"
  cmp -s rtl/ncm_decoder.sv "$out/updated/ncm_decoder.sv" && not_proved "the damage edit found nothing to change"
  echo "$tag damage: WAIT ends only on a sent result ($(diff rtl/ncm_decoder.sv "$out/updated/ncm_decoder.sv" |
    grep '^>' | sed 's/^> *//'))"
fi

reference_files=$(printf "$out/reference/%s.sv " "${files[@]}")
updated_files=$(printf "$out/updated/%s.sv " "${files[@]}" "${added[@]}")
cell_model=$root/tests/unit/models/sky130_fd_sc_hd__sdlclkp_1.sv

# Build the miter and prove it by induction
# Each copy is flattened down to the SRAM macros, whose ports become ports of the copy. The macro outputs are then
# inputs that both copies share and the macro inputs are compared, so the two memories hold the same words. Every
# register and latch is exposed as an output, so the miter compares each of them in every step.
cat > "$out/decoder.sby" <<SBY
[options]
mode prove
multiclock on
timeout 600

[engines]
abc pdr

[script]
read_verilog -sv -lib $root/$here/macros.v
read_slang --top ncm_decoder_ref $cell_model $reference_files
hierarchy -top ncm_decoder_ref
proc
flatten
opt -fast
rename ncm_decoder_ref reference
design -stash reference

read_verilog -sv -lib $root/$here/macros.v
read_slang --top ncm_decoder $cell_model $updated_files
hierarchy -top ncm_decoder
proc
flatten
opt -fast
rename ncm_decoder updated
design -stash updated

design -copy-from reference -as reference reference
design -copy-from updated -as updated updated
read_verilog -sv -lib $root/$here/macros.v
expose -evert reference/t:sky130_sram* updated/t:sky130_sram*
expose -dff reference updated
tee -o $out/exposed.txt select -list reference/o:*
miter -equiv -flatten -make_assert reference updated miter
read_verilog -formal $root/$here/start.v
hierarchy -top decoder_equiv
proc
flatten
setundef -undriven -anyseq
opt_clean
SBY

echo "$tag proving every register, latch, output and macro input equal in every step (SBY, abc pdr)"
sby -f "$out/decoder.sby" -d "$out/sby" > "$out/sby.log" 2>&1
status=$?
registers=$(grep -c . "$out/exposed.txt" 2> /dev/null || echo 0)
echo "$tag sby ended with status $status after $((SECONDS - started)) s, $registers compared outputs of each copy, log $out/sby.log"

if [[ $status == 0 ]] && grep -q "DONE (PASS, rc=0)" "$out/sby.log"; then
  echo "$tag PROVED"
  exit 0
fi
if [[ $status == 2 ]] && grep -q "DONE (FAIL, rc=2)" "$out/sby.log"; then
  trace=$(find "$out/sby" -name "*.vcd" | head -1)
  [[ -n $trace ]] || not_proved "the proof failed without a trace, see $out/sby.log"
  echo "$tag FAIL: counterexample, $(python3 $here/differ.py "$trace" 2>&1), trace $trace"
  exit 1
fi
grep -q "TIMEOUT" "$out/sby.log" && not_proved "time-out after 600 s"
not_proved "sby ended with status $status ($(grep -m1 -o 'DONE (.*' "$out/sby.log" || echo 'no DONE line')), see $out/sby.log"
