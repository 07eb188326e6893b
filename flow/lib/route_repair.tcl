# ============================================================================
# route_repair.tcl : slew, setup and hold repair on extracted wires
# ============================================================================

source flow/lib/common.tcl
set start [expr {[info exists ::env(REPAIR_START)] ? $::env(REPAIR_START) : "7_route"}]
set spef_dir $::env(REPAIR_SPEF_DIR)
load_stage $start {slow fast} 1
set_dont_use $dont_use_cells

# ----------------------------------------------------------------------------
# Sign-off parasitics
# ----------------------------------------------------------------------------

# The wires are read as sign-off extracts them, maximum RC at the slow
# corner and minimum at the fast one, so that the repair sees its misses.
read_spef -corner slow $spef_dir/slow_1p08V_125C.spef
read_spef -corner fast $spef_dir/fast_1p32V_m40C.spef

proc report_state {when} {
  puts [format "route_repair: %s, setup WNS %.3f ns, TNS %.2f ns, hold WNS %.3f ns" $when \
    [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::total_negative_slack_cmd max] * 1e9}] \
    [expr {[sta::worst_slack_cmd min] * 1e9}]]
}
report_state "routed"
report_check_types -max_slew -max_capacitance -violators -format end

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Each net's pins, with their cells' masters, places and orientations. A
# net is routed again whenever this changes.
proc net_state {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
      {*}[$inst getLocation] [$inst getOrient]]
  }
  return [lsort $pins]
}

remove_fillers
set before [dict create]
foreach net [[block] getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK}} {
    dict set before [$net getName] [net_state $net]
  }
}
set masters [dict create]
foreach inst [[block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
}

# Small margins remain for the wires that the repair itself adds, which
# are read as estimates.
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.05
unset_dont_use [get_lib_cells */sg13g2_dlygate4sd*]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20
set_dont_use $dont_use_cells

# Legalizing a cell under routed wires leaves them diagonal (DRT-1010), so
# every cell that was placed before the repair and kept its size is
# locked while the new and resized ones are legalized.
set locked {}
foreach inst [[block] getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set touched 0
foreach net [[block] getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} continue
  set name [$net getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [net_state $net]} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr touched
}
puts "route_repair: $touched nets routed again"
global_route -end_incremental
report_state "repaired, estimated wires"

set_routing_layers -signal $signal_layers -clock Metal2-Metal5
detailed_route -output_drc $build_dir/reports/route_repair_drc.rpt -verbose 1

set antenna_cell sg13g2_antennanp
for {set round 0} {$round < 2 && [check_antennas]} {incr round} {
  repair_antennas $antenna_cell -ratio_margin 30
  detailed_route -output_drc $build_dir/reports/route_repair_drc.rpt -verbose 1
}
check_antennas -report_file $build_dir/reports/antenna_repair.txt

save_stage 7_repair
