# ============================================================================
# net_wires.tcl : which nets an edit touched, and clearing their wires
# ============================================================================

# Sourced by route_repair.tcl (the base's repair on routed wires) and by
# eco_round.tcl (each ECO round): net_states before the edits, then
# clear_changed_wires after them, ahead of incremental routing.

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

proc net_states {} {
  set states [dict create]
  foreach net [[block] getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK}} {
      dict set states [$net getName] [net_state $net]
    }
  }
  return $states
}

# Nets whose pins changed since the given states lose their wires.
proc clear_changed_wires {states} {
  set count 0
  foreach net [[block] getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    set name [$net getName]
    if {[dict exists $states $name] && [dict get $states $name] eq [net_state $net]} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr count
  }
  return $count
}
