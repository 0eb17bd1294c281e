#!/usr/bin/env bash
# RXLEV and SRAM clock gate tests
set -euo pipefail

cd "$(dirname "$0")/../.."

out=build/gates
mode=test
share=0
while [[ $# -gt 0 ]]; do
  case $1 in
    --break) mode=break ;;
    --share) share=1 ;;
    --out)
      out=$2
      shift
      ;;
    *)
      echo "usage: tests/gates/run_rxlev_sram.sh [--break] [--share] [--out DIR]" >&2
      exit 2
      ;;
  esac
  shift
done

pdk=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref
cells=$pdk/sky130_fd_sc_hd/verilog
srams=$pdk/sky130_sram_macros/verilog
macros="sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_1kbyte_1rw1r_8x1024_8"
rxlev_rtl="rtl/ncm_clock_gate.sv rtl/ncm_sync_bit.sv rtl/ncm_reset_sync.sv rtl/ncm_rxlev_fifo.sv rtl/ncm_rxlev_power.sv
           rtl/ncm_rxlev.sv"
sram_rtl="rtl/ncm_clock_gate.sv rtl/ncm_sram_512x32.sv rtl/ncm_sram_256x32.sv rtl/ncm_sram_1024x8.sv"
mkdir -p "$out/models"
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

# Stop at once when the tests cannot be built
give_up() {
  echo "$1"
  echo "FAIL rxlev and SRAM gate tests: $1"
  exit 1
}

for tool in iverilog vvp; do
  command -v $tool > /dev/null || give_up "$tool is not on PATH"
done
for file in "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v"; do
  [[ -f $file ]] || give_up "no kit cell models at $file"
done

# Declare the memory array of each kit SRAM model ahead of the first process that reads it, in a run-time copy,
# because Icarus rejects the forward reference in the model's access messages
echo "copying the kit's SRAM models to $out/models"
for macro in $macros; do
  [[ -f $srams/$macro.v ]] || give_up "no kit SRAM model $srams/$macro.v"
  declaration='reg \[DATA_WIDTH-1:0\]    mem \[0:RAM_DEPTH-1\];'
  if [[ $(grep -c "^$declaration\$" "$srams/$macro.v") != 1 || $(grep -c '^  reg  csb0_reg;$' "$srams/$macro.v") != 1 ]]; then
    give_up "the memory declaration of $macro is not where it was expected"
  fi
  sed -e "/^$declaration\$/d" -e 's/^  reg  csb0_reg;$/  reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];\n  reg  csb0_reg;/' \
    "$srams/$macro.v" > "$out/models/$macro.v"
done

# Compile one testbench with Icarus
build() {
  local name=$1 top=$2
  shift 2
  echo "building $name"
  rm -f "$out/$name.vvp"
  iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -s "$top" -o "$out/$name.vvp" "$@" > "$out/$name.build.log" 2>&1 \
    && [[ -f $out/$name.vvp ]]
}

# Run one simulation, which must end on its PASS line
simulate() {
  local name=$1 log=$2
  shift 2
  echo "running $(basename "$log" .log)"
  if vvp -n "$out/$name.vvp" "$@" > "$log" 2>&1 && grep -q "^PASS " "$log" && ! grep -q -E "^(ERROR|FAIL)" "$log"; then
    record "$(basename "$log" .log)" pass
  else
    record "$(basename "$log" .log)" fail "$(grep -m1 -E '^(ERROR|FAIL)' "$log" | cut -c1-160 || echo "no PASS line")"
  fi
  grep -E "^(compared|dwell gate|edges passed|[0-9x]+x[0-9]+:)" "$log" | sed 's/^/    /' || true
}

rxlev_sources() {
  echo tests/gates/tb_rxlev_gate.sv "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" $rxlev_rtl "$1"
}

dwell_enable=rtl/ncm_rxlev_dwell_enable.sv

