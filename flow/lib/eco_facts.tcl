# ============================================================================
# eco_facts.tcl : cells, macros and grid wires of a database
# ============================================================================

source flow/dill_det/setup.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_db $::env(FACTS_DB)
set block [ord::get_db_block]
set channel [open $::env(FACTS_OUT) w]
puts $channel "dbu\t[$block getDbUnitsPerMicron]"

# Instances
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  puts $channel [join [list inst [$inst getName] [$master getName] [$master getType] {*}[$inst getLocation] \
    [$inst getOrient] [$inst getPlacementStatus] [$master getWidth] [$master getHeight]] "\t"]
}

# Special wires and vias
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set layer [$via getName]
      } else {
        set layer [[$box getTechLayer] getName]
      }
      puts $channel [join [list swire [$net getName] $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$box getWireShapeType]] "\t"]
    }
  }
}
close $channel
