# ============================================================================
# eco.tcl : dill_det hold and transition ECO on the routed database
# ============================================================================

# Sourced by the ECO stage on the signed-off routed database with its
# extracted parasitics. Macros, pins, grid and clock tree stay as they are.

set eco_hold_uncertainty 0.06
set eco_max_transition   0.9
set eco_hold_margin      0.03
set eco_hold_buffer      sg13g2_dlygate4sd1_1

# ----------------------------------------------------------------------------
# Targets of the ECO revision
# ----------------------------------------------------------------------------

set_clock_uncertainty -hold $eco_hold_uncertainty [all_clocks]
set_max_transition $eco_max_transition [current_design]

# ----------------------------------------------------------------------------
# Repair in place
# ----------------------------------------------------------------------------

# Only new and resized cells may move: every existing cell is locked
# around legalization and released afterwards.
set existing {}
foreach inst [[block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend existing $inst
  }
}

remove_fillers
global_route -start_incremental
repair_design -slew_margin 0 -cap_margin 0
set_dont_use [lsearch -all -inline -not $dont_use_cells $eco_hold_buffer]
repair_timing -hold -hold_margin $eco_hold_margin
foreach inst $existing {
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $existing {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental
detailed_route
