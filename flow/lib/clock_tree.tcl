# ============================================================================
# clock_tree.tcl : clock trees and the early SRAM branch
# ============================================================================

# Sourced by a block's clock.tcl, which sets clock_buffers,
# clock_root_cell, leaf_cluster, buffer_distance, sram_advance,
# branch_delay and trim_window, and may set gated_lag.

source flow/lib/clock_procs.tcl

# ----------------------------------------------------------------------------
# SRAM clock pins off the register tree
# ----------------------------------------------------------------------------

# The tree builder would balance the SRAM clock pins with the registers.
# They are taken off the clock nets first and hung on an upper level of the
# clk tree once it is built.
set sram_clock_pins {}
foreach inst [macro_insts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {A_CLK B_CLK}} {
      lappend sram_clock_pins $iterm [[$iterm getNet] getName]
      $iterm disconnect
    }
  }
}

# ----------------------------------------------------------------------------
# Clock gates at their registers
# ----------------------------------------------------------------------------

# The tree builder puts a gated net's root buffer at the centre of the
# gate's registers and leaves the gate where placement put it, and the
# kit's clock gates come in one drive strength. On record 30's layout
# engine 2's forward gate stood 290 um from its root buffer: on sign-off's
# extraction that wire reached 1.08 ns of slew and the gate 0.9 ns of
# delay at slow, against 0.41 ns of slew on the placement estimate that
# the builder balances with, so its 428 registers came 0.6 ns after the
# register mean. A gate more than gate_distance from the centre of its
# sinks' box is moved there (or to the nearest free site) before the trees
# are built; its enable wire grows instead, and timing repair sees it.
set gate_distance 50.0

# Legalization moves a cell set down in a full region to the nearest free
# site, which can be far, and a gate's target often lies on an SRAM that
# its registers surround: on record 32's base, engine 2's forward gate and
# its root buffer were legalized 283 um apart, on either side of an SRAM,
# and the gate drove that wire at 1.05 ns of slew on sign-off's
# extraction. Where the block's clock.tcl sets hold_moved_cells, a moved
# cell is put at the nearest point of a row that holds its whole width, on
# the site grid, and kept FIRM while detailed_placement moves the cells
# around it.
set held_boxes {}
proc hold_in_place {inst x y} {
  global hold_moved_cells held_boxes
  if {![info exists hold_moved_cells] || !$hold_moved_cells} {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return 0
  }
  set width [[$inst getMaster] getWidth]
  set best ""
  foreach row [[block] getRows] {
    set box [$row getBBox]
    set site_width [[$row getSite] getWidth]
    lassign [$row getOrigin] origin_x origin_y
    if {[$box xMax] - [$box xMin] < $width} continue
    set snapped [expr {$origin_x + round(double($x - $origin_x) / $site_width) * $site_width}]
    set snapped [expr {max($snapped, [$box xMin])}]
    set snapped [expr {min($snapped, $origin_x + (([$box xMax] - $width - $origin_x) / $site_width) * $site_width)}]
    set overlap 0
    foreach held $held_boxes {
      lassign $held held_x0 held_y0 held_x1 held_y1
      if {$snapped < $held_x1 && $snapped + $width > $held_x0 && $origin_y < $held_y1 && $origin_y + [$box dy] > $held_y0} {
        set overlap 1
      }
    }
    if {$overlap} continue
    set cost [expr {abs($origin_y - $y) + abs($snapped - $x)}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $snapped $origin_y [$row getOrient] [$box dy]]
    }
  }
  if {$best eq ""} {
    error "hold_in_place: no row holds [$inst getName]"
  }
  lassign $best cost snapped_x snapped_y orient row_height
  lappend held_boxes [list $snapped_x $snapped_y [expr {$snapped_x + $width}] [expr {$snapped_y + $row_height}]]
  $inst setOrient $orient
  $inst setLocation $snapped_x $snapped_y
  $inst setPlacementStatus FIRM
  puts [format "clock: %-40s held at %.2f %.2f, %.0f um from its target" [$inst getName] \
    [microns $snapped_x] [microns $snapped_y] [microns $cost]]
  return 1
}

