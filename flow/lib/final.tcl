# ============================================================================
# final.tcl : fill, final database, DEF and netlists
# ============================================================================

source flow/lib/common.tcl
load_stage 7_repair

# Decap cells break Metal1 spacing (M1.b) in the kit's deck, so the rows
# are closed with plain fill cells only.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# ----------------------------------------------------------------------------
# Lone one-site fill
# ----------------------------------------------------------------------------

# Beside an east SRAM, a row that only the pin-side keep-out covers keeps
# one free site at the core edge, and it gets a fill_1 with no neighbour.
# That cell's pSD tie strip (0.62 x 0.36 um) stays below the 0.25 um2 of
# pSD.k unless the row sharing its ground rail has a cell there, so every
# fill_1 alone in its row is removed and the site left empty.
foreach inst [[block] getInsts] {
  set box [$inst getBBox]
  set cell_start([$box yMin],[$box xMin]) 1
  set cell_end([$box yMin],[$box xMax]) 1
}
set lone_fills 0
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_fill_1"} continue
  set box [$inst getBBox]
  set y [$box yMin]
  if {[info exists cell_end($y,[$box xMin])] || [info exists cell_start($y,[$box xMax])]} continue
  puts [format "final: %s alone at (%.2f, %.2f), removed" [$inst getName] \
    [microns [$box xMin]] [microns $y]]
  odb::dbInst_destroy $inst
  incr lone_fills
}
puts "final: $lone_fills lone fill_1 cells removed"

check_placement -verbose

save_stage 8_final
write_def $build_dir/8_final.def
write_verilog $build_dir/8_final.v
write_verilog -include_pwr_gnd $build_dir/8_final_power.v
