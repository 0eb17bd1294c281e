#!/usr/bin/env bash
# Sync and AHB slave clock gate tests
set -euo pipefail

# Keep Python bytecode out of the tree
export PYTHONDONTWRITEBYTECODE=1

usage() {
  echo "usage: tests/gates/run_sync_ahb.sh [--break] [--workload] [--netlist FILE] [--out FOLDER] [--threads N]" >&2
  exit 2
}

out=""
threads=2
break_mode=0
workload=0
netlist=""
while [[ $# -gt 0 ]]; do
  case $1 in
    --break) break_mode=1 ;;
    --workload) workload=1 ;;
    --netlist) netlist=${2:-}; [[ -f $netlist ]] || usage; shift ;;
    --out) out=${2:-}; [[ -n $out ]] || usage; shift ;;
    --threads) threads=${2:-}; [[ -n $threads ]] || usage; shift ;;
    *) usage ;;
  esac
  shift
done

# Resolve the given paths, then work from the repository root
[[ -z $netlist ]] || netlist=$(realpath "$netlist")
[[ -z $out ]] || out=$(realpath -m "$out")
cd "$(dirname "$0")/../.."
out=${out:-$PWD/build/gates}
mkdir -p "$out"
models=tests/unit/models
passed=0
failed=0
started=$SECONDS

# Count one outcome
record() {
  if [[ $2 == pass ]]; then
    passed=$((passed + 1))
    echo "  PASS $1"
  else
    failed=$((failed + 1))
    echo "  FAIL $1 ($3)"
  fi
}

# Compile one testbench from an RTL folder
build() {
  local name=$1 rtl=$2 folder=$3
  shift 3
  mkdir -p "$folder"
  verilator --binary --timing -j "$threads" -Wno-ZERODLY --timescale 1ps/1ps --top-module "tb_${name}_gates" \
    -Mdir "$folder" -o "tb_${name}_gates" $models/sky130_fd_sc_hd__sdlclkp_1.sv "$rtl/ncm_clock_gate.sv" \
    "$rtl/ncm_sync_bit.sv" "$@" "tests/gates/tb_${name}_gates.sv" > "$folder/build.log" 2>&1
}

# Build and run one test, which passes only on its PASS line
run_test() {
  local name=$1 rtl=$2 folder=$3 label=$4
  local sources=("$rtl/ncm_ahb.sv")
  if [[ $name == sync ]]; then
    sources=(rtl/ncm_reset_sync.sv "$rtl/ncm_late_select.sv" "$rtl/ncm_sync_cordic.sv" "$rtl/ncm_sync.sv")
  fi
  echo "building $label"
  if ! build "$name" "$rtl" "$folder" "${sources[@]}"; then
    record "$label" fail "build failed, see $folder/build.log"
    return
  fi
  echo "running $label"
  if "$folder/tb_${name}_gates" +cases="$out/cases" > "$folder/run.log" 2>&1 && grep -q "^PASS " "$folder/run.log"; then
    grep -h "^progress: .*clock" "$folder/run.log" | sed 's/^/  /' || true
    record "$label" pass
  else
    grep -h "^progress: .*clock" "$folder/run.log" | sed 's/^/  /' || true
    record "$label" fail "$(grep -m1 -E '^(ERROR|FAIL|%Error)' "$folder/run.log" || echo "no PASS line")"
  fi
}

