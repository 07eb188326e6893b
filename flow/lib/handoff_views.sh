#!/usr/bin/env bash
# ============================================================================
# handoff_views.sh : hand-off views of one revision
# ============================================================================
# usage: handoff_views.sh REVISION DATABASE CONFIG "NAME=VALUE..." SPEF_SOURCE OUT WORK
# DATABASE is the final .odb, with its GDS beside it. An empty SPEF_SOURCE
# runs sign-off's extraction of DATABASE through CONFIG and NAME=VALUE.

set -euo pipefail

revision=$1
database=$2
config=$3
variables=$4
spef_source=$5
out=$6
work=$7

gds=${database%.odb}.gds
stage=flow/lib/stage.sh
openroad="openroad -exit -no_init"
corners="slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C"
export HANDOFF_THREADS=${HANDOFF_THREADS:-4}
export HANDOFF_DATABASE=$database

for file in "$database" "$gds" "$config"; do
  if [ ! -e "$file" ]; then
    echo "handoff $revision: missing $file" >&2
    exit 1
  fi
done
mkdir -p "$out" "$work"

# ----------------------------------------------------------------------------
# Parasitics and modes
# ----------------------------------------------------------------------------

echo "$config $variables $spef_source" >"$work/parasitics.request"
$stage parasitics "$work/spef/fast_1p32V_m40C.spef" \
  -- "$database" "$config" "$work/parasitics.request" flow/lib/handoff_spef.sh \
  -- flow/lib/handoff_spef.sh "$database" "$config" "$variables" "$spef_source" "$work/spef"

python3 flow/lib/handoff_modes.py "$config" "$work/modes.json"

# ----------------------------------------------------------------------------
# Constraints of each mode
# ----------------------------------------------------------------------------

sdc_inputs=$(python3 -c 'import json, sys; print(" ".join(sorted({name for mode in json.load(open(sys.argv[1])).values() for name in mode["sdc"]})))' "$work/modes.json")
for mode in func shift; do
  HANDOFF_MODE=$mode HANDOFF_MODES=$work/modes.json HANDOFF_SPEF=$work/spef/slow_1p08V_125C.spef \
  HANDOFF_OUTPUT=$work/dill_det_$mode.sdc \
    $stage sdc_$mode "$work/dill_det_$mode.sdc" \
    -- "$database" "$work/spef/slow_1p08V_125C.spef" "$work/modes.json" $sdc_inputs \
       flow/dill_det/setup.tcl flow/lib/handoff_session.tcl flow/lib/handoff_sdc.tcl \
    -- $openroad flow/lib/handoff_sdc.tcl
done

# ----------------------------------------------------------------------------
# Abstract and netlists
# ----------------------------------------------------------------------------

HANDOFF_WORK=$work $stage abstract "$work/dill_det_power.v" \
  -- "$database" flow/dill_det/setup.tcl flow/lib/handoff_abstract.tcl \
  -- $openroad flow/lib/handoff_abstract.tcl

$stage lef "$work/dill_det.lef" \
  -- "$work/abstract.lef" "$work/ports.tsv" flow/lib/handoff_lef.py \
  -- python3 flow/lib/handoff_lef.py "$work/abstract.lef" "$work/ports.tsv" "$work/dill_det.lef"

# ----------------------------------------------------------------------------
# Timing models, one session a corner
# ----------------------------------------------------------------------------

for corner in $corners; do
  HANDOFF_CORNER=$corner HANDOFF_SPEF=$work/spef/$corner.spef HANDOFF_SDC=$work/dill_det_func.sdc \
  HANDOFF_OUTPUT=$work/model_$corner.lib \
    $stage model_$corner "$work/model_$corner.lib" \
    -- "$database" "$work/spef/$corner.spef" "$work/dill_det_func.sdc" \
       flow/dill_det/setup.tcl flow/lib/handoff_session.tcl flow/lib/handoff_model.tcl \
    -- $openroad flow/lib/handoff_model.tcl
  grep -h '^handoff_model: .* WNS' "$work/model_$corner.log"
  $stage liberty_$corner "$work/dill_det_$corner.lib" \
    -- "$work/model_$corner.lib" "$work/dill_det.lef" flow/lib/handoff_liberty.py \
    -- python3 flow/lib/handoff_liberty.py "$work/model_$corner.lib" "$work/dill_det.lef" "$work/dill_det_$corner.lib"
done

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

views=(dill_det.gds dill_det.lef dill_det.v dill_det_power.v dill_det_func.sdc dill_det_shift.sdc)
ln -f "$gds" "$work/dill_det.gds" 2>/dev/null || cp "$gds" "$work/dill_det.gds"
for corner in $corners; do
  ln -f "$work/spef/$corner.spef" "$work/dill_det_$corner.spef"
  views+=("dill_det_$corner.lib" "dill_det_$corner.spef")
done
for view in "${views[@]}"; do
  rm -f "$out/$view"
  ln -f "$work/$view" "$out/$view" 2>/dev/null || cp "$work/$view" "$out/$view"
done

{
  echo "# dill_det $revision views, written by flow/lib/handoff_views.sh"
  echo "# database $database $(sha256sum <"$database" | cut -d' ' -f1)"
  (cd "$out" && sha256sum "${views[@]}")
} >"$out/manifest.txt"
echo "handoff $revision: ${#views[@]} views in $out"
