# ============================================================================
# congestion_map.tcl : gcell record, SRAMs and route guides as text
# ============================================================================
# usage: MAP_DB=DATABASE MAP_OUT=FILE openroad -exit -no_init flow/lib/congestion_map.tcl

source flow/lib/common.tcl
set_thread_count 2
require_files [list $::env(MAP_DB)]
read_lefs
read_db $::env(MAP_DB)

set grid [[block] getGCellGrid]
if {$grid eq "NULL"} {
  puts "FAIL $::env(MAP_DB) holds no global route"
  exit 1
}

# The map is written under a temporary name, so that a failed run leaves
# no partial file behind.
set map_file $::env(MAP_OUT)
set output [open $map_file.tmp w]

# ----------------------------------------------------------------------------
# Grid and outline
# ----------------------------------------------------------------------------

set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
puts $output "units [[block] getDbUnitsPerMicron]"
puts $output "gcell_x $grid_x"
puts $output "gcell_y $grid_y"

set die [[block] getDieArea]
set core [[block] getCoreArea]
puts $output "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
puts $output "core [$core xMin] [$core yMin] [$core xMax] [$core yMax]"

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------

foreach inst [macro_insts] {
  set box [$inst getBBox]
  puts $output "macro [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# ----------------------------------------------------------------------------
# Router's gcell record
# ----------------------------------------------------------------------------

# Global routing keeps each layer's tracks per gcell as the capacity, and
# counts the tracks held by the layer adjustment, the SRAMs and the supply
# grid in the usage, along with the routes. The guides below tell the
# routes from the rest.
set tech [ord::get_db_tech]
lassign [split $signal_layers -] bottom_layer top_layer
set bottom_level [[$tech findLayer $bottom_layer] getRoutingLevel]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
for {set level $bottom_level} {$level <= $top_level} {incr level} {
  set layer [$tech findRoutingLayer $level]
  set name [$layer getName]
  puts $output "layer $name [$layer getDirection]"
  for {set row 0} {$row < [llength $grid_y]} {incr row} {
    set capacity {}
    set usage {}
    for {set column 0} {$column < [llength $grid_x]} {incr column} {
      lappend capacity [expr {int([$grid getCapacity $layer $column $row])}]
      lappend usage [expr {int([$grid getUsage $layer $column $row])}]
    }
    puts $output "capacity $name $row $capacity"
    puts $output "usage $name $row $usage"
  }
}

# ----------------------------------------------------------------------------
# Route guides
# ----------------------------------------------------------------------------

# The closing line holds the guide count, by which a reader can tell a
# complete map from a cut one.
set guide_count 0
foreach net [[block] getNets] {
  set guides [$net getGuides]
  if {![llength $guides]} continue
  puts $output "net [$net getName]"
  foreach guide $guides {
    set box [$guide getBox]
    puts $output "guide [[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
  incr guide_count [llength $guides]
}
puts $output "end $guide_count"
close $output
file rename -force $map_file.tmp $map_file
puts "congestion_map: $guide_count guides in $map_file"
