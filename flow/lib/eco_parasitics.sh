#!/usr/bin/env bash
# ============================================================================
# eco_parasitics.sh : sign-off's extraction of an ECO database
# ============================================================================
# usage: eco_parasitics.sh STAGE SPEF_DIR

set -euo pipefail

stage=$1
spef_dir=$2
base=${ECO_BASE:-build/dill_det}
build=${ECO_BUILD:-build/dill_det_eco}
out=$build/parasitics_$stage

signoff run signoff/dill_det_eco.toml --only parasitics \
  -D base="$base" -D build="$build" -D final="$stage" --out "$out"

mkdir -p "$spef_dir"
for corner in slow_1p08V_125C fast_1p32V_m40C; do
  ln -f "$out/parasitics/$corner.spef" "$spef_dir/$corner.spef"
done
