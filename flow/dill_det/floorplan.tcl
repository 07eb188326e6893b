# ============================================================================
# floorplan.tcl : dill_det macro fields, channels, pins and power grid
# ============================================================================

set core [[block] getCoreArea]
set core_llx [microns [$core xMin]]
set core_lly [microns [$core yMin]]
set core_urx [microns [$core xMax]]
set core_ury [microns [$core yMax]]
set die [[block] getDieArea]
set die_urx [microns [$die xMax]]
set die_ury [microns [$die yMax]]

# ----------------------------------------------------------------------------
# Macros by master and instance name
# ----------------------------------------------------------------------------

set role_of_master {
  RM_IHPSG13_2P_512x32_c2_bm_bist llr
  RM_IHPSG13_2P_256x32_c2_bm_bist alpha
  RM_IHPSG13_1P_256x64_c2_bm_bist cm
}

set macros [dict create]
foreach inst [macro_insts] {
  set name [$inst getName]
  set role [dict get $role_of_master [[$inst getMaster] getName]]
  if {![regexp {(?:engine|llr_ram)_?(\d)} $name -> engine]} {
    error "floorplan: no engine index in macro $name"
  }
  # Even metric words live in the first cm_ram, odd words in the second.
  if {$role eq "cm"} {
    if {[regexp {cm_ram_?(\d)} $name -> index]} {
      set role cm$index
    } elseif {[regexp {u_(even|odd)\.} $name -> parity]} {
      set role [dict get {even cm0 odd cm1} $parity]
    } else {
      error "floorplan: no cm_ram index in macro $name"
    }
  }
  if {[dict exists $macros $engine $role]} {
    error "floorplan: two macros for engine $engine $role"
  }
  dict set macros $engine $role $inst
}
foreach engine {0 1 2 3} {
  foreach role {llr alpha cm0 cm1} {
    if {![dict exists $macros $engine $role]} {
      error "floorplan: engine $engine has no $role macro"
    }
  }
}

proc macro_height {role} {
  global macros
  return [microns [[[dict get $macros 0 $role] getMaster] getHeight]]
}

# ----------------------------------------------------------------------------
# Macro fields
# ----------------------------------------------------------------------------

# Each field stacks, from the core edge to the corridor, llr_ram over
# alpha_ram and cm_ram 0 over cm_ram 1. Signal pins sit on each macro's
# south edge in R0, so the pairs face each other across a channel and
# their backs meet. The engine on the far side of the corridor is the
# mirror. Heights are counted in whole rows, so that every macro lands
# on the row grid and the mirror is exact.
proc rows_of {length} {
  global row_height
  return [expr {int(ceil($length / $row_height - 1e-6)) * $row_height}]
}

set stack_height 0.0
foreach role {llr alpha cm0 cm1} {
  set stack_height [expr {$stack_height + [rows_of [macro_height $role]]}]
}
set corridor_rows [expr {2 * round($corridor / $row_height / 2.0)}]
set corridor_y [expr {$core_lly + round(($core_ury - $core_lly) / 2.0 / $row_height) * $row_height}]
set half_height [expr {min($core_ury - $corridor_y, $corridor_y - $core_lly) \
  - $corridor_rows * $row_height / 2.0}]
set channel [expr {floor(($half_height - $edge_gap - $back_gap - $stack_height) / 2.0 / $row_height) * $row_height}]
if {$channel < $channel_min} {
  error [format "floorplan: channels of %.1f um, below %.1f um" $channel $channel_min]
}

# A block may trade rows from the llr_ram channel to the cm_ram channel of
# each group (channel_trade).
set cm_channel  [expr {$channel + $channel_trade * $row_height}]
set llr_channel [expr {$channel - $channel_trade * $row_height}]
puts [format "floorplan: interface channels %.2f um (cm_ram) and %.2f um (llr_ram), corridor %.2f um" \
  $cm_channel $llr_channel [expr {$corridor_rows * $row_height}]]

# South edge of each macro above the corridor, with its orientation.
set offset [expr {$corridor_rows * $row_height / 2.0}]
set placement {}
foreach {role orient gap} [list cm1 MX $cm_channel cm0 R0 [rows_of $back_gap] alpha MX $llr_channel llr R0 0.0] {
  lappend placement $role $offset $orient
  set offset [expr {$offset + [rows_of [macro_height $role]] + $gap}]
}

