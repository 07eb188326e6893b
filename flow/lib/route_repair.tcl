# ============================================================================
# route_repair.tcl : slew and hold repair on extracted wires
# ============================================================================

source flow/lib/common.tcl
load_stage 7_route {slow fast} 1
set_dont_use $dont_use_cells

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------

# Routed wires detour around the SRAM fields, so some nets came out far
# longer than placement estimated, and the slew and hold repairs before
# routing did not see them.
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $build_dir/7_route.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/7_route.spef
}
proc report_state {when} {
  puts [format "route_repair: %s, setup WNS %.3f ns, hold WNS %.3f ns" $when \
    [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e9}]]
}
report_state "routed"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Each net's pins, with their cells' masters, places and orientations.
# Repair swaps pins and removes buffers as well as adding them, so a net
# is routed again whenever this changes.
proc net_state {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
      {*}[$inst getLocation] [$inst getOrient]]
  }
  return [lsort $pins]
}

set before [dict create]
foreach net [[block] getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK}} {
    dict set before [$net getName] [net_state $net]
  }
}

# Sign-off extracts with the rules' capacitance times 1.12 at the slow
# corner and 0.88 at the fast one, and this session reads them nominal.
# The margins cover the difference: 20% on slew and load, 0.1 ns on setup
# and twice the flow's hold margin.
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.1
unset_dont_use [get_lib_cells */sg13g2_dlygate4sd*]
repair_timing -hold -hold_margin [expr {2 * $hold_margin}] -max_buffer_percent 20
set_dont_use $dont_use_cells
detailed_placement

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

set_routing_layers -signal $signal_layers -clock Metal2-Metal5
detailed_route -output_drc $build_dir/reports/route_repair_drc.rpt -verbose 1
check_antennas -report_file $build_dir/reports/antenna_repair.txt

save_stage 7_repair
