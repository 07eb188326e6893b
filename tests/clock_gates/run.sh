#!/usr/bin/env bash
# ============================================================================
# run.sh : clock-gate idle rules over the testbench runs
# ============================================================================
# usage: run.sh [--fault]
# Exits with 1 when a gate breaks its rule, and with 2 when the check cannot
# run. --fault inverts the reset term of the engines' extrinsic gate enable
# in a copy of engine.sv, and that run must exit with 1.

set -euo pipefail
cd "$(dirname "$0")/../.."

fault=0
while [ "$#" -gt 0 ]; do
  case $1 in
    --fault) fault=1; shift ;;
    *)       echo "clock_gates: unknown argument $1" >&2; exit 2 ;;
  esac
done

for tool in verilator make c++ python3 timeout xargs; do
  command -v "$tool" >/dev/null || { echo "clock_gates: FAIL, $tool is not installed" >&2; exit 2; }
done
[ -d "${PDK_ROOT:-}/ihp-sg13g2" ] || { echo "clock_gates: FAIL, no IHP SG13G2 kit under PDK_ROOT" >&2; exit 2; }

work=build/clock_gates/normal
[ "$fault" = 1 ] && work=build/clock_gates/fault
rm -rf "$work"
mkdir -p "$work/rtl" "$work/logs"

# Design under test
rtl=($(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
if [ "$fault" = 1 ]; then
  sed 's/(~rst_n | pass_start | extrinsic_busy)/(rst_n | pass_start | extrinsic_busy)/' \
    rtl/engine.sv >"$work/rtl/engine.sv"
  changed=$(diff rtl/engine.sv "$work/rtl/engine.sv" | grep -c '^>' || true)
  [ "$changed" = 1 ] || { echo "clock_gates: FAIL, the fault edit changed $changed lines of engine.sv, not 1" >&2; exit 2; }
  rtl=("${rtl[@]/#rtl\/engine.sv/$work/rtl/engine.sv}")
fi

# Kit SRAM models
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=("$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
for macro in RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist; do
  models+=("$sram/$macro.v")
done

# Build on two cores
bench=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
timeout 900 verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
  -DFUNCTIONAL --top-module dill_det_tb --Mdir "$work/obj" -o bench -j 2 \
  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
  "${models[@]}" tests/clock_gates/gate_cell.sv tests/clock_gates/gate_rules.sv "${rtl[@]}" $bench \
  >"$work/compile.log" 2>&1 || { tail -n 20 "$work/compile.log"; echo "clock_gates: FAIL, compile" >&2; exit 2; }
[ -x "$work/obj/bench" ] || { echo "clock_gates: FAIL, no bench binary" >&2; exit 2; }

# Testbench runs, two at a time
python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' >"$work/runs.txt"
[ -s "$work/runs.txt" ] || { echo "clock_gates: FAIL, no testbench runs listed" >&2; exit 2; }
export work
xargs -P 2 -d '\n' -I {} sh -c \
  'log="$work/logs/$(echo "{}" | tr -c "a-z0-9=\n" _).log"; timeout 300 "$work/obj/bench" {} >"$log" 2>&1 || true' \
  <"$work/runs.txt"

# Verdict
status=0
while read -r run; do
  log="$work/logs/$(echo "$run" | tr -c 'a-z0-9=\n' _).log"
  summary=$(grep -m 1 '^GATES [0-9]' "$log" | sed 's/^GATES //' || true)
  if ! grep -q '^GATES [0-9]' "$log" || ! grep -q '^BENCH PASS' "$log"; then
    echo "FAIL  $run: the run did not complete"
    grep -E '^(GATES FAIL|BENCH FAIL|error)' "$log" | head -n 4 | sed 's/^/        /' || true
    status=2
  elif ! grep -q '^GATES PASS' "$log"; then
    echo "FAIL  $run: $summary"
    grep -E '^(error: clock gate|GATES)' "$log" | grep -v '^GATES [0-9]' | head -n 4 | sed 's/^/        /' || true
    if grep -q '^GATES FAIL' "$log"; then
      status=2
    elif [ "$status" = 0 ]; then
      status=1
    fi
  else
    echo "PASS  $run: $summary"
  fi
done <"$work/runs.txt"

if [ "$status" = 0 ]; then
  echo "clock_gates: PASS"
else
  echo "clock_gates: FAIL ($work)"
fi
exit "$status"
