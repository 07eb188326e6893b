# ============================================================================
# global_route.tcl : SRAM antenna diodes, global route, antenna repair
# ============================================================================

source flow/lib/common.tcl
source flow/lib/scan.tcl
load_stage 5_cts {slow fast} 1
set_dont_use $dont_use_cells

# ----------------------------------------------------------------------------
# Diodes at the SRAM edges
# ----------------------------------------------------------------------------

# The SRAM abstracts carry no antenna values, so check_antennas cannot see
# the gate area behind an SRAM input or the metal in front of a gate that
# an SRAM drives. One diode goes beside each SRAM input pin and beside each
# gate on an SRAM output net.
set antenna_cell sg13g2_antennanp
set diode_master [[ord::get_db] findMaster $antenna_cell]
set diodes 0
proc add_diode {net x y} {
  global diode_master diodes
  set inst [odb::dbInst_create [block] $diode_master "sram_diode_$diodes"]
  [$inst findITerm A] connect $net
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  incr diodes
}

proc centre {box} {
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

foreach inst [macro_insts] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[[$iterm getMTerm] getName] in {A_CLK B_CLK}} continue
    if {[$iterm isInputSignal]} {
      add_diode $net {*}[centre [$iterm getBBox]]
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
          add_diode $net {*}[centre [[$load getInst] getBBox]]
        }
      }
    }
  }
}
puts "global_route: $diodes SRAM antenna diodes"
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Routing resources
# ----------------------------------------------------------------------------

# Metal1 carries the cells' pins and rails, so little of it is left to
# the router. Crowded lower layers slow detailed routing, so their share
# is cut more than that of the upper ones.
set_routing_layers -signal $signal_layers -clock Metal2-Metal5
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# A congested result is kept for inspection, and the stage fails on it.
set congestion_report $build_dir/reports/congestion.rpt
file delete -force $congestion_report
global_route -congestion_iterations 30 -allow_congestion -verbose \
  -congestion_report_file $congestion_report
set overflow_markers 0
if {[file exists $congestion_report]} {
  set channel [open $congestion_report]
  set overflow_markers [regexp -all {violation type} [read $channel]]
  close $channel
}
if {$overflow_markers} {
  write_db $build_dir/6_grt_congested.odb
  error "global_route: $overflow_markers congested gcells, see $congestion_report"
}

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

repair_antennas $antenna_cell -iterations 5 -ratio_margin 30
check_antennas -report_file $build_dir/reports/antenna_grt.txt

# ----------------------------------------------------------------------------
# Timing at global route
# ----------------------------------------------------------------------------

proc report_slack {when} {
  puts [format "global_route: %s, setup WNS %.3f ns, TNS %.2f ns, hold WNS %.3f ns" $when \
    [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::total_negative_slack_cmd max] * 1e9}] \
    [expr {[sta::worst_slack_cmd min] * 1e9}]]
}

estimate_parasitics -global_routing
report_slack "routed wires"

# ----------------------------------------------------------------------------
# Nets that detour round the SRAMs
# ----------------------------------------------------------------------------

# Metal1 to Metal4 stop at the SRAMs and Metal5 runs east to west only,
# so a net with loads on both sides of an SRAM strip is routed round its
# end, up to five times its estimated length. On the frozen netlist's
# first layout such nets held all 26 slew misses that were left after
# routing. They are found here on the routed wires at the block's
# detour_slew (the base's is the ECO revision's limit, which its repairs
# also aim at), and the loads beyond detour_reach from each driver get a
# strong buffer beside it. The tighter limit holds for the rest of this
# stage.
set_max_transition $detour_slew [current_design]
set slew_report $build_dir/reports/grt_slew.txt
report_check_types -max_slew -violators > $slew_report

set detour_nets [dict create]
set channel [open $slew_report]
foreach line [split [read $channel] "\n"] {
  if {![regexp {^(\S+)/(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+} $line -> inst_name pin_name]} continue
  set inst [[block] findInst [string map {[ \\[ ] \\]} $inst_name]]
  if {$inst eq "NULL"} continue
  set net [[$inst findITerm $pin_name] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  dict set detour_nets $net 1
}
close $channel
puts "global_route: [dict size $detour_nets] nets over $detour_slew ns on routed wires"

global_route -start_incremental
set detour_buffers 0
foreach net [dict keys $detour_nets] {
  set driver [net_driver $net]
  if {$driver eq ""} continue
  lassign [centre [$driver getBBox]] driver_x driver_y
  set far {}
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver || ![$iterm isInputSignal]} continue
    lassign [centre [$iterm getBBox]] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $detour_reach} {
      lappend far [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  if {![llength $far]} continue
  insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $far -location [list $driver_x $driver_y] \
    -buffer_name "detour_buffer_$detour_buffers" -net_name "detour_net_$detour_buffers"
  incr detour_buffers
}
puts "global_route: $detour_buffers detour buffers"

# A block's own changes on the routed wires, inside the incremental route
if {[file exists $block_dir/global_route.tcl]} {
  source $block_dir/global_route.tcl
}

# ----------------------------------------------------------------------------
# Timing repair on the routed wires
# ----------------------------------------------------------------------------

# Slew elsewhere is left to the repair stage on extracted wires:
# repair_design on global-routing parasitics legalized after every move
# and took a minute for every 20 buffers at this size.
if {[sta::worst_slack_cmd max] < 0.0} {
  repair_timing -setup -setup_margin $setup_margin
}
if {$hold_outside_loops} {
  source flow/lib/loops.tcl
  set hold_boxes [report_loops "before hold repair" global_route]
  set hold_before [inst_names]
}
unset_dont_use [get_lib_cells */sg13g2_dlygate4sd*]
repair_timing -hold -hold_margin [expr {$hold_margin + $route_hold_allowance}] -max_buffer_percent 20
set_dont_use $dont_use_cells
detailed_placement
if {$hold_outside_loops} {
  place_outside_loops [insts_added $hold_before] $hold_boxes global_route
  report_loops "after hold repair" global_route
}
global_route -end_incremental -congestion_report_file $congestion_report
estimate_parasitics -global_routing
report_slack "after repair"
if {[info commands block_after_route] ne ""} {
  block_after_route
}
report_check_types -max_slew -violators > $build_dir/reports/grt_slew_after.txt
puts "global_route: [sta::max_slew_violation_count] pins over their limit, $detour_slew ns at most"

save_stage 6_grt