sram_sources() {
  echo tests/gates/tb_sram_gate.sv "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$out"/models/*.v $sram_rtl
}

if [[ $mode == test ]]; then
  # Gated RXLEV against its copy with every gate open, at three seeds
  if build rxlev_gate tb_rxlev_gate $(rxlev_sources $dwell_enable); then
    for seed in 1 2 3; do
      simulate rxlev_gate "$out/rxlev_gate_seed_$seed.log" +seed=$seed +dwells=150
    done
  else
    record rxlev_gate fail "build failed, see $out/rxlev_gate.build.log"
  fi

  # SRAM wrappers against reference memories, at two seeds
  if build sram_gate tb_sram_gate $(sram_sources); then
    for seed in 1 2; do
      simulate sram_gate "$out/sram_gate_seed_$seed.log" +seed=$seed
    done
  else
    record sram_gate fail "build failed, see $out/sram_gate.build.log"
  fi
else
  echo "break mode: each run has a fault and must fail"

  # Drop the window-result term from the dwell gate's enable, in a copy of the RTL
  mkdir -p "$out/break"
  term='db_valid || meas_done || seq_strobe;'
  [[ $(grep -c -F -- "$term" $dwell_enable) == 1 ]] || give_up "the dwell enable term to drop was not found"
  sed "s/db_valid || meas_done || seq_strobe;/meas_done || seq_strobe;/" $dwell_enable > "$out/break/ncm_rxlev_dwell_enable.sv"
  if build rxlev_dropped_term tb_rxlev_gate $(rxlev_sources "$out/break/ncm_rxlev_dwell_enable.sv"); then
    simulate rxlev_dropped_term "$out/rxlev_dropped_term.log" +seed=1 +dwells=150
  else
    record rxlev_dropped_term fail "build failed, see $out/rxlev_dropped_term.build.log"
  fi

  # Force one gate open, or one macro clock open or shut
  if build rxlev_gate tb_rxlev_gate $(rxlev_sources $dwell_enable); then
    simulate rxlev_gate "$out/rxlev_forced_open.log" +seed=1 +dwells=150 +break_open
  else
    record rxlev_forced_open fail "build failed, see $out/rxlev_gate.build.log"
  fi
  if build sram_gate tb_sram_gate $(sram_sources); then
    simulate sram_gate "$out/sram_forced_shut.log" +seed=1 +break_shut
    simulate sram_gate "$out/sram_forced_open.log" +seed=1 +break_open
  else
    record sram_forced_shut fail "build failed, see $out/sram_gate.build.log"
    record sram_forced_open fail "build failed, see $out/sram_gate.build.log"
  fi
fi

# Open share of the RXLEV gates on the testbench's workload, with the unit tests' cell and SRAM models
if [[ $share == 1 ]]; then
  echo "building the workload monitor with Verilator (about 15 minutes on two threads)"
  models=tests/unit/models
  mkdir -p "$out/share"
  files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
  if verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
      -j 2 --output-groups 2 --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
      --Mdir "$out/share" --top-module rxlev_gate_share -o rxlev_gate_share \
      $models/sky130_fd_sc_hd__sdlclkp_1.sv $models/sram_model.sv $models/sky130_sram_*.sv $files tb/ncm_tb.sv \
      tests/gates/rxlev_gate_share.sv > "$out/share/build.log" 2>&1; then
    echo "running the workload"
    if "$out/share/rxlev_gate_share" +test=workload > "$out/share/workload.log" 2>&1 \
        && grep -q "^BENCH PASS" "$out/share/workload.log" && grep -q "^SHARE " "$out/share/workload.log"; then
      record workload_share pass
    else
      record workload_share fail "no BENCH PASS or no SHARE line, see $out/share/workload.log"
    fi
    grep "^SHARE " "$out/share/workload.log" | sed 's/^/    /' || true
  else
    record workload_share fail "build failed, see $out/share/build.log"
  fi
fi

echo "run time $((SECONDS - started)) s"
echo "$passed passed, $failed failed"
if [[ $failed == 0 && $passed -gt 0 ]]; then
  echo "PASS rxlev and SRAM gate tests"
else
  echo "FAIL rxlev and SRAM gate tests"
  exit 1
fi
