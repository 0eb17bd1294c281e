#!/usr/bin/env bash
# Unit test runner
set -euo pipefail

cd "$(dirname "$0")/../.."

# Keep Python bytecode out of the tree
export PYTHONDONTWRITEBYTECODE=1

plusargs=()
case "${1:-}" in
  "") ;;
  --break)
    plusargs+=(+break)
    echo "break mode: one expected value per test is corrupted, so every test must fail"
    ;;
  *)
    echo "usage: tests/unit/run.sh [--break]" >&2
    exit 2
    ;;
esac

# UNIT_OUT can name another output folder, and RTL_DIR another RTL folder
out=${UNIT_OUT:-build/unit}
rtl=${RTL_DIR:-rtl}
echo "RTL from $rtl"
mkdir -p "$out/cases"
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

# Compile one testbench with its RTL and models
build() {
  local name=$1
  shift
  echo "building $name"
  mkdir -p "$out/$name"
  verilator --binary --timing --sched-zero-delay -j 2 --timescale 1ps/1ps \
    --top-module "tb_$name" -Mdir "$out/$name" -o "tb_$name" "$@" > "$out/$name/build.log" 2>&1
}

# Run one simulation, which must print its PASS line
simulate() {
  local name=$1 log=$2
  shift 2
  if "$out/$name/tb_$name" "$@" ${plusargs[@]+"${plusargs[@]}"} > "$log" 2>&1 && grep -q "^PASS " "$log"; then
    record "$(basename "$log" .log)" pass
  else
    record "$(basename "$log" .log)" fail "$(grep -m1 -E '^(ERROR|FAIL|%Error)' "$log" || echo "no PASS line")"
  fi
}

# Regenerate the case files and compare them with the committed ones
echo "checking case files against their generators"
stale=""
for generator in capture decoder rxlev; do
  python3 "tests/unit/gen_$generator.py" --out "$out/cases" > "$out/cases/gen_$generator.log"
done
for file in "$out"/cases/unit_*.hex; do
  cmp -s "$file" "tests/cases/${file##*/}" || stale="$stale ${file##*/}"
done
if [[ -z $stale ]]; then
  record case_files pass
else
  record case_files fail "regenerate$stale"
fi

models=tests/unit/models

# Capture buffer
if build capture $models/sky130_fd_sc_hd__sdlclkp_1.sv $models/sram_model.sv \
    $models/sky130_sram_2kbyte_1rw1r_32x512_8.sv $rtl/ncm_clock_gate.sv $rtl/ncm_sram_512x32.sv $rtl/ncm_capture.sv \
    tests/unit/tb_capture.sv; then
  echo "running capture"
  simulate capture "$out/capture.log"
else
  record capture fail "build failed, see $out/capture/build.log"
fi

# Decoder soft buffer and layer-1 stream
if build decoder $models/sky130_fd_sc_hd__sdlclkp_1.sv $models/sram_model.sv \
    $models/sky130_sram_1kbyte_1rw1r_8x1024_8.sv $models/sky130_sram_1kbyte_1rw1r_32x256_8.sv \
    $rtl/ncm_clock_gate.sv $rtl/ncm_sram_1024x8.sv $rtl/ncm_sram_256x32.sv $rtl/ncm_decoder_acs.sv \
    $rtl/ncm_late_select.sv $rtl/ncm_decoder_l1.sv $rtl/ncm_decoder.sv tests/unit/tb_decoder.sv; then
  echo "running decoder"
  simulate decoder "$out/decoder.log"
else
  record decoder fail "build failed, see $out/decoder/build.log"
fi

# Decoder add-compare-select against the compare rule
# ACS_RTL can name a copy of ncm_decoder_acs.sv to test instead, such as a mutant.
if build decoder_acs "${ACS_RTL:-$rtl/ncm_decoder_acs.sv}" tests/unit/tb_decoder_acs.sv; then
  echo "running decoder_acs"
  simulate decoder_acs "$out/decoder_acs.log"
else
  record decoder_acs fail "build failed, see $out/decoder_acs/build.log"
fi

# Scheduler job fields against responders of the other units
# SCHED_RTL can name a copy of ncm_sched.sv to test instead, such as a mutant.
if build sched $models/sky130_fd_sc_hd__sdlclkp_1.sv $models/sram_model.sv $models/sky130_sram_1kbyte_1rw1r_32x256_8.sv \
    $rtl/ncm_clock_gate.sv $rtl/ncm_sync_bit.sv $rtl/ncm_sram_256x32.sv $rtl/ncm_sched_divide.sv $rtl/ncm_sched_rank.sv $rtl/ncm_late_select.sv \
    "${SCHED_RTL:-$rtl/ncm_sched.sv}" tests/unit/tb_sched.sv; then
  echo "running sched"
  simulate sched "$out/sched.log"
else
  record sched fail "build failed, see $out/sched/build.log"
fi

# Scheduler behind the AHB slave at resets and list writes
# SCHED_RTL applies here as well.
sched_ahb_cases="hreset_bcch pass_write entry_launch stale_message failure_irq core_reset_bcch stale_failure"
if build sched_ahb $models/sky130_fd_sc_hd__sdlclkp_1.sv $models/sram_model.sv $models/sky130_sram_1kbyte_1rw1r_32x256_8.sv \
    $rtl/ncm_clock_gate.sv $rtl/ncm_sync_bit.sv $rtl/ncm_reset_sync.sv $rtl/ncm_sram_256x32.sv $rtl/ncm_sched_divide.sv \
    $rtl/ncm_sched_rank.sv $rtl/ncm_late_select.sv $rtl/ncm_decoder_l1.sv $rtl/ncm_ahb.sv "${SCHED_RTL:-$rtl/ncm_sched.sv}" \
    tests/unit/tb_sched_ahb.sv; then
  for name in $sched_ahb_cases; do
    echo "running sched_ahb, case $name"
    simulate sched_ahb "$out/sched_ahb_$name.log" "+case=$name"
  done
else
  for name in $sched_ahb_cases; do
    record "sched_ahb_$name" fail "build failed, see $out/sched_ahb/build.log"
  done
fi

# RXLEV at several rf_clk phases
phases="0 2900 5800 8700 11600"
if build rxlev $models/sky130_fd_sc_hd__sdlclkp_1.sv $rtl/ncm_clock_gate.sv $rtl/ncm_sync_bit.sv \
    $rtl/ncm_reset_sync.sv $rtl/ncm_rxlev_fifo.sv $rtl/ncm_rxlev_power.sv $rtl/ncm_rxlev_dwell_enable.sv $rtl/ncm_rxlev.sv tests/unit/tb_rxlev.sv; then
  for phase in $phases; do
    echo "running rxlev, rf_clk phase $phase ps"
    simulate rxlev "$out/rxlev_phase_$phase.log" "+phase_ps=$phase"
    grep -h "worst gain word latency" "$out/rxlev_phase_$phase.log" | sed 's/^/  /' || true
  done
else
  for phase in $phases; do
    record "rxlev_phase_$phase" fail "build failed, see $out/rxlev/build.log"
  done
fi

echo "run time $((SECONDS - started)) s"
echo "$passed passed, $failed failed"
[[ $failed == 0 ]]
