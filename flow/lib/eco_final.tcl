# ============================================================================
# eco_final.tcl : fill, final database, DEF and netlists of the ECO
# ============================================================================

source flow/lib/common.tcl
set_thread_count $::env(ECO_THREADS)

read_views
read_db $::env(ECO_START)

# Plain fill cells only, as in the base revision
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# A fill_1 with no cell abutting it in its row keeps a pSD tie strip of
# 0.22 um2, under the 0.25 um2 of pSD.k, so such cells are removed and
# their sites left empty.
foreach inst [[block] getInsts] {
  set box [$inst getBBox]
  set left_edge([$box yMin],[$box xMin]) 1
  set right_edge([$box yMin],[$box xMax]) 1
}
set lone_fills 0
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_fill_1"} continue
  set box [$inst getBBox]
  if {[info exists right_edge([$box yMin],[$box xMin])] || [info exists left_edge([$box yMin],[$box xMax])]} continue
  odb::dbInst_destroy $inst
  incr lone_fills
}
puts "eco_final: $lone_fills lone fill_1 cells removed"
check_placement -verbose

save_stage 8_final
write_def $build_dir/8_final.def
write_verilog $build_dir/8_final.v
write_verilog -include_pwr_gnd $build_dir/8_final_power.v