# Cells held FIRM for a legalization are placed again afterwards.
proc release_held {insts} {
  global held_boxes
  foreach inst $insts {
    $inst setPlacementStatus PLACED
  }
  set held_boxes {}
}

set gates_moved 0
set held_gates {}
foreach inst [[block] getInsts] {
  if {![string match sg13g2_*lgcp* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} continue
  set box ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    if {$box eq ""} {
      set box [list $x $y $x $y]
    } else {
      lassign $box x0 y0 x1 y1
      set box [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
    }
  }
  if {$box eq ""} continue
  lassign $box x0 y0 x1 y1
  set centre_x [expr {($x0 + $x1) / 2}]
  set centre_y [expr {($y0 + $y1) / 2}]
  lassign [$inst getLocation] x y
  set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
  if {$distance <= [dbu $gate_distance]} continue
  if {[hold_in_place $inst $centre_x $centre_y]} {
    lappend held_gates $inst
  }
  incr gates_moved
  puts [format "clock: gate %-40s moved %.0f um to the centre of its %d sinks" \
    [$inst getName] [microns $distance] [expr {[llength [$net getITerms]] - 1}]]
}
puts "clock: $gates_moved clock gates moved to their sinks"
if {$gates_moved} {
  detailed_placement
  release_held $held_gates
}

# ----------------------------------------------------------------------------
# Register trees, one per clock
# ----------------------------------------------------------------------------

# Liberty's fanout limit of 8 binds the tree too, so leaves hold 8 sinks.

clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_cell \
  -sink_clustering_enable -sink_clustering_size $leaf_cluster \
  -sink_clustering_max_diameter 60 -distance_between_buffers $buffer_distance \
  -obstruction_aware -apply_ndr none
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Root buffers beside their clock gates
# ----------------------------------------------------------------------------

# The builder's root buffer of a gated net sits where its obstruction-aware
# tree starts, which can be across an SRAM from the gate: 283 um away for
# engine 2's forward gate even with the gate moved to its registers. Each
# root buffer that is more than gate_distance from its gate is moved beside
# it, so that the single-strength gate drives a short wire and the root's
# strong buffer drives the long ones.
set roots_moved 0
set held_roots {}
foreach inst [[block] getInsts] {
  if {![string match sg13g2_*lgcp* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] != 1 || ![string match sg13g2_buf_* [[[lindex $loads 0] getMaster] getName]]} continue
  set root [lindex $loads 0]
  lassign [$inst getLocation] x y
  lassign [$root getLocation] root_x root_y
  set distance [expr {abs($x - $root_x) + abs($y - $root_y)}]
  if {$distance <= [dbu $gate_distance]} continue
  set target_x $x
  if {[info exists hold_moved_cells] && $hold_moved_cells} {
    set target_x [expr {$x + [[$inst getMaster] getWidth]}]
  }
  if {[hold_in_place $root $target_x $y]} {
    lappend held_roots $root
  }
  incr roots_moved
  puts [format "clock: root %-40s moved %.0f um to its gate" [$root getName] [microns $distance]]
}
puts "clock: $roots_moved root buffers moved to their clock gates"
if {$roots_moved} {
  detailed_placement
  release_held $held_roots
  estimate_parasitics -placement
}

# Each gate's distance to its root buffer after legalization
foreach inst [[block] getInsts] {
  if {![string match sg13g2_*lgcp* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set root [$iterm getInst]
    if {![string match sg13g2_buf_* [[$root getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    lassign [$root getLocation] root_x root_y
    set distance [microns [expr {abs($x - $root_x) + abs($y - $root_y)}]]
    if {$distance > $gate_distance} {
      puts [format "clock: root %-40s stands %.0f um from its gate after legalization" [$root getName] $distance]
    }
  }
}

# ----------------------------------------------------------------------------
# Sinks on branch nets
# ----------------------------------------------------------------------------

# The tree builder leaves a few registers and clock gates on upper-level
# branch nets, whose wires run hundreds of microns and detour round the
# SRAMs. On the frozen netlist's first layout one such register reached
# 518 ps at the typical corner. Each such register is moved to the
# nearest leaf net of the same source that is below the fanout limit.
# Clock gates stay, since the builder balances them with delay buffers.
set leaf_nets {}
set stray_pins {}
foreach net [[block] getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [net_driver $net]
  if {$driver eq "" || ![is_tree_cell [$driver getInst]]} continue
  set registers {}
  set branch 0
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver} continue
    set inst [$iterm getInst]
    if {[is_tree_cell $inst] && ![string match clkload* [$inst getName]]} {
      set branch 1
    } elseif {[is_register $inst]} {
      lappend registers $iterm
    }
  }
  if {$branch} {
    lappend stray_pins {*}$registers
  } elseif {[llength $registers]} {
    lappend leaf_nets $net
  }
}

set leaf_loads [dict create]
set leaf_sources [dict create]
foreach net $leaf_nets {
  dict set leaf_loads $net [expr {[llength [$net getITerms]] - 1}]
  dict set leaf_sources $net [tree_source $net]
}
foreach iterm $stray_pins {
  set source [tree_source [$iterm getNet]]
  lassign [[$iterm getInst] getLocation] x y
  set best ""
  set best_distance 1e30
  foreach net $leaf_nets {
    if {[dict get $leaf_loads $net] >= 8 || [dict get $leaf_sources $net] ne $source} continue
    lassign [[[net_driver $net] getInst] getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    puts "clock: no leaf net for [[$iterm getInst] getName], left on [[$iterm getNet] getName]"
    continue
  }
  set old [[$iterm getNet] getName]
  $iterm disconnect
  $iterm connect $best
  dict incr leaf_loads $best
  puts [format "clock: register %-50s from %s to %s, %.0f um" [[$iterm getInst] getName] $old [$best getName] [microns $best_distance]]
}
puts "clock: [llength $stray_pins] registers on branch nets moved to leaf nets"
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Gated branches against the ungated registers
# ----------------------------------------------------------------------------

# A block whose clock.tcl sets gated_lag delays its gated branches
# towards the ungated registers (flow/lib/gated_lag.tcl gives the reason).
if {[info exists gated_lag]} {
  source flow/lib/gated_lag.tcl
  delay_gated_branches clk $gated_lag [lindex $clock_buffers 0]
}

# ----------------------------------------------------------------------------
# Early SRAM branch
# ----------------------------------------------------------------------------

# Mean latency of the clk registers, from the procedure in /opt/signoff/sdc.tcl that the SDC
# port budgets also use.
set ::clock_tree_built 1
set register_latency [mean_clock_arrival clk slow]
set target [expr {$register_latency - $sram_advance - $branch_delay}]

# Each SRAM hangs on the tree net nearest to it whose arrival is closest to
# the target, through a buffer of its own placed at its clock pins. Only
# ungated nets of the clock below the fanout limit of 8 can take the load.
proc ungated_root {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [net_driver $net]
    if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

proc tree_nets {clock} {
  set nets {}
  foreach net [[block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]]} continue
    if {[ungated_root $net] ne $clock} continue
    lappend nets $net
  }
  return $nets
}

proc net_arrival {net} {
  set driver [net_driver $net]
  return [pin_arrival [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]]
}

set candidates [tree_nets clk]
puts "clock: [llength $candidates] ungated clk tree nets, target arrival [format %.3f $target] ns"
set arrivals [dict create]
set loads [dict create]
foreach net $candidates {
  dict set arrivals $net [net_arrival $net]
  dict set loads $net [expr {[llength [$net getITerms]] - 1}]
}

# Nets are chosen for every SRAM first and wired afterwards, so that the
# arrivals are read from one consistent timing graph.
set choices {}
foreach inst [macro_insts] {
  set box [$inst getBBox]
  set best ""
  set best_cost 1e30
  foreach net $candidates {
    if {[dict get $loads $net] >= 8} continue
    set driver [net_driver $net]
    set dbox [[$driver getInst] getBBox]
    set distance [microns [expr {abs([$dbox xMin] - [$box xMin]) + abs([$dbox yMin] - [$box yMin])}]]
    set cost [expr {abs([dict get $arrivals $net] - $target) * 1000.0 + $distance}]
    if {$cost < $best_cost} {
      set best $net
      set best_cost $cost
    }
  }
  if {$best eq ""} {
    error "clock: no tree net left for [$inst getName]"
  }
  dict incr loads $best
  lappend choices $inst $best
}

foreach {inst net} $choices {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {A_CLK B_CLK}} {
      $iterm connect $net
    }
  }
  puts [format "clock: %-40s on %s, arrival %.3f ns" [$inst getName] [$net getName] [dict get $arrivals $net]]
}
estimate_parasitics -placement

# One buffer per SRAM at its clock pins keeps the branch's wire off the
# leaf level.
foreach {inst net} $choices {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {A_CLK B_CLK}} {
      lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      set pin_box [$iterm getBBox]
    }
  }
  set location [list [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]] \
    [microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]]
  insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins -location $location \
    -buffer_name "[$inst getName]_clock_branch" -net_name "[$inst getName]_clock"
}
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Branch trim
# ----------------------------------------------------------------------------

