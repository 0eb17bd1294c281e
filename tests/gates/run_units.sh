#!/usr/bin/env bash
# Unit clock gate tests
set -euo pipefail

cd "$(dirname "$0")/../.."

# Keep Python bytecode out of the tree
export PYTHONDONTWRITEBYTECODE=1

threads=${THREADS:-2}
out=${GATES_OUT:-build/gates}
sram=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_sram_macros/verilog
models=tests/unit/models
breaking=0
before=""

usage() {
  echo "usage: tests/gates/run_units.sh [--break] [--before REVISION]" >&2
  exit 2
}

while [[ $# -gt 0 ]]; do
  case $1 in
    --break)
      breaking=1
      ;;
    --before)
      [[ $# -ge 2 ]] || usage
      before=$2
      shift
      ;;
    *)
      usage
      ;;
  esac
  shift
done

mkdir -p "$out"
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

# Read the design's RTL list and the bench runs from design.json
read -r -a design_files <<< "$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")"
mapfile -t bench_runs < <(python3 -c "import json; [print(run) for run in json.load(open('design.json'))['bench']['plusargs']]")
[[ ${#design_files[@]} -gt 0 && ${#bench_runs[@]} -gt 0 ]] || { echo "FAIL units gates: no RTL or bench runs in design.json"; exit 1; }
srams=("$sram/sky130_sram_1kbyte_1rw1r_32x256_8.v" "$sram/sky130_sram_1kbyte_1rw1r_8x1024_8.v"
       "$sram/sky130_sram_2kbyte_1rw1r_32x512_8.v")
for file in "${srams[@]}"; do
  [[ -f $file ]] || { echo "FAIL units gates: no SRAM model $file"; exit 1; }
done

checks=(tests/gates/units_gate_count.sv tests/gates/units_sched_check.sv tests/gates/units_mlse_check.sv
        tests/gates/units_decoder_check.sv tests/gates/units_capture_check.sv)

# Give the RTL list with the files of a folder in place of rtl/
rtl_from() {
  local folder=$1
  for file in "${design_files[@]}"; do
    echo "${file/#rtl\//$folder/}"
  done
}

# Compile the block testbench with the gate checks
# The testbench's large initial blocks take many minutes at -O1, so the model is compiled at -O0.
build_chip() {
  local dir=$1 rtl=$2
  rm -rf "$dir"
  mkdir -p "$dir"
  mapfile -t files < <(rtl_from "$rtl")
  verilator --cc --main --exe --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --x-initial unique --x-assign unique \
    --output-groups "$threads" --output-split-cfuncs 1000 --top-module units_chip --prefix Vunits -Mdir "$dir" \
    -o units_chip +define+UNITS_SCHED=units_chip.bench.dut.u_sched +define+UNITS_MLSE=units_chip.bench.dut.u_mlse \
    +define+UNITS_DECODER=units_chip.bench.dut.u_decoder +define+UNITS_CAPTURE=units_chip.bench.dut.u_capture \
    "${srams[@]}" $models/sky130_fd_sc_hd__sdlclkp_1.sv "${files[@]}" tb/ncm_tb.sv "${checks[@]}" \
    tests/gates/units_chip.sv > "$dir/build.log" 2>&1 &&
  make -s -C "$dir" -f Vunits.mk -j "$threads" OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O1 > "$dir/make.log" 2>&1
}

# Compile a unit testbench with its gate check
build_unit() {
  local name=$1 dir=$2 rtl=$3
  shift 3
  rm -rf "$dir"
  mkdir -p "$dir"
  verilator --binary --timing --sched-zero-delay -j "$threads" --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style \
    --top-module "tb_${name}_gates" -Mdir "$dir" -o "tb_${name}_gates" \
    "+define+UNITS_${name^^}=tb_${name}_gates.bench.dut" $models/sky130_fd_sc_hd__sdlclkp_1.sv $models/sram_model.sv \
    "$@" "$rtl/ncm_clock_gate.sv" tests/unit/tb_$name.sv tests/gates/units_gate_count.sv \
    "tests/gates/units_${name}_check.sv" "tests/gates/tb_${name}_gates.sv" > "$dir/build.log" 2>&1
}

build_decoder() {
  local rtl=$2
  build_unit decoder "$1" "$rtl" $models/sky130_sram_1kbyte_1rw1r_8x1024_8.sv $models/sky130_sram_1kbyte_1rw1r_32x256_8.sv \
    "$rtl/ncm_sram_1024x8.sv" "$rtl/ncm_sram_256x32.sv" "$rtl/ncm_decoder_acs.sv" "$rtl/ncm_late_select.sv" "$rtl/ncm_decoder_l1.sv" \
    "$rtl/ncm_decoder.sv"
}

build_capture() {
  local rtl=$2
  build_unit capture "$1" "$rtl" $models/sky130_sram_2kbyte_1rw1r_32x512_8.sv "$rtl/ncm_sram_512x32.sv" \
    "$rtl/ncm_capture.sv"
}

# Judge one log: the testbench passed, every comparison ran clean and no gate passed an edge in an idle cycle
judge() {
  local log=$1 bench_line=$2
  grep -q "differs from the open-gate copy" "$log" && { grep -m1 "differs from the open-gate copy" "$log"; return; }
  local compared
  compared=$(grep -c "^CHECK .* cycles compared" "$log" || true)
  [[ $compared -gt 0 ]] || { echo "no CHECK lines"; return; }
  local line
  while read -r line; do
    [[ $line =~ ([0-9]+)\ cycles\ compared,\ ([0-9]+)\ mismatches ]] || { echo "unparsed: $line"; return; }
    [[ ${BASH_REMATCH[1]} -gt 0 ]] || { echo "nothing compared: $line"; return; }
    [[ ${BASH_REMATCH[2]} -eq 0 ]] || { echo "$line"; return; }
  done < <(grep "^CHECK .* cycles compared" "$log")
  while read -r line; do
    [[ $line =~ ([0-9]+)\ edges\ in\ ([0-9]+)\ idle\ cycles ]] || { echo "unparsed: $line"; return; }
    [[ ${BASH_REMATCH[1]} -eq 0 ]] || { echo "$line"; return; }
  done < <(grep "^CHECK .* idle cycles" "$log")
  grep -q "^$bench_line" "$log" || { echo "no $bench_line line"; return; }
  grep -q "^ERROR\|%Error\|fatal" "$log" && { grep -m1 "^ERROR\|%Error\|fatal" "$log"; return; }
  echo pass
}

# Sum the idle cycles of each gate over several logs, which must not be zero
idle_total() {
  local gate
  grep -h "^CHECK .* idle cycles" "$@" | sed -E 's/^CHECK (.*): [0-9]+ edges in ([0-9]+) idle cycles/\1|\2/' |
    awk -F'|' '{ total[$1] += $2 } END { for (gate in total) print gate "|" total[gate] }' | sort
}

# Run one block testbench binary over the given runs, in parallel
run_chip() {
  local binary=$1 folder=$2
  shift 2
  mkdir -p "$folder"
  printf '%s\n' "$@" | xargs -P "$threads" -I{} sh -c \
    'log="$2/$(echo "$3" | tr -d "+" | tr " =" "_-").log"; "$1" +verilator+seed+1 $3 > "$log" 2>&1 || true' \
    run "$binary" "$folder" {}
}

log_of() {
  echo "$1/$(echo "$2" | tr -d "+" | tr " =" "_-").log"
}

# Print the open share of each gate of the four units on the workload run
shares() {
  grep -E "^GATE [a-z_]+\.bench\.dut\.u_(sched|mlse|decoder|capture)\.u_[a-z_]*gate\.u_count " "$1" |
    sed -E 's/^GATE [a-z_]+\.bench\.dut\.(.*)\.u_count ([0-9]+) of ([0-9]+) edges/\1 \2 \3/' |
    awk '{ printf "  %-28s %8d of %d edges, %.3f%%\n", $1, $2, $3, 100 * $2 / $3 }'
}

# Demonstrate that each check fails on a broken copy of the RTL or a forced gate
if [[ $breaking == 1 ]]; then
  echo "break mode: every variant must fail, so the run ends in FAIL"
  # Each variant names the testbench run that must catch it
  variants=(
    "job#ncm_sched.sv#s/ | (state == DECODE_WAIT)//#+test=workload"
    "table#ncm_sched.sv#s/ | (state == REPORT)\$//#+test=workload"
    "mlse#ncm_mlse.sv#s/ | ~srst_n),/),/#+test=reset_rf_stopped +wake_after_reset"
    "decoder#ncm_decoder.sv#s/ | rep_valid | l1_busy)/ | l1_busy)/#+test=workload"
    "capture#ncm_capture.sv#s/ || eq_pending),/),/#+test=workload"
  )
  caught=0
  for variant in "${variants[@]}"; do
    IFS='#' read -r name file edit run <<< "$variant"
    copy="$out/break_$name/rtl"
    rm -rf "$copy"
    mkdir -p "$copy"
    cp rtl/*.sv "$copy/"
    sed -i "$edit" "$copy/$file"
    changed=$(diff "rtl/$file" "$copy/$file" | grep -c '^<' || true)
    if [[ $changed != 1 ]]; then
      record "break_$name" fail "the edit '$edit' changed $changed lines of $file, not one"
      continue
    fi
    echo "variant $name: $(diff "rtl/$file" "$copy/$file" | grep '^>' | sed 's/^> *//')"
    if ! build_chip "$out/break_$name/chip" "$copy"; then
      record "break_$name" fail "build failed, see $out/break_$name/chip"
      continue
    fi
    run_chip "$out/break_$name/chip/units_chip" "$out/break_$name/logs" "$run"
    verdict=$(judge "$(log_of "$out/break_$name/logs" "$run")" "BENCH ")
    if [[ $verdict == pass ]]; then
      record "break_$name" fail "the dropped term went unnoticed"
    else
      echo "  failed as it must: $verdict"
      caught=$((caught + 1))
    fi
    if [[ $name == decoder || $name == capture ]]; then
      if "build_$name" "$out/break_$name/$name" "$copy"; then
        "$out/break_$name/$name/tb_${name}_gates" > "$out/break_$name/$name.log" 2>&1 || true
        verdict=$(judge "$out/break_$name/$name.log" "PASS $name")
        if [[ $verdict == pass ]]; then
          record "break_${name}_unit" fail "the dropped term went unnoticed by the unit testbench"
        else
          echo "  unit testbench failed as it must: $verdict"
          caught=$((caught + 1))
        fi
      else
        record "break_${name}_unit" fail "build failed, see $out/break_$name/$name"
      fi
    fi
  done

  echo "building the block testbench with the gate checks"
  if build_chip "$out/chip" rtl; then
    for force in gate_open=job gate_open=mlse gate_open=decoder gate_shut=table gate_shut=capture; do
      run_chip "$out/chip/units_chip" "$out/break_force" "+test=workload +$force"
      verdict=$(judge "$(log_of "$out/break_force" "+test=workload +$force")" "BENCH ")
      if [[ $verdict == pass ]]; then
        record "break_$force" fail "the forced gate went unnoticed"
      else
        echo "  $force failed as it must: $verdict"
        caught=$((caught + 1))
      fi
    done
  else
    record break_force fail "build failed, see $out/chip"
  fi

  echo "run time $((SECONDS - started)) s"
  echo "$caught broken variants caught, $failed not caught or not run"
  echo "FAIL units gates (break mode)"
  exit 1
fi

# Block testbench runs
echo "building the block testbench with the gate checks"
if build_chip "$out/chip" rtl; then
  echo "running ${#bench_runs[@]} testbench runs on $threads threads"
  run_chip "$out/chip/units_chip" "$out/logs" "${bench_runs[@]}"
  logs=()
  for run in "${bench_runs[@]}"; do
    log=$(log_of "$out/logs" "$run")
    logs+=("$log")
    verdict=$(judge "$log" "BENCH PASS")
    if [[ $verdict == pass ]]; then
      record "chip $run" pass
    else
      record "chip $run" fail "$verdict"
    fi
  done
  while IFS='|' read -r gate total; do
    if [[ $total -gt 0 ]]; then
      echo "  $gate: $total idle cycles over all runs, no edge passed"
    else
      record "idle $gate" fail "no idle cycle seen"
    fi
  done < <(idle_total "${logs[@]}")
else
  record chip fail "build failed, see $out/chip"
fi

# Unit testbenches
for name in decoder capture; do
  echo "building the $name unit testbench with its gate check"
  if "build_$name" "$out/$name" rtl; then
    "$out/$name/tb_${name}_gates" > "$out/$name.log" 2>&1 || true
    verdict=$(judge "$out/$name.log" "PASS $name")
    if [[ $verdict == pass ]]; then
      record "unit $name" pass
      grep "^CHECK" "$out/$name.log" | sed 's/^/  /'
    else
      record "unit $name" fail "$verdict"
    fi
  else
    record "unit $name" fail "build failed, see $out/$name/build.log"
  fi
done

# Open share of each gate on the workload run
workload=$(log_of "$out/logs" "+test=workload")
if [[ -f $workload ]]; then
  echo "gate open share on the workload run"
  shares "$workload"
fi

# The same shares for an earlier revision of the RTL
if [[ -n $before ]]; then
  echo "gate open share on the workload run at $before"
  folder="$out/before/rtl"
  rm -rf "$folder"
  mkdir -p "$folder"
  for file in "${design_files[@]}"; do
    git show "$before:$file" > "$folder/${file#rtl/}"
  done
  git show "$before:tb/ncm_tb.sv" > "$out/before/ncm_tb.sv"
  mapfile -t files < <(rtl_from "$folder")
  rm -rf "$out/before/obj"
  if verilator --cc --main --exe --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
       -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --x-initial unique --x-assign unique \
       --output-groups "$threads" --output-split-cfuncs 1000 --top-module ncm_tb --prefix Vbefore \
       -Mdir "$out/before/obj" -o ncm_tb "${srams[@]}" $models/sky130_fd_sc_hd__sdlclkp_1.sv "${files[@]}" \
       "$out/before/ncm_tb.sv" tests/gates/units_gate_count.sv > "$out/before/build.log" 2>&1 &&
     make -s -C "$out/before/obj" -f Vbefore.mk -j "$threads" OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O1 \
       > "$out/before/make.log" 2>&1; then
    "$out/before/obj/ncm_tb" +verilator+seed+1 +test=workload > "$out/before/workload.log" 2>&1 || true
    if grep -q "^BENCH PASS" "$out/before/workload.log"; then
      grep -E "^GATE ncm_tb\.dut\.u_(sched|mlse|decoder|capture)\.u_[a-z_]*gate\.u_count " "$out/before/workload.log" |
        sed -E 's/^GATE ncm_tb\.dut\.(.*)\.u_count ([0-9]+) of ([0-9]+) edges/\1 \2 \3/' |
        awk '{ printf "  %-28s %8d of %d edges, %.3f%%\n", $1, $2, $3, 100 * $2 / $3 }'
    else
      record "before $before" fail "the workload run did not pass, see $out/before/workload.log"
    fi
  else
    record "before $before" fail "build failed, see $out/before"
  fi
fi

echo "run time $((SECONDS - started)) s"
echo "$passed passed, $failed failed"
if [[ $failed == 0 ]]; then
  echo "PASS units gates"
else
  echo "FAIL units gates"
  exit 1
fi
