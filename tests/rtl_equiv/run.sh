#!/usr/bin/env bash
# ============================================================================
# run.sh : unit netlists against their RTL in Yosys
# ============================================================================
# usage: run.sh [--fault]
# --fault ties one ext_buffer D input of llr_exchange low. That run must
# fail at this register, and then exits with 1.

set -euo pipefail
cd "$(dirname "$0")/../.."

fault=0
while [ "$#" -gt 0 ]; do
  case $1 in
    --fault) fault=1; shift ;;
    *)       echo "rtl_equiv: unknown argument $1" >&2; exit 2 ;;
  esac
done

for tool in yosys yosys-abc timeout awk; do
  command -v "$tool" >/dev/null || { echo "rtl_equiv: FAIL, $tool is not installed" >&2; exit 2; }
done

work=build/rtl_equiv
synth=$work/synth
mkdir -p "$synth"

# ----------------------------------------------------------------------------
# Synthesis up to flattening
# ----------------------------------------------------------------------------

# The project's synthesis script runs unchanged up to its flatten command,
# and the design is written there with its hierarchy.
if [ "$(grep -c '^flatten$' flow/lib/synth.tcl)" != 1 ]; then
  echo "rtl_equiv: FAIL, flow/lib/synth.tcl has no single flatten line" >&2
  exit 2
fi
awk '/^flatten$/ {exit} {print}' flow/lib/synth.tcl >"$synth/synth_units.tcl"
echo 'write_rtlil $build_dir/units.il' >>"$synth/synth_units.tcl"
rm -f "$synth/units.il"
if ! FLOW_BUILD=$synth timeout 900 yosys -q -l "$synth/synth.log" -c "$synth/synth_units.tcl" >/dev/null 2>&1 \
   || [ ! -s "$synth/units.il" ]; then
  echo "rtl_equiv: FAIL, synthesis, see $synth/synth.log" >&2
  exit 2
fi

# ----------------------------------------------------------------------------
# Units, at most four at once
# ----------------------------------------------------------------------------

units=(
  "llr_exchange   llr_exchange\$dill_det.u_llr_exchange"
  "metric_unit    metric_unit\$dill_det.u_metric_unit"
  "sample_fifo    sample_fifo\$dill_det.u_sample_fifo"
  "extrinsic_unit extrinsic_unit\$dill_det.u_engine0.u_extrinsic"
)
faulty_register="ext_buffer[23]"
if [ "$fault" = 1 ]; then
  units=("${units[0]}")
  work=$work/fault
fi

pids=()
for entry in "${units[@]}"; do
  read -r name module <<<"$entry"
  rm -rf "${work:?}/$name"
  mkdir -p "$work/$name"
  (
    export EQUIV_UNIT=$module EQUIV_WORK=$work/$name EQUIV_NETLIST=$synth/units.il EQUIV_SYNTH_LOG=$synth/synth.log
    if [ "$fault" = 1 ]; then
      export EQUIV_FAULT=$faulty_register
    fi
    timeout 900 yosys -q -l "$work/$name/equiv.log" -c tests/rtl_equiv/equiv.tcl >/dev/null 2>&1
  ) &
  pids+=($!)
done

status=0
for index in "${!units[@]}"; do
  read -r name module <<<"${units[$index]}"
  unit_status=0
  wait "${pids[$index]}" || unit_status=1
  summary=$work/$name/summary.txt
  if [ "$unit_status" = 0 ] && grep -q '^result *PASS' "$summary" 2>/dev/null; then
    printf '%-15s PASS  %s\n' "$name" "$(awk '$1 ~ /^(points|bdd|simple|induct)$/ {printf "%s %s  ", $1, $2}' "$summary")"
    continue
  fi
  status=1
  if [ -s "$summary" ]; then
    printf '%-15s FAIL  %s\n' "$name" "$(grep '^unproven' "$summary" | cut -c1-300)"
  else
    printf '%-15s FAIL  %s\n' "$name" "$(grep -h -m 3 -E '^(ERROR|rtl_equiv:)' "$work/$name/equiv.log" | tr '\n' ' ' | cut -c1-300)"
  fi
done

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if [ "$fault" = 1 ]; then
  if awk '$1 == "unproven"' "$work/llr_exchange/summary.txt" 2>/dev/null | tr ' ' '\n' | grep -qxF "$faulty_register"; then
    echo "rtl_equiv: FAIL at $faulty_register in the faulty netlist, as intended"
    exit 1
  fi
  echo "rtl_equiv: the faulty netlist was not caught at $faulty_register" >&2
  exit 2
fi

if [ "$status" != 0 ]; then
  echo "rtl_equiv: FAIL, see $work/<unit>/summary.txt and equiv.log"
  exit 1
fi
echo "rtl_equiv: PASS"
