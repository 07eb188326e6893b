# ============================================================================
# footprint.tcl : die outline and pin shapes as table rows
# ============================================================================

# One row for the die and one for each pin shape (layer and box in um), in
# pin name order: the rows of flow/lib/pin_table.tcl's table, which the
# floorplan check compares.
proc footprint_rows {} {
  set die [[block] getDieArea]
  set rows [list [format "die\t-\t-\t%.3f\t%.3f\t%.3f\t%.3f" \
    [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]]]
  foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [[block] getBTerms]] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend rows [format "pin\t%s\t%s\t%.3f\t%.3f\t%.3f\t%.3f" [$bterm getName] [[$box getTechLayer] getName] \
          [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
      }
    }
  }
  return $rows
}
