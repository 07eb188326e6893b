# ============================================================================
# eco_final.tcl : fill, final database, DEF and netlists of the ECO
# ============================================================================

source flow/lib/common.tcl
set_thread_count $::env(ECO_THREADS)

read_views
read_db $::env(ECO_START)

# Plain fill cells only, as in the base revision
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Lone one-site fill cells would break pSD.k, as in the base (lone_fill.tcl)
source flow/lib/lone_fill.tcl
remove_lone_fills eco_final
check_placement -verbose

save_stage 8_final
write_def $build_dir/8_final.def
write_verilog $build_dir/8_final.v
write_verilog -include_pwr_gnd $build_dir/8_final_power.v
