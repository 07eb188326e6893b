#!/usr/bin/env bash
# ============================================================================
# gds.sh : stream the final DEF with the cell and SRAM layouts
# ============================================================================

set -euo pipefail

build=${FLOW_BUILD:-build/dill_det}
platform=$FLOW_HOME/platforms/ihp-sg13g2
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram
macros="RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist"

lefs=("$platform/lef/sg13g2_tech.lef" "$platform/lef/sg13g2_stdcell.lef")
gds=("$platform/gds/sg13g2_stdcell.gds")
for macro in $macros; do
  lefs+=("$sram/lef/$macro.lef")
  gds+=("$sram/gds/$macro.gds")
done

# The technology file finds the LEFs from the DEF's folder, so it is
# written beside the DEF.
python3 "$FLOW_HOME/util/generate_klayout_tech.py" \
  --template "$platform/sg13g2.lyt" --output "$build/klayout.lyt" \
  --lef-files "${lefs[@]}" --reference-dir "$build" \
  --map-files "$platform/sg13g2.map"

# The SRAM layouts hold empty placeholder cells.
export GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)'
klayout -zz -rd design_name=dill_det \
  -rd in_def="$build/8_final.def" \
  -rd in_files="${gds[*]}" \
  -rd seal_file="" \
  -rd out_file="$build/8_final.new.gds" \
  -rd tech_file="$build/klayout.lyt" \
  -rd layer_map="" \
  -r "$FLOW_HOME/util/def2stream.py"
mv "$build/8_final.new.gds" "$build/8_final.gds"
