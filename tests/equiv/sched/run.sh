#!/usr/bin/env bash
# Scheduler equivalence against release 2.0
set -uo pipefail

cd "$(dirname "$0")/../../.."

# Keep Python bytecode out of the tree
export PYTHONDONTWRITEBYTECODE=1

reference=e1f4e04
out=""
damage=0

say() {
  echo "[equiv sched] $*"
}

not_proved() {
  say "NOT PROVED: $*"
  exit 1
}

usage() {
  echo "usage: tests/equiv/sched/run.sh --out DIR [--damage]" >&2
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

started=$SECONDS
units=(ncm_sched ncm_sched_divide ncm_sched_rank ncm_sync_bit ncm_clock_gate ncm_sram_256x32)
# Modules that only the grade has
added=(ncm_late_select)
# Release 3.0's functional changes, written into the reference
mends=tests/equiv/sched/release_3_0_mends.patch
macro=scripts/mutant_proof/history_free.v
marker=scripts/mutant_proof/start_marker.v
gate=tests/unit/models/sky130_fd_sc_hd__sdlclkp_1.sv

# Check the tools and the reference commit
for tool in git patch yosys sby yosys-smtbmc yices-smt2 python3; do
  command -v "$tool" > /dev/null || not_proved "$tool is not installed"
done
git rev-parse --verify --quiet "$reference^{commit}" > /dev/null || not_proved "commit $reference is not in this repository"
for file in "$mends" "$macro" "$marker" "$gate"; do
  [[ -f $file ]] || not_proved "$file is missing"
done

rm -rf "$out"
mkdir -p "$out/ref" "$out/new"
out=$(cd "$out" && pwd)

# Take the reference unit and rename its modules, so that both copies can be read together
say "reference: release 2.0 ($reference) with the changes of $mends, modules renamed with the suffix _ref"
rename=$(IFS='|'; echo "${units[*]}")
for unit in "${units[@]}"; do
  git show "$reference:rtl/$unit.sv" > "$out/ref/$unit.orig" 2> /dev/null || not_proved "rtl/$unit.sv is not in $reference"
  if [[ $unit == ncm_sched ]]; then
    patch --quiet --output="$out/ref/$unit.mended" "$out/ref/$unit.orig" "$mends" > "$out/ref/patch.log" 2>&1 \
      || not_proved "$mends does not apply to release 2.0, see $out/ref/patch.log"
    mv "$out/ref/$unit.mended" "$out/ref/$unit.orig"
  fi
  sed -E "s/\\b($rename)\\b/\\1_ref/g" "$out/ref/$unit.orig" > "$out/ref/${unit}_ref.sv"
  rm "$out/ref/$unit.orig"
done

# Copy the new unit, damaged on request
for unit in "${units[@]}" "${added[@]}"; do
  [[ -f rtl/$unit.sv ]] || not_proved "rtl/$unit.sv is missing"
  cp "rtl/$unit.sv" "$out/new/"
done
if [[ $damage == 1 ]]; then
  edit='s/ \& (reconf_pending | bcch_busy | running);$/ \& (reconf_pending | running);/'
  sed -i "$edit" "$out/new/ncm_sched.sv"
  changed=$(diff "rtl/ncm_sched.sv" "$out/new/ncm_sched.sv" | grep -c '^<')
  [[ $changed == 1 ]] || not_proved "the damage edit changed $changed lines of ncm_sched.sv, not one"
  say "damage: the job gate's IDLE term loses bcch_busy, so a BCCH job that starts with no dwell work waiting loses its fields"
  say "damaged line: $(diff "rtl/ncm_sched.sv" "$out/new/ncm_sched.sv" | grep '^>' | sed 's/^> *//')"
fi
say "new unit: rtl/ of the working tree"

# Write the miter from the register lists of both copies
python3 tests/equiv/sched/miter.py --ref "$out/ref" --new "$out/new" --out "$out" --macro "$macro" --gate "$gate" || exit 1

# Write the proof task
{
  echo "[options]"
  echo "mode prove"
  echo "depth 4"
  echo "multiclock on"
  echo "timeout 240"
  echo
  echo "[engines]"
  echo "smtbmc yices"
  echo
  echo "[script]"
  echo "read_verilog -formal start_marker.v history_free.v"
  echo "read_verilog -sv sky130_fd_sc_hd__sdlclkp_1.sv"
  echo "read_slang --top sched_miter $(cd "$out/ref" && echo *.sv) $(cd "$out/new" && echo *.sv) sched_miter.sv"
  echo "proc -norom"
  echo "memory_map"
  echo "prep -top sched_miter"
  echo
  echo "[files]"
  echo "$PWD/$marker"
  echo "$PWD/$macro"
  echo "$PWD/$gate"
  ls "$out"/ref/*.sv "$out"/new/*.sv
  echo "$out/sched_miter.sv"
} > "$out/sched.sby"

# Prove it, base case and induction on one thread each
say "proving with SBY (smtbmc yices, k-induction to depth 4 steps, clock gates as latch models with multiclock on)"
timeout 600 sby -f "$out/sched.sby" -d "$out/proof" > "$out/sby.log" 2>&1
status=$?
grep -E "summary: |DONE" "$out/sby.log" | sed 's/^SBY *[0-9:]* *\[[^]]*\] */  /'
say "run time $((SECONDS - started)) s"

if grep -q "DONE (PASS, rc=0)" "$out/sby.log" && [[ $status == 0 ]]; then
  say "PROVED"
  exit 0
fi
if grep -q "DONE (FAIL" "$out/sby.log"; then
  trace=$(find "$out/proof" -name '*.vcd' | head -n 1)
  line=$(grep -m1 -oE "sched_miter\.sv:[0-9]+" "$out/sby.log" | cut -d: -f2)
  failed=$([[ -n $line ]] && sed -n "${line}p" "$out/sched_miter.sv" | sed 's/^ *//')
  say "FAIL: counterexample ${trace:-without a trace}, ${failed:-see $out/sby.log}"
  exit 1
fi
not_proved "SBY ended with status $status and no verdict (time-out, unknown induction or tool error), see $out/sby.log"