# An SRAM whose advance falls outside trim_window (the block's clock.tcl
# gives the reason for its bounds) is moved to the tree net whose arrival,
# plus the branch delay just measured, comes nearest the target.
set branch_net [dict create {*}$choices]
for {set round 1} {$round <= 3} {incr round} {
  sta::find_timing -full_update
  set moves {}
  dict for {inst net} $branch_net {
    set pin_time [pin_arrival [get_pins [$inst getName]/A_CLK]]
    set advance [expr {$register_latency - $pin_time}]
    if {$advance >= [lindex $trim_window 0] && $advance <= [lindex $trim_window 1]} continue
    set buffer [[net_driver [[$inst findITerm A_CLK] getNet]] getInst]
    set wanted [expr {$register_latency - $sram_advance - ($pin_time - [dict get $arrivals $net])}]
    set bbox [$buffer getBBox]
    set best ""
    set best_cost 1e30
    foreach candidate $candidates {
      if {$candidate eq $net || [dict get $loads $candidate] >= 8} continue
      set dbox [[[net_driver $candidate] getInst] getBBox]
      set distance [microns [expr {abs([$dbox xMin] - [$bbox xMin]) + abs([$dbox yMin] - [$bbox yMin])}]]
      set cost [expr {abs([dict get $arrivals $candidate] - $wanted) * 3000.0 + $distance}]
      if {$cost < $best_cost} {
        set best $candidate
        set best_cost $cost
      }
    }
    if {$best ne ""} {
      lappend moves $inst $buffer $net $best $advance
    }
  }
  if {![llength $moves]} break
  foreach {inst buffer net best advance} $moves {
    set input [$buffer findITerm A]
    $input disconnect
    $input connect $best
    dict incr loads $net -1
    dict incr loads $best
    dict set branch_net $inst $best
    puts [format "clock: trim %d, %-40s advance %.3f ns, moved to %s" $round [$inst getName] $advance [$best getName]]
  }
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

report_clock_skew
foreach inst [macro_insts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {A_CLK B_CLK}} {
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      puts [format "clock: %-40s %s arrival %.3f ns, registers %.3f ns" \
        [$inst getName] [[$iterm getMTerm] getName] [pin_arrival $pin] $register_latency]
    }
  }
}
