# ============================================================================
# clock_procs.tcl : clock tree cells and arrivals
# ============================================================================

# Sourced by flow/lib/clock_tree.tcl and flow/lib/port_registers.tcl; it
# uses net_driver of flow/lib/scan.tcl and the clock_arrival procedures of
# the SDC's /opt/signoff/sdc.tcl.

# The clock port or the clock gate that a clock net's tree starts from,
# through the tree's buffers
proc tree_source {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc is_tree_cell {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

proc is_register {inst} {
  return [string match sg13g2_*df* [[$inst getMaster] getName]]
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
