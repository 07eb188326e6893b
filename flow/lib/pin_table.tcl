# ============================================================================
# pin_table.tcl : die outline and pin shapes of a database
# ============================================================================

# PIN_TABLE_DESIGN names the database, PIN_TABLE_OUTPUT the table written:
# a die row and one row a pin shape (layer and box in um), in name order.

source flow/lib/common.tcl
source flow/lib/footprint.tcl
read_views
read_db $::env(PIN_TABLE_DESIGN)

set rows [footprint_rows]

# The source is named by its path in the project, also from another
# checkout's build folder.
regsub {^.*/(build/)} $::env(PIN_TABLE_DESIGN) {\1} source
set channel [open $::env(PIN_TABLE_OUTPUT) w]
puts $channel "# Die and pin shapes of $source, written by flow/lib/pin_table.tcl"
puts $channel [join $rows \n]
close $channel
puts "pin_table: [expr {[llength $rows] - 1}] pin shapes"
