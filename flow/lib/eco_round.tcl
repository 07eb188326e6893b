# ============================================================================
# eco_round.tcl : one ECO round on a routed database
# ============================================================================

source flow/lib/common.tcl
set_thread_count $::env(ECO_THREADS)

# A loop stage may name the SDC of its rounds in ECO_SDC: the base
# revision's loop reads its own functional SDC. Without it the rounds read
# the block's eco_sdc, the ECO's targets.
if {[info exists ::env(ECO_SDC)]} {
  set eco_sdc $::env(ECO_SDC)
}

set start    $::env(ECO_START)
set result   $::env(ECO_RESULT)
set spef_dir $::env(ECO_SPEF_DIR)
set eco_reports [file dirname $result]/reports
file mkdir $eco_reports

read_views {slow fast}
read_db $start
remove_fillers
set ::clock_tree_built 1
foreach sdc $eco_sdc {
  read_sdc $sdc
}
# Test inputs stay free, as in the flow, so that shift paths are repaired too.
foreach port $test_ports {
  unset_case_analysis [get_ports $port]
}
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

# Nets that the round adds or changes are estimated from their placement
# at 1.3 times the platform's wire figures, as in the routed repair, and
# every other net keeps sign-off's extraction. Without the estimate the
# repair read new nets from wire load models (EST-0027): the first round
# counted its slew misses as mended and left 132 pins over the limit. The
# fill is removed first, since the estimate must stay valid until repair.
set_wire_rc -signal -resistance [expr {1.3 * 2.07259e-3}] -capacitance [expr {1.3 * 1.73072e-4}]
estimate_parasitics -placement
read_spef -corner slow $spef_dir/slow_1p08V_125C.spef
read_spef -corner fast $spef_dir/fast_1p32V_m40C.spef

proc report_state {when} {
  with_output_to_variable slews {report_check_types -max_slew -violators}
  puts [format "eco: %s, setup WNS %.3f ns, TNS %.2f ns, hold WNS %.3f ns, TNS %.3f ns, %d slew violations" $when \
    [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::total_negative_slack_cmd max] * 1e9}] \
    [expr {[sta::worst_slack_cmd min] * 1e9}] [expr {[sta::total_negative_slack_cmd min] * 1e9}] \
    [regexp -all {VIOLATED} $slews]]
}
report_state "start"

# ----------------------------------------------------------------------------
# State before the edits
# ----------------------------------------------------------------------------

source flow/lib/net_wires.tcl

set before [net_states]

# Placed cells and their masters, and the cells added or resized since
proc cell_masters {} {
  set found [dict create]
  foreach inst [[block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      dict set found [$inst getName] [[$inst getMaster] getName]
    }
  }
  return $found
}

proc changed_since {masters} {
  set found {}
  foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
      lappend found $inst
    }
  }
  return $found
}

# Legalizing a cell under routed wires leaves them diagonal (DRT-1010), so
# every placed cell outside the list is locked while the list is legalized.
proc place_only {insts} {
  set free [dict create]
  foreach inst $insts {
    dict set free [$inst getName] 1
  }
  set locked {}
  foreach inst [[block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $free [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------

# The block's script (eco_script) makes the edits and legalizes them with
# place_only.
global_route -start_incremental
source $eco_script
check_placement -verbose

set touched [clear_changed_wires $before]
puts "eco: $touched nets routed again"
global_route -end_incremental
report_state "edited, estimated wires"

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

# A round that changed nothing keeps its wires.
set route_name [file rootname [file tail $result]]
set route_drc $eco_reports/${route_name}_drc.rpt
set antenna_report $eco_reports/${route_name}_antenna.txt
set_routing_layers -signal $signal_layers -clock Metal2-Metal5
if {$touched > 0} {
  detailed_route -output_drc $route_drc -verbose 1
}
if {[check_antennas]} {
  repair_antennas sg13g2_antennanp -ratio_margin 30
  detailed_route -output_drc $route_drc -verbose 1
}

# ----------------------------------------------------------------------------
# Antenna buffers
# ----------------------------------------------------------------------------

# A diode that finds no free site beside its gate joins the net further
# away and can leave the gate's own Metal2 run unprotected. On the first
# development round one gate kept a ratio of 204 against 200 after three
# diodes and three routes. Each gate still over its ratio gets a buffer of
# its own, so that only a short wire reaches it, and the changed nets are
# routed again. Diodes come first because a buffer only moves the long
# wire to its own input: buffers alone left 8 of 14 nets over.
check_antennas -report_file $antenna_report
set channel [open $antenna_report]
set gates {}
foreach line [split [read $channel] "\n"] {
  if {[regexp {^\s*Pin:\s+(\S+)} $line -> pin_name]} {
    set gate $pin_name
  } elseif {[string match "*(VIOLATED)*" $line] && $gate ni $gates} {
    lappend gates $gate
  }
}
close $channel

if {[llength $gates]} {
  set states [net_states]
  set step [cell_masters]
  global_route -start_incremental
  foreach gate $gates {
    set pin [get_pins -quiet $gate]
    if {![llength $pin]} {
      set pin [get_pins [string map {\\ {}} $gate]]
    }
    set box [[sta::sta_to_db_pin $pin] getBBox]
    set location [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
      [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    insert_buffer -load_pins $pin -buffer_cell sg13g2_buf_2 -location $location \
      -buffer_name eco_antenna_buffer_$route_name -net_name eco_antenna_net_$route_name
  }
  place_only [changed_since $step]
  puts "eco: [llength $gates] gates buffered against antenna ratios, [clear_changed_wires $states] nets routed again"
  global_route -end_incremental
  detailed_route -output_drc $route_drc -verbose 1
  if {[check_antennas]} {
    repair_antennas sg13g2_antennanp -ratio_margin 30
    detailed_route -output_drc $route_drc -verbose 1
  }
  check_antennas -report_file $antenna_report
}

global_connect
write_db $result.tmp
file rename -force $result.tmp $result
