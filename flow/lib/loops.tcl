# ============================================================================
# loops.tcl : recursion loop boxes and hold cells outside them
# ============================================================================

# Each recursion's add-compare-select loop ends on its state register. The
# forward state is the low 24 bits of alpha_data, the ones with an enable,
# and the backward state is out_beta.
set loop_registers {
  forward  u_forward.alpha_data*E_P*
  backward u_backward.out_beta*
  training u_training.state*
}
set loop_margin 5.0

# Worst setup slack of each loop, and the box of the cells on its paths
proc report_loops {when {prefix eco}} {
  global loop_registers loop_margin
  set boxes {}
  foreach engine {0 1 2 3} {
    foreach {recursion pattern} $loop_registers {
      set pins [get_pins u_engine$engine.$pattern/D]
      set paths [find_timing_paths -to $pins -path_delay max -group_path_count [llength $pins] \
        -endpoint_path_count 1]
      set slack 1e30
      lassign {1e30 1e30 -1e30 -1e30} x_low y_low x_high y_high
      foreach path_end $paths {
        set slack [expr {min($slack, [$path_end slack] * 1e9)}]
        foreach pin [[$path_end path] pins] {
          if {[get_property $pin is_register_clock]} break
          if {[$pin is_top_level_port]} continue
          set box [[sta::sta_to_db_inst [$pin instance]] getBBox]
          set x_low  [expr {min($x_low, [$box xMin])}]
          set y_low  [expr {min($y_low, [$box yMin])}]
          set x_high [expr {max($x_high, [$box xMax])}]
          set y_high [expr {max($y_high, [$box yMax])}]
        }
      }
      set box [list [expr {[microns $x_low] - $loop_margin}] [expr {[microns $y_low] - $loop_margin}] \
        [expr {[microns $x_high] + $loop_margin}] [expr {[microns $y_high] + $loop_margin}]]
      puts [format "%s: loop %s u_engine%d.%s setup WNS %.3f ns, box %.1f %.1f %.1f %.1f" \
        $prefix $when $engine $recursion $slack {*}$box]
      lappend boxes $box
    }
  }
  return $boxes
}

proc in_loop_box {inst} {
  global loop_boxes
  lassign [$inst getLocation] x y
  foreach box $loop_boxes {
    lassign $box x_low y_low x_high y_high
    if {[microns $x] >= $x_low && [microns $x] <= $x_high && [microns $y] >= $y_low && [microns $y] <= $y_high} {
      return 1
    }
  }
  return 0
}

# ----------------------------------------------------------------------------
# Hold cells outside the loops
# ----------------------------------------------------------------------------

proc inst_names {} {
  set names [dict create]
  foreach inst [[block] getInsts] {
    dict set names [$inst getName] 1
  }
  return $names
}

proc insts_added {names} {
  set added {}
  foreach inst [[block] getInsts] {
    if {![dict exists $names [$inst getName]]} {
      lappend added $inst
    }
  }
  return $added
}

# Cells of the list that stand in a loop box are legalized again with the
# boxes blocked and every other cell locked, so that they move to the
# nearest free sites outside the loops and nothing else moves.
proc place_outside_loops {insts boxes prefix} {
  global loop_boxes
  set loop_boxes $boxes
  set inside [dict create]
  foreach inst $insts {
    if {[in_loop_box $inst]} {
      dict set inside [$inst getName] 1
    }
  }
  if {[dict size $inside]} {
    set locked {}
    foreach inst [[block] getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $inside [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    set blockages {}
    foreach box $boxes {
      lassign [lmap value $box {dbu $value}] x_low y_low x_high y_high
      lappend blockages [odb::dbBlockage_create [block] $x_low $y_low $x_high $y_high]
    }
    detailed_placement
    foreach blockage $blockages {
      odb::dbBlockage_destroy $blockage
    }
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
  }
  set left 0
  foreach inst $insts {
    incr left [in_loop_box $inst]
  }
  puts "$prefix: [llength $insts] hold cells, [dict size $inside] in a loop box moved out, $left left inside"
}
