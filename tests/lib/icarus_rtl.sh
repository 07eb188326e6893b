# ============================================================================
# icarus_rtl.sh : RTL elaboration by Yosys and the kit's models, for the
# Icarus simulations of the own checks (sourced, not run)
# ============================================================================
# elaborate_rtl NETLIST LOG FILE...  flattens the RTL into one Verilog file,
#                                   since Icarus cannot read all of its
#                                   SystemVerilog
# kit_models                        the standard-cell and SRAM models, in the
#                                   array KIT_MODELS

ICARUS_KIT=$PDK_ROOT/ihp-sg13g2/libs.ref
ICARUS_MACROS="RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist"

elaborate_rtl() {
  local netlist=$1 log=$2
  shift 2
  local cells=$ICARUS_KIT/sg13g2_stdcell sram=$ICARUS_KIT/sg13g2_sram macro
  local libs="read_liberty -lib $cells/lib/sg13g2_stdcell_typ_1p20V_25C.lib;"
  for macro in $ICARUS_MACROS; do
    libs="$libs read_liberty -lib $sram/lib/${macro}_typ_1p20V_25C.lib;"
  done
  yosys -q -l "$log" -p "$libs
    read_slang --top dill_det --ignore-assertions $*;
    setattr -unset init; hierarchy -check -top dill_det; proc; flatten; bwmuxmap; demuxmap; opt_clean;
    write_verilog -noattr $netlist"
}

kit_models() {
  local cells=$ICARUS_KIT/sg13g2_stdcell sram=$ICARUS_KIT/sg13g2_sram macro
  KIT_MODELS=("$cells/verilog/sg13g2_stdcell.v" "$cells/verilog/sg13g2_udp.v"
              "$sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
              "$sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
  for macro in $ICARUS_MACROS; do
    KIT_MODELS+=("$sram/verilog/$macro.v")
  done
}
