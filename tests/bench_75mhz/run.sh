#!/usr/bin/env bash
# Testbench at 75 MHz
set -uo pipefail

cd "$(dirname "$0")/../.."

out=build/bench_75mhz
period=13.333
expect_latency=11
while [[ $# -gt 0 ]]; do
  case $1 in
    --out) out=$2; shift 2 ;;
    --rtl) rtl_dir=$2; shift 2 ;;
    --expect-latency) expect_latency=$2; shift 2 ;;
    *) echo "usage: tests/bench_75mhz/run.sh [--out DIR] [--rtl DIR] [--expect-latency N]" >&2; exit 2 ;;
  esac
done
rtl_dir=${rtl_dir:-rtl}
sram_dir=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_sram_macros/verilog
mkdir -p "$out"

# Read the RTL list, the bench and its runs from design.json
mapfile -t rtl_files < <(python3 -c 'import json; [print(f) for f in json.load(open("design.json"))["files"]]')
mapfile -t bench_files < <(python3 -c 'import json; [print(f) for f in json.load(open("design.json"))["bench"]["files"]]')
mapfile -t runs < <(python3 -c 'import json; [print(p) for p in json.load(open("design.json"))["bench"]["plusargs"]]')
if [[ ${#rtl_files[@]} -eq 0 || ${#runs[@]} -eq 0 ]]; then
  echo "[bench_75mhz] FAIL: design.json gives no RTL or no bench runs"
  exit 1
fi
rtl_files=("${rtl_files[@]/#rtl\//$rtl_dir/}")
for file in "${rtl_files[@]}" "${bench_files[@]}" $sram_dir/sky130_sram_2kbyte_1rw1r_32x512_8.v; do
  [[ -f $file ]] || { echo "[bench_75mhz] FAIL: missing $file"; exit 1; }
done

# Build the locked bench with the kit's SRAM models and the clock gate model of the unit tests
echo "[bench_75mhz] building the testbench in $out"
if ! verilator --binary --timing -j 4 --output-split-cfuncs 1000 --output-groups 4 -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O1" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique --top-module ncm_tb \
    --Mdir "$out/obj" -o bench \
    $sram_dir/sky130_sram_2kbyte_1rw1r_32x512_8.v $sram_dir/sky130_sram_1kbyte_1rw1r_32x256_8.v \
    $sram_dir/sky130_sram_1kbyte_1rw1r_8x1024_8.v tests/unit/models/sky130_fd_sc_hd__sdlclkp_1.sv \
    "${rtl_files[@]}" "${bench_files[@]}" > "$out/build.log" 2>&1; then
  tail -20 "$out/build.log"
  echo "[bench_75mhz] FAIL: the testbench does not build"
  exit 1
fi

# Run every bench run at the 75 MHz period, two at a time
run_one() {
  local plusargs=$1
  local name=${plusargs//+/}
  name=${name// /,}
  timeout 600 "$out/obj/bench" +verilator+seed+1 $plusargs +period_ns=$period > "$out/$name.log" 2>&1
  echo $? > "$out/$name.status"
}
for plusargs in "${runs[@]}"; do
  run_one "$plusargs" &
  while [[ $(jobs -rp | wc -l) -ge 2 ]]; do wait -n; done
done
wait

# Judge each run: BENCH PASS last, no failure line, the 75 MHz period printed
passed=0
failed=0
for plusargs in "${runs[@]}"; do
  name=${plusargs//+/}
  name=${name// /,}
  log=$out/$name.log
  reason=""
  [[ $(cat "$out/$name.status") == 0 ]] || reason="exit $(cat "$out/$name.status")"
  # Verilator's own closing lines begin with "- "
  [[ $(grep -v '^- ' "$log" | tail -1) == "BENCH PASS" ]] || reason="${reason:+$reason, }last line is not BENCH PASS"
  grep -qE 'BENCH FAIL|%Error|Assertion failed|\$error' "$log" && reason="${reason:+$reason, }failure line"
  grep -qx "FIGURE core_period_ps ${period/./}" "$log" || reason="${reason:+$reason, }no FIGURE core_period_ps ${period/./}"
  if [[ $name == test=workload ]]; then
    latency=$(sed -n 's/^FIGURE agc_latency_cycles //p' "$log")
    echo "[bench_75mhz] workload: agc_latency_cycles ${latency:-missing}"
    [[ $latency == "$expect_latency" ]] || reason="${reason:+$reason, }agc_latency_cycles ${latency:-missing}, expected $expect_latency"
  fi
  if [[ -z $reason ]]; then
    passed=$((passed + 1))
    echo "[bench_75mhz] PASS $name"
  else
    failed=$((failed + 1))
    echo "[bench_75mhz] FAIL $name: $reason"
    grep -m3 -E 'BENCH FAIL|%Error|Assertion|error' "$log" | sed 's/^/    /'
  fi
done
echo "[bench_75mhz] $passed of ${#runs[@]} runs pass at $period ns"
[[ $failed -eq 0 ]] && echo "[bench_75mhz] PASS" || echo "[bench_75mhz] FAIL"
[[ $failed -eq 0 ]]
