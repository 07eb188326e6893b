# ============================================================================
# lone_fill.tcl : removal of one-site fill cells that no cell abuts
# ============================================================================
# Sourced by final.tcl (base revision) and eco_final.tcl (ECO revision)
# after filler_placement, with common.tcl (block, microns) already sourced.
#
# Beside an east SRAM, a row that only the pin-side keep-out covers keeps
# one free site at the core edge, and it gets a fill_1 with no neighbour.
# That cell's pSD tie strip (0.62 x 0.36 um, 0.22 um2) stays below the
# 0.25 um2 of pSD.k unless the row sharing its ground rail has a cell there,
# so every fill_1 alone in its row is removed and the site left empty.

# tag: prefix of the log lines (the calling stage's name).
# Returns the number of cells removed.
proc remove_lone_fills {tag} {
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
    puts [format "%s: %s alone at (%.2f, %.2f), removed" $tag [$inst getName] \
      [microns [$box xMin]] [microns $y]]
    odb::dbInst_destroy $inst
    incr lone_fills
  }
  puts "$tag: $lone_fills lone fill_1 cells removed"
  return $lone_fills
}
