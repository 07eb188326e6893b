# ============================================================================
# final.tcl : fill, final database, DEF and netlists
# ============================================================================

source flow/lib/common.tcl
load_stage [expr {[info exists ::env(FINAL_FROM)] ? $::env(FINAL_FROM) : "7_repair"}]

# Decap cells break Metal1 spacing (M1.b) in the kit's deck, so the rows
# are closed with plain fill cells only.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Lone one-site fill cells would break pSD.k (lone_fill.tcl)
source flow/lib/lone_fill.tcl
remove_lone_fills final

check_placement -verbose

save_stage 8_final
write_def $build_dir/8_final.def
write_verilog $build_dir/8_final.v
write_verilog -include_pwr_gnd $build_dir/8_final_power.v
