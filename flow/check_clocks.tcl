# ============================================================================
# check_clocks.tcl : clock latency, skew and the early SRAM branch
# ============================================================================

# CHECK_DESIGN names the database, CHECK_CORNER the corner (slow or fast),
# and CHECK_SPEF, if set, its extracted parasitics; without it the wires
# are estimated from placement, or from the global route where
# CHECK_PARASITICS is global_routing.

source flow/lib/common.tcl

set design_file $::env(CHECK_DESIGN)
set corner      $::env(CHECK_CORNER)
set failures    0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

require_files [list $design_file {*}[expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]]
read_kit [set ${corner}_libs]
read_routed $design_file
source $platform_dir/setRC.tcl
if {[info exists ::env(CHECK_SPEF)]} {
  read_spef $::env(CHECK_SPEF)
} elseif {[info exists ::env(CHECK_PARASITICS)] && $::env(CHECK_PARASITICS) eq "global_routing"} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Register latency and skew per clock
# ----------------------------------------------------------------------------

# The early SRAM advance is counted against the mean latency of the
# registers, which the port budgets also use.
set macro_masters_found [lsort -unique [lmap inst [macro_insts] {[$inst getMaster] getName}]]
set latencies [::clock_arrival::latencies $macro_masters_found]
set means [dict create]
foreach clock {clk sample_clk} {
  if {![dict exists $latencies $clock]} {
    fail "$clock reaches no register through a propagated tree"
    continue
  }
  set values {}
  dict for {pin corners} [dict get $latencies $clock] {
    dict for {name seconds} $corners {
      lappend values [expr {$seconds * 1e9}]
    }
  }
  set count [llength $values]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
  dict set means $clock $mean
  puts [format "clock %-10s %s: %5d registers, insertion %.3f / %.3f / %.3f ns (min / mean / max), skew %.3f ns" \
    $clock $corner $count $low $mean $high [expr {$high - $low}]]
  if {$mean <= 0.0} {
    fail "$clock has no insertion delay: the tree is not built"
  }
}

# ----------------------------------------------------------------------------
# Fanout of the tree
# ----------------------------------------------------------------------------

# The Liberty fanout limit of 8 holds on clock nets as well. Sign-off's
# electrical check counts antenna diodes as capacitance, not as fanout, so
# they are left out here too.
set widest 0
set clock_nets 0
foreach net [[block] getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  incr clock_nets
  set diodes 0
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} {
      incr diodes
    }
  }
  set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1 - $diodes}]
  set widest [expr {max($widest, $loads)}]
  if {$loads > 8} {
    fail "clock net [$net getName] drives $loads pins"
  }
}
puts "clock nets: $clock_nets, largest fanout $widest"

# ----------------------------------------------------------------------------
# Early SRAM branch
# ----------------------------------------------------------------------------

# The advance is held to the block's window at each corner that
# advance_windows names, or to the macro's own window where sram_windows
# gives one (flow/BLOCK/setup.tcl gives their derivation).
proc advance_window {inst corner} {
  global advance_windows sram_windows
  if {[info exists sram_windows] && [dict exists $sram_windows $inst $corner]} {
    return [dict get $sram_windows $inst $corner]
  }
  if {[dict exists $advance_windows $corner]} {
    return [dict get $advance_windows $corner]
  }
  return {}
}

set advances {}
foreach inst [macro_insts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {A_CLK B_CLK}} continue
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $arrival clk]} {
      fail "[get_full_name $pin] is not clocked by clk"
      continue
    }
    set latency [expr {[lindex [dict values [dict get $arrival clk]] 0] * 1e9}]
    if {![dict exists $means clk]} continue
    set advance [expr {[dict get $means clk] - $latency}]
    lappend advances $advance
    puts [format "sram  %-44s %s latency %.3f ns, advance %.3f ns" \
      [get_full_name $pin] $corner $latency $advance]
    set window [advance_window [$inst getName] $corner]
    if {[llength $window]} {
      lassign $window low high
      if {$advance < $low || $advance > $high} {
        fail [format "%s advance %.3f ns outside %.2f to %.2f ns" [get_full_name $pin] $advance $low $high]
      }
    }
  }
}
if {[llength $advances]} {
  puts [format "sram  advance %s: %.3f to %.3f ns over %d clock pins" $corner \
    [tcl::mathfunc::min {*}$advances] [tcl::mathfunc::max {*}$advances] [llength $advances]]
} else {
  fail "no SRAM clock pin found"
}

# ----------------------------------------------------------------------------
# SRAM input hold
# ----------------------------------------------------------------------------

set sram_inputs {}
foreach inst [macro_insts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {A_CLK B_CLK} && [$iterm getNet] ne "NULL"} {
      lappend sram_inputs [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
}
set paths [find_timing_paths -path_delay min -to $sram_inputs -group_path_count 1 -endpoint_path_count 1]
if {![llength $paths]} {
  fail "no hold check reaches an SRAM input"
} else {
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  puts [format "sram  input hold %s: worst slack %.3f ns at %s" $corner $slack \
    [get_full_name [get_property $path endpoint]]]
  if {$slack < 0.0} {
    fail [format "SRAM input hold slack %.3f ns at %s" $slack $corner]
  }
}

# ----------------------------------------------------------------------------
# SRAM paths per macro
# ----------------------------------------------------------------------------

# Worst slack into each macro's inputs (setup and hold) and from its clock
# pins (read), from which its advance window is derived.
proc worst_slack {delay args} {
  set paths [find_timing_paths -path_delay $delay {*}$args -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} {
    return "none"
  }
  return [format %.3f [get_property [lindex $paths 0] slack]]
}

foreach inst [macro_insts] {
  set name [$inst getName]
  set inputs {}
  set clocks {}
  foreach iterm [$inst getITerms] {
    set terminal [[$iterm getMTerm] getName]
    if {$terminal in {A_CLK B_CLK}} {
      lappend clocks [get_pins $name/$terminal]
    } elseif {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [get_pins $name/$terminal]
    }
  }
  puts [format "sram  paths %-36s %s input setup %s ns, input hold %s ns, read setup %s ns" $name $corner \
    [worst_slack max -to $inputs] [worst_slack min -to $inputs] [worst_slack max -from $clocks]]
}

if {$failures} {
  puts "check_clocks: $failures failures"
  exit 1
}
puts "check_clocks: $corner passed"
