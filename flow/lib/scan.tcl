# ============================================================================
# scan.tcl : scan chains stitched by placement
# ============================================================================

# Each clock domain gets its own chains, so that no chain crosses a domain
# and no lockup latch is needed. A synchronizer's first stage is always
# followed by the flop that it feeds, so that no chain ends on it and its
# output loads nothing but the next stage.

proc scan_pin {inst name} {
  set iterm [$inst findITerm $name]
  if {$iterm eq "NULL"} {
    error "scan: [$inst getName] has no pin $name"
  }
  return $iterm
}

proc output_net {inst} {
  set iterm [scan_pin $inst Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

proc port_net {name} {
  set bterm [[block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] $name]
    $bterm connect $net
  }
  return $net
}

# The flop that a first stage feeds, through at most a clear or enable
# gate of single fanout; empty if the stage feeds anything else.
proc next_flop {inst member} {
  set net [output_net $inst]
  for {set depth 0} {$depth < 3} {incr depth} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1 || [llength [$net getBTerms]]} {
      return ""
    }
    set load [[lindex $loads 0] getInst]
    if {[dict exists $member $load]} {
      return $load
    }
    set outputs {}
    foreach iterm [$load getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend outputs $iterm
      }
    }
    if {[llength $outputs] != 1} {
      return ""
    }
    set net [[lindex $outputs 0] getNet]
  }
  return ""
}

# Units of one or two flops in chain order: a first stage and its next.
proc scan_units {flops first_stage_pattern} {
  set taken [dict create]
  set units {}
  foreach inst $flops {
    dict set member $inst 1
  }
  foreach inst $flops {
    if {[dict exists $taken $inst]} continue
    if {![string match $first_stage_pattern [$inst getName]]} continue
    set next [next_flop $inst $member]
    if {$next eq "" || [dict exists $taken $next]} {
      error "scan: first stage [$inst getName] does not feed one flop alone"
    }
    dict set taken $inst 1
    dict set taken $next 1
    lappend units [list $inst $next]
  }
  foreach inst $flops {
    if {![dict exists $taken $inst]} {
      lappend units [list $inst]
    }
  }
  return $units
}

proc unit_location {unit} {
  set box [[lindex $unit 0] getBBox]
  return [list [microns [$box xMin]] [microns [$box yMin]]]
}

# Split the units into near-equal chains by sweeping the die in horizontal
# bands, serpentine inside each band, so that each chain stays local.
proc order_units {units count band} {
  set keyed {}
  foreach unit $units {
    lassign [unit_location $unit] x y
    set row [expr {int($y / $band)}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $unit]
  }
  set ordered [lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $item 2}]

  set total 0
  foreach unit $ordered {
    incr total [llength $unit]
  }
  set chains {}
  set chain {}
  set done 0
  foreach unit $ordered {
    lappend chain {*}$unit
    incr done [llength $unit]
    if {$done >= round(double($total) * ([llength $chains] + 1) / $count)} {
      lappend chains $chain
      set chain {}
    }
  }
  if {[llength $chain]} {
    lappend chains $chain
  }
  return $chains
}

proc is_tie {inst} {
  return [expr {[[$inst getMaster] getName] in {sg13g2_tielo sg13g2_tiehi}}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Connect a scan output port, which the RTL ties low, to the chain's last
# flop: either the port itself or the buffer input that sees the constant.
proc connect_scan_out {name net} {
  set bterm [[block] findBTerm $name]
  set port_net [port_net $name]
  set driver [net_driver $port_net]

  # A constant net that kept the port's name would be merged with the
  # port again when the netlist is written.
  if {[$port_net getName] eq $name} {
    $port_net rename scan_out_constant
  }
  if {$driver ne "" && [is_tie [$driver getInst]]} {
    $bterm disconnect
    $bterm connect $net
    return
  }
  while {$driver ne ""} {
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL"} break
    set source [net_driver [$input getNet]]
    if {$source ne "" && [is_tie [$source getInst]]} {
      $input disconnect
      $input connect $net
      return
    }
    set driver $source
  }
  error "scan: $name is not driven by a constant"
}

# Synthesis ties every scan pin low. The ties are let go before placement,
# so that neither the placer nor the resizer sees one constant net with
# tens of thousands of loads; stitching connects the pins again.
proc release_scan_pins {flop_masters} {
  set tie_nets [dict create]
  foreach inst [[block] getInsts] {
    if {[is_tie $inst]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          dict set tie_nets [[$iterm getNet] getName] 1
        }
      }
    }
  }
  set released 0
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] ni $flop_masters} continue
    foreach pin {SCE SCD} {
      set iterm [scan_pin $inst $pin]
      set net [$iterm getNet]
      if {$net ne "NULL" && [dict exists $tie_nets [$net getName]]} {
        $iterm disconnect
        incr released
      }
    }
  }
  return $released
}

proc stitch_scan {domains enable flop_masters first_stage_pattern band} {
  set by_domain [dict create]
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] ni $flop_masters} continue
    set root [clock_root [scan_pin $inst CLK]]
    dict lappend by_domain $root $inst
  }
  foreach root [dict keys $by_domain] {
    if {![dict exists $domains $root]} {
      error "scan: [llength [dict get $by_domain $root]] flops on clock '$root', which has no chains"
    }
  }

  set enable_net [port_net $enable]
  set index 0
  set report {}
  dict for {root count} $domains {
    set units [scan_units [dict get $by_domain $root] $first_stage_pattern]
    foreach chain [order_units $units $count $band] {
      set previous [port_net "scan_in\[$index\]"]
      foreach inst $chain {
        foreach {pin net} [list SCE $enable_net SCD $previous] {
          set iterm [scan_pin $inst $pin]
          $iterm disconnect
          $iterm connect $net
        }
        set previous [output_net $inst]
      }
      connect_scan_out "scan_out\[$index\]" $previous
      lappend report [list $index $root [llength $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName]]
      incr index
    }
  }

  # Ties that drove a scan output now drive nothing
  foreach inst [[block] getInsts] {
    if {![is_tie $inst]} continue
    set loads 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [set net [$iterm getNet]] ne "NULL"} {
        set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
        if {!$loads} {
          odb::dbNet_destroy $net
        }
      }
    }
    if {!$loads} {
      odb::dbInst_destroy $inst
    }
  }
  return $report
}
