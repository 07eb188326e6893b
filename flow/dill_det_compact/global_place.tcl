# ============================================================================
# global_place.tcl : dill_det_compact metric port registers to their channel
# ============================================================================

# Sourced by the global placement stage after global_placement. The
# metric unit broadcasts each write word to the pending_data registers of
# all four metric ports, so the placer pulls the ports of the engines
# beside the corridor together. On the first two trials 46 registers of
# engines 0 and 2 lay in the cm_ram channel of engines 1 and 3, and their
# nets crossed that channel's mouth twice, where global routing overflowed
# (records 21 and 22). Each metric port cell found in another engine's
# cm_ram channel is mirrored about the corridor into its own channel, at
# the same x, next to its own SRAM pins.

# ----------------------------------------------------------------------------
# cm_ram channels
# ----------------------------------------------------------------------------

set channels [dict create]
foreach engine {0 1 2 3} {
  set boxes {}
  foreach inst [macro_insts] {
    if {[string match "u_engine$engine.u_metric_port.*" [$inst getName]]} {
      lappend boxes [$inst getBBox]
    }
  }
  if {[llength $boxes] != 2} {
    error "global_place: engine $engine has [llength $boxes] cm_ram macros"
  }
  lassign [lsort -command {apply {{a b} {expr {[$a yMin] - [$b yMin]}}}} $boxes] lower upper
  dict set channels $engine [list [expr {min([$lower xMin], [$upper xMin])}] [$lower yMax] \
    [expr {max([$lower xMax], [$upper xMax])}] [$upper yMin]]
}

proc channel_of {x y} {
  global channels
  dict for {engine box} $channels {
    lassign $box x_low y_low x_high y_high
    if {$x >= $x_low && $x < $x_high && $y >= $y_low && $y < $y_high} {
      return $engine
    }
  }
  return ""
}

# ----------------------------------------------------------------------------
# Cells in another engine's channel
# ----------------------------------------------------------------------------

# The register's data input is driven by a mux of its own, which moves
# with it when it stands in the same channel.
proc mirror {inst own other} {
  global channels
  lassign [dict get $channels $own] - own_low - own_high
  lassign [dict get $channels $other] - other_low - other_high
  lassign [$inst getLocation] x y
  set height [[$inst getMaster] getHeight]
  set axis [expr {$own_low + $other_high}]
  set new_y [expr {min(max($axis - $y - $height, $own_low), $own_high - $height)}]
  $inst setLocation $x $new_y
}

set moved 0
foreach inst [[block] getInsts] {
  if {![regexp {^u_engine(\d)\.u_metric_port\.} [$inst getName] -> own]} continue
  set box [$inst getBBox]
  set other [channel_of [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {$other eq "" || $other == $own} continue
  mirror $inst $own $other
  incr moved
  set data [$inst findITerm D]
  if {$data eq "NULL" || [$data getNet] eq "NULL"} continue
  foreach iterm [[$data getNet] getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    set driver_box [$driver getBBox]
    set driver_channel [channel_of [expr {([$driver_box xMin] + [$driver_box xMax]) / 2}] \
      [expr {([$driver_box yMin] + [$driver_box yMax]) / 2}]]
    if {$driver_channel eq $other && ![[$driver getMaster] isBlock]} {
      mirror $driver $own $other
      incr moved
    }
  }
}
puts "global_place: $moved metric port cells mirrored into their own cm_ram channel"
