# ============================================================================
# clock.tcl : dill_det clock trees and the early SRAM branch
# ============================================================================

# Sourced by the clock tree stage on 4_place.odb, after load_stage.

set clock_buffers    {sg13g2_buf_8 sg13g2_buf_16}
set clock_root_cell  sg13g2_buf_16
set leaf_cluster     8
set buffer_distance  100.0

# The SRAM clock pins are clocked this much ahead of the registers at the
# slow corner: 1.08 ns data hold, plus 0.06 ns of uncertainty and OCV, less
# 0.32 ns of flop clock to output, rounded up.
set sram_advance     1.0

# Delay of the SRAM's own branch buffer, which comes after the tree net.
set branch_delay     0.35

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
# Register trees, one per clock
# ----------------------------------------------------------------------------

# Liberty's fanout limit of 8 binds the tree too, so leaves hold 8 sinks.

clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_cell \
  -sink_clustering_enable -sink_clustering_size $leaf_cluster \
  -sink_clustering_max_diameter 60 -distance_between_buffers $buffer_distance \
  -apply_ndr none
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Early SRAM branch
# ----------------------------------------------------------------------------

# Mean latency of the clk registers, from the procedure in /opt/signoff/sdc.tcl that the SDC
# port budgets also use.
set ::clock_tree_built 1
set register_latency [mean_clock_arrival clk]
set target [expr {$register_latency - $sram_advance - $branch_delay}]

# Each SRAM hangs on the tree net nearest to it whose arrival is closest to
# the target, through a buffer of its own placed at its clock pins.
proc tree_nets {clock} {
  set nets {}
  foreach net [[block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [net_driver $net]
    if {$driver eq "" || ![string match *buf* [[[$driver getInst] getMaster] getName]]} continue
    lappend nets $net
  }
  return $nets
}

# Latest rising clock arrival at a pin, in ns
proc pin_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set latest 0.0
  dict for {key seconds} [::clock_arrival::edges $vertex rise max] {
    set latest [expr {max($latest, $seconds * 1e9)}]
  }
  return $latest
}

proc net_arrival {net} {
  set driver [net_driver $net]
  return [pin_arrival [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]]
}

set candidates [tree_nets clk]
foreach {iterm old_net} $sram_clock_pins {
  set inst [$iterm getInst]
  set box [$inst getBBox]
  set best ""
  set best_cost 1e30
  foreach net $candidates {
    set driver [net_driver $net]
    set dbox [[$driver getInst] getBBox]
    set distance [microns [expr {abs([$dbox xMin] - [$box xMin]) + abs([$dbox yMin] - [$box yMin])}]]
    set cost [expr {abs([net_arrival $net] - $target) * 1000.0 + $distance}]
    if {$cost < $best_cost} {
      set best $net
      set best_cost $cost
    }
  }
  $iterm connect $best
}

# One buffer per SRAM at its clock pins keeps the branch's wire off the
# leaf level, then the tree is legalized with the rest.
estimate_parasitics -placement
foreach inst [macro_insts] {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {A_CLK B_CLK}} {
      lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
  insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins \
    -buffer_name "[$inst getName]_clock_branch" -net_name "[$inst getName]_clock"
}
detailed_placement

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
