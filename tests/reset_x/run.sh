#!/usr/bin/env bash
# ============================================================================
# run.sh : four-state reset check of the control outputs in Icarus
# ============================================================================
# usage: run.sh [--netlist FILE] [--fault]
# The RTL is elaborated by Yosys first, because Icarus cannot read all of
# its SystemVerilog. --fault runs without a reset and must fail.

set -euo pipefail
cd "$(dirname "$0")/../.."

netlist=""
fault=0
while [ "$#" -gt 0 ]; do
  case $1 in
    --netlist) netlist=$2; shift 2 ;;
    --fault)   fault=1; shift ;;
    *)         echo "reset_x: unknown argument $1" >&2; exit 2 ;;
  esac
done

for tool in yosys iverilog vvp python3; do
  command -v "$tool" >/dev/null || { echo "reset_x: FAIL, $tool is not installed" >&2; exit 1; }
done

work=${FLOW_BUILD:-build/dill_det}/reset_x
mkdir -p "$work"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
cells=$kit/sg13g2_stdcell
sram=$kit/sg13g2_sram
macros="RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist"

# Design under test
if [ -z "$netlist" ]; then
  netlist=$work/rtl.v
  rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
  libs="read_liberty -lib $cells/lib/sg13g2_stdcell_typ_1p20V_25C.lib;"
  for macro in $macros; do
    libs="$libs read_liberty -lib $sram/lib/${macro}_typ_1p20V_25C.lib;"
  done
  yosys -q -l "$work/elaborate.log" -p "$libs
    read_slang --top dill_det --ignore-assertions $rtl;
    setattr -unset init; hierarchy -check -top dill_det; proc; flatten; bwmuxmap; demuxmap; opt_clean;
    write_verilog -noattr $netlist"
fi
[ -s "$netlist" ] || { echo "reset_x: FAIL, no netlist $netlist" >&2; exit 1; }

# Kit models
models=("$cells/verilog/sg13g2_stdcell.v" "$cells/verilog/sg13g2_udp.v"
        "$sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
        "$sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
for macro in $macros; do
  models+=("$sram/verilog/$macro.v")
done
iverilog -g2012 -gno-specify -o "$work/reset_x.vvp" -s reset_x_tb \
  tests/reset_x/reset_x_tb.v "$netlist" "${models[@]}" 2>&1 | grep -v "ifnone" || true
[ -s "$work/reset_x.vvp" ] || { echo "reset_x: FAIL, compile" >&2; exit 1; }

# Run
plusargs=()
[ "$fault" = 1 ] && plusargs+=(+skip_reset)
timeout 600 vvp -n "$work/reset_x.vvp" "${plusargs[@]}" >"$work/reset_x.log" 2>&1 || true
grep -E "^(PASS|FAIL)" "$work/reset_x.log" | head -n 12
if grep -q "^FAIL" "$work/reset_x.log" || ! grep -q "^PASS" "$work/reset_x.log"; then
  echo "reset_x: FAIL ($netlist)"
  exit 1
fi
echo "reset_x: PASS ($netlist)"
