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
foreach {layer adjustment} {Metal1 0.8 Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15} {
  set_global_routing_layer_adjustment $layer $adjustment
}

global_route -congestion_iterations 100 -verbose \
  -congestion_report_file $build_dir/reports/congestion.rpt

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

repair_antennas $antenna_cell -iterations 5 -ratio_margin 30
check_antennas -report_file $build_dir/reports/antenna_grt.txt

# ----------------------------------------------------------------------------
# Timing at global route
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
puts [format "global_route: setup WNS %.3f ns, TNS %.2f ns, hold WNS %.3f ns" \
  [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::total_negative_slack_cmd max] * 1e9}] \
  [expr {[sta::worst_slack_cmd min] * 1e9}]]

save_stage 6_grt
