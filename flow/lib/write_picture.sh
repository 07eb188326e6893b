#!/usr/bin/env bash
# ============================================================================
# write_picture.sh : PNG of a stage database for the run records
# ============================================================================
# usage: write_picture.sh STAGE.odb OUTPUT.png

set -euo pipefail

database=$1
picture=$2
def=${picture%.png}.def
platform=$FLOW_HOME/platforms/ihp-sg13g2
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef

DEF_FROM=$database DEF_TO=$def openroad -exit -no_init flow/lib/write_def.tcl >/dev/null
klayout -zz -rd def="$def" -rd png="$picture" \
  -rd lefs="$platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef $sram/RM_IHPSG13_1P_256x64_c2_bm_bist.lef $sram/RM_IHPSG13_2P_512x32_c2_bm_bist.lef $sram/RM_IHPSG13_2P_256x32_c2_bm_bist.lef" \
  -r flow/lib/picture.py 2>/dev/null
rm -f "$def"