# West field holds engines 0 (north) and 1, east field engines 2 (north)
# and 3. The east field is the west field mirrored about the core's
# vertical centre line.
set mirror_y {R0 MX MX R0}
set mirror_x {R0 MY MX R180}
foreach {engine side half} {0 west north 1 west south 2 east north 3 east south} {
  foreach {role offset orient} $placement {
    set inst [dict get $macros $engine $role]
    set width [microns [[$inst getMaster] getWidth]]
    if {$half eq "north"} {
      set y [expr {$corridor_y + $offset}]
    } else {
      set y [expr {$corridor_y - $offset - [rows_of [macro_height $role]]}]
      set orient [dict get $mirror_y $orient]
    }
    if {$side eq "west"} {
      set x $core_llx
    } else {
      set x [snap [expr {$core_urx - $width}] $macro_grid_x]
      set orient [dict get $mirror_x $orient]
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
  }
}

# No rows under the macros or in the slivers beside them.
cut_rows -halo_width_x $side_keepout -halo_width_y $row_halo -row_min_width 20

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# A hard band along every macro edge keeps cells off the Metal2 pin
# escape and off the SRAM's boundary. The pin edge gets the wider band.
foreach inst [macro_insts] {
  set box [$inst getBBox]
  set llx [microns [$box xMin]]
  set lly [microns [$box yMin]]
  set urx [microns [$box xMax]]
  set ury [microns [$box yMax]]
  set south [expr {[$inst getOrient] in {R0 MY} ? $pin_keepout : $edge_keepout}]
  set north [expr {[$inst getOrient] in {MX R180} ? $pin_keepout : $edge_keepout}]
  create_blockage -region [list [expr {$llx - $side_keepout}] [expr {$lly - $south}] \
    [expr {$urx + $side_keepout}] [expr {$ury + $north}]]
}

# The corridor beside the fields holds no cells. A cell there can reach
# the channels only across an SRAM, which leaves no vertical track free,
# and the first global route overflowed on exactly those crossings.
set corridor_low  [expr {$corridor_y - $corridor_rows * $row_height / 2.0}]
set corridor_high [expr {$corridor_y + $corridor_rows * $row_height / 2.0}]
set west_end $core_llx
set east_end $core_urx
foreach inst [macro_insts] {
  set box [$inst getBBox]
  if {[microns [$box xMin]] < ($core_llx + $core_urx) / 2.0} {
    set west_end [expr {max($west_end, [microns [$box xMax]] + $side_keepout)}]
  } else {
    set east_end [expr {min($east_end, [microns [$box xMin]] - $side_keepout)}]
  }
}
create_blockage -region [list $core_llx $corridor_low $west_end $corridor_high]
create_blockage -region [list $east_end $corridor_low $core_urx $corridor_high]

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# The north-edge order and the west-edge list are read from the interface
# document, so that they are written in one place only.
source flow/lib/pins.tcl
lassign [interface_pins $pin_document] north_groups west_pins

# Front end and status west of the centre, decoder groups east of it.
set west_of_centre [concat [dict get $north_groups 1] [dict get $north_groups 2]]
set east_of_centre [concat [dict get $north_groups 3] [dict get $north_groups 4]]
set centre [expr {$die_urx / 2.0}]
set x [snap [expr {$centre - $centre_gap / 2.0 - ([llength $west_of_centre] - 1) * $north_pitch}] 0.48]
foreach name $west_of_centre {
  place_pin -pin_name $name -layer $north_layer -location [list $x $die_ury] \
    -pin_size {0.48 2.0} -force_to_die_boundary
  set x [expr {$x + $north_pitch}]
}
set x [snap [expr {$centre + $centre_gap / 2.0}] 0.48]
foreach name $east_of_centre {
  place_pin -pin_name $name -layer $north_layer -location [list $x $die_ury] \
    -pin_size {0.48 2.0} -force_to_die_boundary
  set x [expr {$x + $north_pitch}]
}

# West pins from north to south, centred on the corridor.
set y [snap [expr {$corridor_y + ([llength $west_pins] - 1) * $west_pitch / 2.0}] 0.42]
foreach name $west_pins {
  place_pin -pin_name $name -layer $west_layer -location [list 0 $y] \
    -pin_size {2.0 0.42} -force_to_die_boundary
  set y [expr {$y - $west_pitch}]
}

set placed_pins [concat $west_of_centre $east_of_centre $west_pins]
foreach bterm [[block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getName] ni $placed_pins} {
    error "floorplan: port [$bterm getName] is in no pin list of $pin_document"
  }
}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Metal1 rails feed the rows and TopMetal1 stripes, which are the block's
# supply pins. Metal5 stripes cross every SRAM, so that its upright Metal4
# supply pins meet them, and join the TopMetal1 stripes above.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $pdn_tm1_width -pitch $pdn_tm1_pitch \
  -offset [expr {$pdn_tm1_pitch / 2.0}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# A Metal5 stripe in the core grid would be taken for the rails' next
# layer up and stop the grid builder (PDN-0179), so the stripes belong to
# the SRAM grid, which covers each macro and its keep-out band.
define_pdn_grid -name sram -macro -cells $macro_masters -grid_over_boundary \
  -voltage_domains CORE -halo [lrepeat 4 $edge_keepout]
add_pdn_stripe -grid sram -layer Metal5 -width $pdn_m5_width -pitch $pdn_m5_pitch \
  -offset [expr {$pdn_m5_pitch / 4.0}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
