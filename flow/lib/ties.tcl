# ============================================================================
# ties.tcl : shared tie cells near their loads
# ============================================================================

# Every kit flop has a reset pin, so each flop without a reset holds
# RESET_B high through a tie cell. One tie drives up to the Liberty
# fanout limit of pins. Before placement the loads are grouped by
# instance name, which keeps the bits of one register together; once
# placed they are grouped by location and each tie sits at its group's
# centre, for the detailed placer to legalize.

# Loads of every tie of the master, which are disconnected. A tie that
# also drives a port keeps it, since scan stitching takes the scan
# outputs from there.
proc tie_loads {master} {
  set loads {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    set keep 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [set net [$iterm getNet]] eq "NULL"} continue
      foreach load [$net getITerms] {
        if {![$load isOutputSignal]} {
          lappend loads $load
          $load disconnect
        }
      }
      if {[llength [$net getBTerms]]} {
        set keep 1
      } else {
        odb::dbNet_destroy $net
      }
    }
    if {!$keep} {
      odb::dbInst_destroy $inst
    }
  }
  return $loads
}

proc load_centre {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Groups of at most per_tie loads. Placed loads are swept in horizontal
# bands, serpentine inside each band, and a group also closes at a gap
# wider than span.
proc tie_groups {loads per_tie band span} {
  set placed [expr {[llength $loads] && [[[lindex $loads 0] getInst] isPlaced]}]
  if {!$placed} {
    set keyed [lmap load $loads {list [[$load getInst] getName] $load}]
    set ordered [lmap item [lsort -dictionary -index 0 $keyed] {lindex $item 1}]
    set groups {}
    for {set i 0} {$i < [llength $ordered]} {incr i $per_tie} {
      lappend groups [lrange $ordered $i [expr {$i + $per_tie - 1}]]
    }
    return $groups
  }

  set keyed {}
  foreach load $loads {
    lassign [load_centre $load] x y
    set row [expr {int($y / $band)}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $load $x $y]
  }
  set groups {}
  set group {}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lassign $item row key load x y
    if {[llength $group]} {
      set dx [expr {abs($x - $first_x)}]
      set dy [expr {abs($y - $first_y)}]
      if {[llength $group] == $per_tie || $dx + $dy > $span} {
        lappend groups $group
        set group {}
      }
    }
    if {![llength $group]} {
      set first_x $x
      set first_y $y
    }
    lappend group $load
  }
  if {[llength $group]} {
    lappend groups $group
  }
  return $groups
}

proc share_ties {master pin prefix {per_tie 8} {band 30.24} {span 120.0}} {
  set cell [[ord::get_db] findMaster $master]
  set loads [tie_loads $master]
  set index 0
  set count 0
  foreach group [tie_groups $loads $per_tie $band $span] {
    while {[[block] findInst ${prefix}_$index] ne "NULL"} {
      incr index
    }
    set inst [odb::dbInst_create [block] $cell ${prefix}_$index]
    set net [odb::dbNet_create [block] ${prefix}_${index}_net]
    [$inst findITerm $pin] connect $net
    set sum_x 0.0
    set sum_y 0.0
    foreach load $group {
      $load connect $net
      lassign [load_centre $load] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    if {[[[lindex $group 0] getInst] isPlaced]} {
      set size [llength $group]
      $inst setLocation [dbu [expr {$sum_x / $size}]] [dbu [expr {$sum_y / $size}]]
      $inst setPlacementStatus PLACED
    }
    incr index
    incr count
  }
  return [list [llength $loads] $count]
}
