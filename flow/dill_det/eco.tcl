# ============================================================================
# eco.tcl : dill_det hold and transition ECO on the routed database
# ============================================================================

# Sourced by each ECO round, with the ECO constraints (hold uncertainty
# 0.06 ns, maximum transition 0.9 ns) and sign-off's parasitics read.
# Macros, pins, grid and clock tree stay as they are.

set eco_slew_margin  10
set eco_setup_margin 0.05
set eco_hold_margin  0.02
set hold_cells       {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

# ----------------------------------------------------------------------------
# Recursion loops
# ----------------------------------------------------------------------------

source flow/lib/loops.tcl

set loop_boxes [report_loops "start"]

# ----------------------------------------------------------------------------
# Transition
# ----------------------------------------------------------------------------

# The weakest buffer is kept out, as in the routed repair: its long-wire
# fixes came out over the limit once routed.
set_dont_use sg13g2_buf_1
set step [cell_masters]
repair_design -slew_margin $eco_slew_margin -cap_margin 10
set slew_cells [changed_since $step]
puts "eco: [llength $slew_cells] cells added or resized for transition"
place_only $slew_cells
report_state "transition repaired"

# Nets that detour around the SRAM stacks are far longer than their
# Steiner trees, so the repair finds nothing to buffer on them. On the
# development database they were the metric ports' pending_data nets
# (up to 1.34 ns on 354 fF, from an sg13g2_sdfrbpq_2 that cannot grow).
# Each such net gets a strong buffer beside its driver, and the repair
# then sizes that buffer on the legal places.
with_output_to_variable slew_checks {report_check_types -max_slew -violators}
set detours [dict create]
foreach line [split $slew_checks "\n"] {
  if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin_name]} {
    set net [get_nets -of_objects [get_pins $pin_name]]
    dict set detours [get_full_name $net] $net
  }
}
set step [cell_masters]
set detour_index 0
dict for {name net} $detours {
  set driver [get_pins -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1 || [[sta::sta_to_db_net $net] getSigType] ne "SIGNAL"} {
    puts "eco: net $name is left as it is: not a signal net with one cell driver"
    continue
  }
  set driver_box [[sta::sta_to_db_pin [lindex $driver 0]] getBBox]
  set location [list [microns [expr {([$driver_box xMin] + [$driver_box xMax]) / 2}]] \
    [microns [expr {([$driver_box yMin] + [$driver_box yMax]) / 2}]]]
  insert_buffer -net $net -buffer_cell sg13g2_buf_8 -location $location \
    -buffer_name eco_detour_buffer_$detour_index -net_name eco_detour_net_$detour_index
  incr detour_index
}
repair_design -slew_margin $eco_slew_margin -cap_margin 10
set detour_cells [changed_since $step]
puts "eco: $detour_index detour nets buffered, [llength $detour_cells] cells added or resized"
place_only $detour_cells
report_state "detours buffered"
unset_dont_use sg13g2_buf_1

# ----------------------------------------------------------------------------
# Setup
# ----------------------------------------------------------------------------

# Only sizing and buffering: removed buffers, clones and pin swaps would
# count against the frozen netlist for little gain.
if {[sta::worst_slack_cmd max] < $eco_setup_margin * 1e-9} {
  set step [cell_masters]
  repair_timing -setup -setup_margin $eco_setup_margin -skip_buffer_removal -skip_gate_cloning -skip_pin_swap
  place_only [changed_since $step]
  report_state "setup repaired"
}

# ----------------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------------

# Hold buffers on the SRAM-output and bank-select paths would otherwise
# land among the recursion loops, which share the interface channels.
# Each loop's box is a placement blockage while the new buffers are
# legalized, so they take the free sites outside it.
set step [cell_masters]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin
set_dont_use $dont_use_cells
set hold_buffers [changed_since $step]

set repair_in_loops 0
foreach inst $hold_buffers {
  incr repair_in_loops [in_loop_box $inst]
}

set blockages {}
foreach box $loop_boxes {
  lassign [lmap value $box {dbu $value}] x_low y_low x_high y_high
  lappend blockages [odb::dbBlockage_create [block] $x_low $y_low $x_high $y_high]
}
place_only $hold_buffers
foreach blockage $blockages {
  odb::dbBlockage_destroy $blockage
}

set in_loops 0
foreach inst $hold_buffers {
  incr in_loops [in_loop_box $inst]
  set driver ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} {
          set driver [[$other getInst] getName]/[[$other getMTerm] getName]
        }
      }
    }
  }
  lassign [$inst getLocation] x y
  puts [format "eco: hold cell %s %s at %.2f %.2f, driven by %s" \
    [$inst getName] [[$inst getMaster] getName] [microns $x] [microns $y] $driver]
}
puts "eco: [llength $hold_buffers] cells added or resized for hold, $repair_in_loops placed by the repair\
  and $in_loops legalized inside a loop box"
report_state "hold repaired"
report_loops "edited"
