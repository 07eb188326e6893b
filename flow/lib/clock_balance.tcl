# ============================================================================
# clock_balance.tcl : gated clock branches balanced with the register tree
# ============================================================================

# Sourced by a block's clock.tcl after flow/lib/clock_tree.tcl, whose
# procedures and SRAM settings it uses. The block sets balance_cell (one
# of the tree's sg13g2_buf cells, so that the walks below follow it),
# balance_window and balance_rounds.

# ----------------------------------------------------------------------------
# Branches
# ----------------------------------------------------------------------------

# The tree builder balances each gate's subtree against the register tree
# on its own estimate, before long wires are repaired and the SRAM branches
# hung on, and on the first layout it left some gated registers 0.5 ns
# ahead of the ungated ones at the slow corner. Each gate's mean register
# arrival is moved here onto that of the ungated registers.
proc branch_registers {net} {
  set found {}
  set waiting [list $net]
  while {[llength $waiting]} {
    set waiting [lassign $waiting net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_tree_cell $inst]} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} {
          lappend waiting $output
        }
      } elseif {[is_register $inst]} {
        lappend found [sta::find_pin [string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]]
      }
    }
  }
  return $found
}

proc branch_mean {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [pin_arrival $pin]}]
  }
  return [expr {$sum / [llength $pins]}]
}

set clock_net [[[block] findBTerm clk] getNet]
set ungated [branch_registers $clock_net]
set gates {}
set members [dict create]
foreach inst [[block] getInsts] {
  if {[string match *lgcp* [[$inst getMaster] getName]]} {
    set registers [branch_registers [[$inst findITerm GCLK] getNet]]
    if {[llength $registers]} {
      lappend gates $inst
      dict set members $inst $registers
    }
  }
}

sta::find_timing -full_update
set start_means [dict create]
foreach gate $gates {
  dict set start_means $gate [branch_mean [dict get $members $gate]]
}
puts [format "clock: balance, %d ungated registers at %.3f ns, %d gated branches" \
  [llength $ungated] [branch_mean $ungated] [llength $gates]]

# ----------------------------------------------------------------------------
# Gate moves
# ----------------------------------------------------------------------------

# An early branch gets one delay cell ahead of its gate's clock pin per
# round. A late one has its gate moved to the tree net one level up, where
# that net can take another load. A gate that has a delay cell is never
# moved up again, so that it cannot swing about the target. Moves come
# after the round's insertions: insert_buffer stops (EST-0104) once a
# rewired net waits for its parasitics.
set delayed [dict create]
set inserted 0
for {set round 1} {$round <= $balance_rounds} {incr round} {
  sta::find_timing -full_update
  set target [branch_mean $ungated]
  set early {}
  set late {}
  foreach gate $gates {
    set offset [expr {[branch_mean [dict get $members $gate]] - $target}]
    if {$offset < -$balance_window} {
      lappend early $gate $offset
    } elseif {$offset > $balance_window && ![dict exists $delayed $gate]} {
      lappend late $gate $offset
    }
  }

  foreach {gate offset} $early {
    set name [string map {\\ {}} [$gate getName]]
    lassign [$gate getLocation] x y
    incr inserted
    insert_buffer -buffer_cell $balance_cell -load_pins [sta::find_pin $name/CLK] \
      -location [list [microns $x] [microns $y]] \
      -buffer_name balance_buffer_$inserted -net_name balance_net_${inserted}_
    dict set delayed $gate 1
    puts [format "clock: balance %d, %-52s %+.3f ns, delay cell" $round $name $offset]
  }

  set moves 0
  foreach {gate offset} $late {
    set clock_pin [$gate findITerm CLK]
    set driver [net_driver [$clock_pin getNet]]
    if {$driver eq "" || ![is_tree_cell [$driver getInst]]} continue
    set upstream [[[$driver getInst] findITerm A] getNet]
    if {[llength [$upstream getITerms]] > 8} continue
    set old_net [$clock_pin getNet]
    $clock_pin disconnect
    $clock_pin connect $upstream
    incr moves

    # A buffer left with no load goes, and so does a chain that fed only it.
    while {[llength [$old_net getITerms]] == 1 && [net_driver $old_net] ne ""} {
      set buffer [[net_driver $old_net] getInst]
      if {![is_tree_cell $buffer]} break
      set next_net [[$buffer findITerm A] getNet]
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $old_net
      set old_net $next_net
    }
    puts [format "clock: balance %d, %-52s %+.3f ns, up to %s" $round \
      [string map {\\ {}} [$gate getName]] $offset [string map {\\ {}} [$upstream getName]]]
  }
  if {![llength $early] && !$moves} break
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# SRAM branches against the new mean
# ----------------------------------------------------------------------------

# Delaying the early branches raises the register mean, and with it the
# SRAM advance. An SRAM whose advance has passed the top of trim_window
# gets delay cells ahead of its branch buffer, which leaves every other
# tree net as it was balanced.
set register_latency [mean_clock_arrival clk slow]
for {set round 1} {$round <= $balance_rounds} {incr round} {
  set delays 0
  foreach inst [macro_insts] {
    set advance [expr {$register_latency - [pin_arrival [get_pins [$inst getName]/A_CLK]]}]
    if {$advance <= [lindex $trim_window 1]} continue
    set buffer [[net_driver [[$inst findITerm A_CLK] getNet]] getInst]
    set name [string map {\\ {}} [$buffer getName]]
    lassign [$buffer getLocation] x y
    incr inserted
    insert_buffer -buffer_cell $balance_cell -load_pins [sta::find_pin $name/A] \
      -location [list [microns $x] [microns $y]] \
      -buffer_name balance_buffer_$inserted -net_name balance_net_${inserted}_
    incr delays
    puts [format "clock: sram delay %d, %-40s advance %.3f ns" $round [$inst getName] $advance]
  }
  if {!$delays} break
  estimate_parasitics -placement
  sta::find_timing -full_update
  set register_latency [mean_clock_arrival clk slow]
}

# ----------------------------------------------------------------------------
# Legal placement and report
# ----------------------------------------------------------------------------

detailed_placement
estimate_parasitics -placement
sta::find_timing -full_update
set target [branch_mean $ungated]
set worst 0.0
foreach gate $gates {
  set mean [branch_mean [dict get $members $gate]]
  set worst [expr {max($worst, abs($mean - $target))}]
  puts [format "clock: branch %-52s %.3f -> %.3f ns" \
    [string map {\\ {} .u_cell {}} [$gate getName]] [dict get $start_means $gate] $mean]
}
puts [format "clock: %d delay cells, ungated registers at %.3f ns, largest branch offset %.3f ns" \
  $inserted $target $worst]
set register_latency [mean_clock_arrival clk slow]
foreach inst [macro_insts] {
  puts [format "clock: %-40s advance %.3f ns" [$inst getName] \
    [expr {$register_latency - [pin_arrival [get_pins [$inst getName]/A_CLK]]}]]
}