# Copy the RTL with one change, which must leave the file different
broken_rtl() {
  local variant=$1 file=$2 old=$3 new=$4
  local folder="$out/break/$variant/rtl"
  mkdir -p "$folder"
  cp rtl/*.sv "$folder/"
  python3 - "$folder/$file" "$old" "$new" <<'EOF'
import sys
path, old, new = sys.argv[1:]
text = open(path).read()
if text.count(old) != 1:
    sys.exit(f"{path}: '{old}' found {text.count(old)} times")
open(path, "w").write(text.replace(old, new))
EOF
  echo "$folder"
}

# Run the four-state reset test on a netlist, with the gate enables checked beside it
enable_check() {
  local label=$1 file=$2 folder=$3
  local cells=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
  mkdir -p "$folder"
  echo "running $label"
  python3 tests/xprop/run.py "$file" "$folder/xprop" > "$folder/xprop.log" 2>&1 || true
  if [[ ! -f $folder/xprop/ncm_ports.vh ]]; then
    record "$label" fail "no port list, see $folder/xprop.log"
    return
  fi
  if ! iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -I "$folder/xprop" -s xprop_tb -s sync_ahb_xcheck \
      -o "$folder/xcheck.vvp" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" scripts/scan_shift/sram_models.v \
      "$file" tests/xprop/xprop_tb.v tests/gates/sync_ahb_xcheck.v > "$folder/build.log" 2>&1; then
    record "$label" fail "compile failed, see $folder/build.log"
    return
  fi
  vvp -n "$folder/xcheck.vvp" > "$folder/run.log" 2>&1 || true
  grep -h -E "^\[(xprop|gate enables)\] (PASS|FAIL|[0-9])" "$folder/run.log" | sed 's/^/  /' || true
  if grep -q "^\[xprop\] PASS" "$folder/run.log" && grep -q "^\[gate enables\] PASS" "$folder/run.log"; then
    record "$label" pass
  else
    record "$label" fail "$(grep -m1 -E '^(FAIL|\[xprop\] FAIL|\[gate enables\] FAIL)' "$folder/run.log" || echo "no PASS line")"
  fi
}

echo "writing the sync captures"
python3 tests/gates/sync_ahb_cases.py --out "$out/cases" | sed 's/^/  /'

if [[ $break_mode == 0 ]]; then
  run_test sync rtl "$out/sync" sync
  run_test ahb rtl "$out/ahb" ahb
  if [[ -n $netlist ]]; then
    enable_check enables "$netlist" "$out/enables"
  fi
else
  # Each variant drops an enable term, shuts a gate or opens one too often, and its test must fail
  echo "break mode: every variant below must fail its test"
  caught=0
  total=0
  try_variant() {
    local name=$1 variant=$2 file=$3 old=$4 new=$5 rtl before
    total=$((total + 1))
    if ! rtl=$(broken_rtl "$variant" "$file" "$old" "$new"); then
      record "$variant" fail "the change could not be made"
      return
    fi
    before=$failed
    run_test "$name" "$rtl" "$out/break/$variant" "$variant"
    if [[ $failed -gt $before ]]; then
      caught=$((caught + 1))
    fi
  }
  try_variant sync sync_no_update ncm_sync.sv " | update_1 | " " | "
  try_variant sync sync_no_done ncm_sync.sv "sync_busy | sync_done |" "sync_busy |"
  try_variant sync sync_window_shut ncm_sync.sv ".enable      (shift)," ".enable      (1'b0),"
  try_variant sync sync_window_wide ncm_sync.sv ".enable      (shift)," ".enable      (shift | lag_mode),"
  try_variant ahb ahb_no_hold ncm_ahb.sv "write_phase | hold_load | clear" "write_phase | clear"
  try_variant ahb ahb_config_wide ncm_ahb.sv "write_phase | hold_load | clear" "write_phase | hold_load | clear | read_phase"
  if [[ -n $netlist ]]; then
    mkdir -p "$out/break/enables_unknown"
    total=$((total + 1))
    if python3 - "$netlist" "$out/break/enables_unknown/ncm.v" <<'END'
import re
import sys
text = open(sys.argv[1]).read()
text, count = re.subn(r"(\\u_sync\.u_window_gate\.u_cell\s*\(.*?\.GATE\()[^()]*?(\s*\))", r"\g<1>1'bx\g<2>", text,
                      count=1, flags=re.S)
if count != 1:
    sys.exit("no window gate in the netlist")
open(sys.argv[2], "w").write(text)
END
    then
      before=$failed
      enable_check enables_unknown "$out/break/enables_unknown/ncm.v" "$out/break/enables_unknown"
      if [[ $failed -gt $before ]]; then
        caught=$((caught + 1))
      fi
    else
      record enables_unknown fail "the change could not be made"
    fi
  fi
  echo "$caught of $total broken variants failed their test"
fi

# Gate activity on the testbench workload
if [[ $workload == 1 ]]; then
  echo "building the testbench with the gate monitor"
  files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
  mkdir -p "$out/workload"
  if verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --timescale 1ns/1ps \
      --output-groups "$threads" --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
      --top-module sync_ahb_workload -Mdir "$out/workload" \
      -o workload -Itb -Irtl $models/*.sv $files tb/ncm_tb.sv tests/gates/sync_ahb_workload.sv \
      > "$out/workload/build.log" 2>&1; then
    echo "running +test=workload"
    "$out/workload/workload" +test=workload +period_ns=13.333 > "$out/workload/run.log" 2>&1 || true
    grep -h "^GATES" "$out/workload/run.log" | sed 's/^/  /' || true
    if grep -q "^BENCH PASS" "$out/workload/run.log" && grep -q "^GATES u_ahb.u_ba_gate" "$out/workload/run.log"; then
      record workload pass
    else
      record workload fail "no BENCH PASS or no gate counts, see $out/workload/run.log"
    fi
  else
    record workload fail "build failed, see $out/workload/build.log"
  fi
fi

echo "run time $((SECONDS - started)) s, $passed passed, $failed failed"
if [[ $break_mode == 1 ]]; then
  echo "FAIL sync and AHB gate tests on broken RTL, $caught of $total variants caught"
  exit 1
fi
if [[ $failed == 0 ]]; then
  echo "PASS sync and AHB gate tests"
else
  echo "FAIL sync and AHB gate tests"
  exit 1
fi
