# ============================================================================
# clock_slew.tcl : worst clock pin slew by leaf kind
# ============================================================================

# SLEW_DESIGN names the database, SLEW_CORNER the corner (slow, typ or
# fast) and SLEW_SPEF, if set, its extracted parasitics; without it the
# wires are estimated from placement.

source flow/lib/common.tcl
source flow/lib/scan.tcl

set design_file $::env(SLEW_DESIGN)
set corner      $::env(SLEW_CORNER)
set spef        [expr {[info exists ::env(SLEW_SPEF)] ? $::env(SLEW_SPEF) : ""}]

require_files [list $design_file {*}$spef]
if {$corner eq "typ"} {
  read_kit [corner_libs typ_1p20V_25C typ_1p20V_25C]
} else {
  read_kit [set ${corner}_libs]
}
read_routed $design_file
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer Metal4
if {$spef ne ""} {
  read_spef $spef
  set parasitics extracted
} else {
  estimate_parasitics -placement
  set parasitics placement
}

# ----------------------------------------------------------------------------
# Leaf kinds
# ----------------------------------------------------------------------------

# A sink is sorted by its own cell and by the cell that drives its net:
# SRAM clock pins, clock gates, and registers on register leaves, on
# leaves behind a clock gate, or straight on a branch net.
proc leaf_kind {iterm} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    return "SRAM branch"
  }
  if {[string match sg13g2_*lgcp* $master]} {
    return "clock gate"
  }
  if {[string match clkload* [$inst getName]]} {
    return "tree dummy load"
  }
  if {[string match sg13g2_buf_* $master]} {
    return "tree buffer"
  }
  set net [$iterm getNet]
  set branch 0
  foreach other [$net getITerms] {
    if {$other eq $iterm || ![$other isInputSignal]} continue
    set other_inst [$other getInst]
    if {[string match sg13g2_buf_* [[$other_inst getMaster] getName]] && ![string match clkload* [$other_inst getName]]} {
      set branch 1
    }
  }
  if {$branch} {
    return "register on branch net"
  }
  set source [tree_source_cell $net]
  if {[string match sg13g2_*lgcp* $source]} {
    return "register, gated leaf"
  }
  return "register leaf"
}

# Master of the first cell above a net that is not a tree buffer
proc tree_source_cell {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return port
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set master [[[$driver getInst] getMaster] getName]
    if {![string match sg13g2_buf_* $master]} {
      return $master
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

# sign-off's clock transition limit at the typical corner
set slew_limit 0.150
set worst [dict create]
set counts [dict create]
set over [dict create]
foreach net [[block] getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set pin [get_pins [string map {\\ {}} $name]]
    if {$pin eq ""} continue
    set slew [expr {[get_property $pin slew_max] * 1.0}]
    set kind [leaf_kind $iterm]
    dict incr counts $kind
    dict incr over $kind [expr {$slew > $slew_limit}]
    if {![dict exists $worst $kind] || $slew > [lindex [dict get $worst $kind] 0]} {
      dict set worst $kind [list $slew $name]
    }
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

puts "clock_slew: [file tail $design_file] $corner ($parasitics)"
foreach kind [lsort [dict keys $worst]] {
  lassign [dict get $worst $kind] slew name
  puts [format "clock_slew: %-24s %6d pins, %4d over %.0f ps, worst %5.0f ps at %s" $kind [dict get $counts $kind] \
    [dict get $over $kind] [expr {$slew_limit * 1000}] [expr {$slew * 1000}] $name]
}
