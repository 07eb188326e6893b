#!/usr/bin/env bash
# ============================================================================
# run.sh : scan shift simulation of a netlist in Verilator
# ============================================================================
# usage: run.sh [NETLIST [CHAIN_REPORT]]
# Cells come from the kit's Liberty, the clock gate from clock_gate.v, and
# the SRAMs are empty shells, since shifting never reads them.

set -euo pipefail
cd "$(dirname "$0")/../.."

build=${FLOW_BUILD:-build/dill_det}
netlist=${1:-$build/8_final.v}
chains=${2:-$build/reports/scan_chains.txt}
work=$build/scan_shift/$(basename "$netlist" .v)

for tool in yosys verilator; do
  command -v "$tool" >/dev/null || { echo "scan_shift: FAIL, $tool is not installed" >&2; exit 1; }
done
for file in "$netlist" "$chains"; do
  [ -s "$file" ] || { echo "scan_shift: FAIL, missing $file" >&2; exit 1; }
done
mkdir -p "$work"

# Cell models
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
libs="read_liberty -ignore_miss_func -ignore_miss_dir $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib;"
for macro in RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist; do
  libs="$libs read_liberty -lib $kit/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib;"
done
yosys -q -p "$libs delete sg13g2_slgcp_1; write_verilog -noattr $work/cells.v; write_verilog -noattr -blackboxes $work/macros.v"

# Chain lengths from the stitching report: index, clock, length, ends
plusargs=()
while read -r index clock length rest; do
  plusargs+=("+length$index=$length")
done <"$chains"
[ "${#plusargs[@]}" -eq 9 ] || { echo "scan_shift: FAIL, ${#plusargs[@]} chains in $chains" >&2; exit 1; }

verilator --binary --timing -O1 -j 8 --top-module scan_shift_tb -Mdir "$work/obj" \
  -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique \
  tests/scan_shift/scan_shift_tb.sv tests/scan_shift/clock_gate.v "$work/cells.v" "$work/macros.v" "$netlist" \
  >"$work/build.log" 2>&1 || { tail -n 20 "$work/build.log"; echo "scan_shift: FAIL, build" >&2; exit 1; }

timeout 900 "$work/obj/Vscan_shift_tb" +verilator+rand+reset+2 "${plusargs[@]}" >"$work/run.log" 2>&1 || true
cat "$work/run.log" | grep -E "^(chain|PASS|FAIL)"
if grep -q "^FAIL" "$work/run.log" || ! grep -q "^PASS" "$work/run.log"; then
  echo "scan_shift: FAIL ($netlist)"
  exit 1
fi
echo "scan_shift: PASS ($netlist)"
