# ============================================================================
# port_registers.tcl : clk registers on port paths near their mean arrival
# ============================================================================

# Sourced by a block's global_route.tcl, which flow/lib/global_route.tcl
# sources inside its incremental route, on the global route's wires. It
# uses flow/lib/clock_procs.tcl and net_driver of flow/lib/scan.tcl.
#
# Sign-off bounds the clock arrival of each clk register that launches a
# path to an output port or captures one from an input port, in functional
# mode at the slow corner, to 0.5 ns from their mean. The tree builder
# balances a leaf against its neighbours on the placement estimate, which
# draws a branch net straight across an SRAM: on record 32's base the last
# flop of scan chain 4, which drives scan_out[4], sat in the channel
# between engine 0's two metric-port SRAMs, whose leaves hang on a branch
# net that is routed round both SRAMs, and it was clocked 0.656 ns after
# the port registers' mean on sign-off's extraction and 0.66 ns after it
# on the global route's estimate, while the tree stage's placement
# estimate put every port register within 0.18 ns of the mean.
#
# On the global route's wires, each such register whose arrival lies more
# than the window from the mean gets a leaf buffer of its own beside it,
# hung on the net of the same tree (same clock port or clock gate) whose
# arrival plus an assumed leaf delay comes nearest the mean, less one ns
# for every 3 mm from the register. The new nets are routed when the
# incremental route ends; report_port_registers then measures the result.

source flow/lib/clock_procs.tcl

# The timer's pin of a database pin: the database escapes bus brackets in
# instance names, the timer does not.
proc iterm_pin {iterm} {
  return [sta::find_pin [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
}

# The clock port that a clock gate's input tree starts from
proc gate_clock {name} {
  set inst [[block] findInst $name]
  if {$inst eq "NULL"} {
    return ""
  }
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return ""
  }
  return [tree_source [$iterm getNet]]
}

# Clock pins of the registers of a clock on port paths in functional mode
proc port_register_pins {clock} {
  global test_ports
  # Functional mode, as sign-off times it: the test inputs at 0.
  foreach port $test_ports {
    set_case_analysis 0 [get_ports $port]
  }
  # Cells by their database objects: the timer's names and the database's
  # differ in the escaping of bus brackets.
  set insts [dict create]
  foreach path [find_timing_paths -to [all_outputs] -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property $path startpoint]
    if {![catch {get_cells -of_objects $pin} cell] && [llength $cell]} {
      dict set insts [sta::sta_to_db_inst $cell] 1
    }
  }
  foreach path [find_timing_paths -from [all_inputs] -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {![catch {get_cells -of_objects $pin} cell] && [llength $cell]} {
      dict set insts [sta::sta_to_db_inst $cell] 1
    }
  }
  foreach port $test_ports {
    unset_case_analysis [get_ports $port]
  }
  set iterms {}
  foreach inst [dict keys $insts] {
    if {$inst eq "NULL" || ![is_register $inst]} continue
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set root [tree_source [$iterm getNet]]
    # Registers behind a clock gate of the clock count too; the gate is
    # their tree source.
    if {$root ne $clock && [gate_clock $root] ne $clock} continue
    lappend iterms $iterm
  }
  if {![llength $iterms]} {
    error "port_registers: no $clock register on a port path"
  }
  return $iterms
}

# Arrival at the output of a net's driver
proc driver_arrival {net} {
  return [pin_arrival [iterm_pin [net_driver $net]]]
}

# Arrivals of the port registers: a dict of clock pin and ns, and the mean
proc port_arrivals {clock} {
  # The case analysis of the selection leaves the timing to be updated.
  set iterms [port_register_pins $clock]
  sta::find_timing -full_update
  set arrivals [dict create]
  foreach iterm $iterms {
    dict set arrivals $iterm [pin_arrival [iterm_pin $iterm]]
  }
  set values [dict values $arrivals]
  return [list $arrivals [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
}

proc report_port_registers {clock when} {
  lassign [port_arrivals $clock] arrivals mean
  set values [dict values $arrivals]
  set latest ""
  set worst -1.0
  dict for {iterm arrival} $arrivals {
    if {abs($arrival - $mean) > $worst} {
      set worst [expr {abs($arrival - $mean)}]
      set latest [[$iterm getInst] getName]
    }
  }
  puts [format "port_registers: %s, %d %s registers on port paths, arrival %.3f / %.3f / %.3f ns (min / mean / max), farthest %.3f ns from the mean at %s" \
    $when [llength $values] $clock [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values] $worst $latest]
}

proc place_port_registers {clock window buffer_cell leaf_delay} {
  lassign [port_arrivals $clock] arrivals mean
  # Nets of each tree below the fanout limit of 8, by tree source
  set open_nets [dict create]
  foreach net [[block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]]} continue
    set driver [net_driver $net]
    if {$driver eq "" || ![is_tree_cell [$driver getInst]]} continue
    if {[llength [$net getITerms]] - 1 >= 8} continue
    dict lappend open_nets [tree_source $net] $net
  }
  set net_arrivals [dict create]
  set moves {}
  dict for {iterm arrival} $arrivals {
    if {abs($arrival - $mean) <= $window} continue
    set inst [$iterm getInst]
    set current [$iterm getNet]
    set source [tree_source $current]
    set box [$inst getBBox]
    set best ""
    set best_cost 1e30
    foreach net [expr {[dict exists $open_nets $source] ? [dict get $open_nets $source] : {}}] {
      if {$net eq $current} continue
      if {![dict exists $net_arrivals $net]} {
        dict set net_arrivals $net [driver_arrival $net]
      }
      set dbox [[[net_driver $net] getInst] getBBox]
      set distance [microns [expr {abs([$dbox xMin] - [$box xMin]) + abs([$dbox yMin] - [$box yMin])}]]
      set cost [expr {abs([dict get $net_arrivals $net] + $leaf_delay - $mean) * 3000.0 + $distance}]
      if {$cost < $best_cost} {
        set best $net
        set best_cost $cost
      }
    }
    if {$best eq ""} {
      puts [format "port_registers: no tree net for %s, %+.3f ns from the mean" [$inst getName] [expr {$arrival - $mean}]]
      continue
    }
    lappend moves $iterm $best $arrival
  }
  set count 0
  foreach {iterm best arrival} $moves {
    set inst [$iterm getInst]
    if {[llength [$best getITerms]] - 1 >= 8} {
      puts "port_registers: [$best getName] is full, [$inst getName] left"
      continue
    }
    # The buffer goes in on the register's own leaf net, and its input is
    # then moved to the chosen net through the timer, which keeps the
    # parasitics of both nets in step.
    set leaf_net [get_nets -of_objects [iterm_pin $iterm]]
    set best_net [get_nets -of_objects [iterm_pin [net_driver $best]]]
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell $buffer_cell -load_pins [iterm_pin $iterm] \
      -location [list [microns $x] [microns $y]] \
      -buffer_name "port_clock_buffer_$count" -net_name "port_clock_net_$count"
    # The tool adds a number to the names it is given.
    set buffer [[net_driver [$iterm getNet]] getInst]
    set buffer_input [iterm_pin [$buffer findITerm A]]
    disconnect_pin $leaf_net $buffer_input
    connect_pin $best_net $buffer_input
    [$iterm getNet] setSigType CLOCK
    puts [format "port_registers: %-50s %+.3f ns from the mean %.3f ns, own leaf on %s (driver at %.3f ns)" \
      [$inst getName] [expr {$arrival - $mean}] $mean [$best getName] [dict get $net_arrivals $best]]
    incr count
  }
  puts "port_registers: $count registers on leaves of their own"
  return $count
}
