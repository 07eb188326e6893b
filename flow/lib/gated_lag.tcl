# ============================================================================
# gated_lag.tcl : gated branches delayed towards the ungated registers
# ============================================================================

# Sourced by flow/lib/clock_tree.tcl once the trees are built, when the
# block's clock.tcl sets gated_lag (ns). It uses is_tree_cell, is_register
# and pin_arrival of flow/lib/clock_procs.tcl, clock_root of flow/lib/common.tcl and
# net_driver of flow/lib/scan.tcl.
#
# The tree builder balances a gate's branch against the free registers
# coarsely. On the tree stage of record 31's derivative, the 8,160 clk
# registers behind clock gates came 0.46 ns on average before the 2,369
# ungated ones on the placement estimate, so the register mean lay among
# the gated registers, and the ungated registers on port paths (scan chain
# ends among them) lay up to 0.65 ns after it on sign-off's extraction,
# where 0.5 ns is allowed. Buffers are added between each gate and its
# branch's root buffer, one a round at the gate, until the branch's mean
# arrival is within gated_lag of the ungated registers' mean arrival or
# has passed it.

# Register clock pins below a net, through tree buffers
proc gated_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[is_tree_cell $inst]} {
      set output [$inst findITerm X]
      if {[$output getNet] ne "NULL"} {
        lappend sinks {*}[gated_sinks [$output getNet]]
      }
    } else {
      lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $sinks
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [pin_arrival [get_pins $pin]]}]
  }
  return [expr {$sum / max(1, [llength $pins])}]
}

# Gates of clock whose output drives one tree buffer: {gate root sinks}
proc gated_branches {clock} {
  set branches {}
  foreach inst [[block] getInsts] {
    if {![string match sg13g2_*lgcp* [[$inst getMaster] getName]]} continue
    if {[clock_root [$inst findITerm CLK]] ne $clock} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} continue
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend loads [$iterm getInst]
      }
    }
    if {[llength $loads] != 1 || ![is_tree_cell [lindex $loads 0]]} continue
    lappend branches [list $inst [lindex $loads 0] [gated_sinks $net]]
  }
  return $branches
}

# Clock pins of the registers of clock that no gate serves
proc ungated_sinks {clock} {
  set pins {}
  foreach inst [[block] getInsts] {
    if {![is_register $inst]} continue
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    if {[clock_root $iterm] ne $clock} continue
    set gated 0
    set net [$iterm getNet]
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
      set driver [net_driver $net]
      if {$driver eq ""} break
      set source [$driver getInst]
      if {[string match sg13g2_*lgcp* [[$source getMaster] getName]]} {
        set gated 1
        break
      }
      set net [[$source findITerm A] getNet]
    }
    if {!$gated} {
      lappend pins "[$inst getName]/CLK"
    }
  }
  return $pins
}

proc delay_gated_branches {clock lag cell} {
  sta::find_timing -full_update
  set free [ungated_sinks $clock]
  set free_mean [mean_arrival $free]
  set branches [gated_branches $clock]
  puts [format "clock: %d ungated %s registers, mean %.3f ns; %d gated branches" \
    [llength $free] $clock $free_mean [llength $branches]]
  set added 0
  set open [dict create]
  foreach branch $branches {
    dict set open [[lindex $branch 0] getName] $branch
  }
  for {set round 1} {$round <= 8 && [dict size $open]} {incr round} {
    set inserted {}
    dict for {name branch} $open {
      lassign $branch gate root sinks
      set mean [mean_arrival $sinks]
      dict set open $name [list $gate $root $sinks $mean]
      if {$free_mean - $mean <= $lag} {
        dict unset open $name
        continue
      }
      lassign [$gate getLocation] x y
      regsub -all {[^A-Za-z0-9_]} $name _ base_name
      insert_buffer -buffer_cell $cell -load_pins [get_pins [$root getName]/A] \
        -location [list [microns $x] [microns $y]] \
        -buffer_name "${base_name}_lag$round" -net_name "${base_name}_lag$round"
      lappend inserted $name
      incr added
    }
    if {![llength $inserted]} break
    detailed_placement
    estimate_parasitics -placement
    sta::find_timing -full_update
    # A branch that a buffer has carried past the ungated mean by more
    # than the buffer's worth is not given another.
    foreach name $inserted {
      lassign [dict get $open $name] gate root sinks before
      set after [mean_arrival $sinks]
      if {$after > $free_mean || $free_mean - $after <= $lag} {
        dict unset open $name
      }
    }
  }
  foreach branch [gated_branches $clock] {
    lassign $branch gate root sinks
    puts [format "clock: gated branch %-45s %4d registers, mean %.3f ns" [$gate getName] [llength $sinks] [mean_arrival $sinks]]
  }
  puts "clock: $added buffers added between clock gates and their branches"
}
