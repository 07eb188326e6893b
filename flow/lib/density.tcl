# ============================================================================
# density.tcl : placed cell density by region and by bin
# ============================================================================
# usage: DENSITY_STAGE=4_place DENSITY_OUT=FILE openroad -exit -no_init flow/lib/density.tcl

source flow/lib/common.tcl
read_lefs
read_db $build_dir/$::env(DENSITY_STAGE).odb
set output $::env(DENSITY_OUT)

# ----------------------------------------------------------------------------
# Free rows and placed cells
# ----------------------------------------------------------------------------

# Row sites are the free area; each standard cell counts at its centre.
set rows {}
foreach row [[block] getRows] {
  set box [$row getBBox]
  lappend rows [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
set cells {}
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
  set box [$inst getBBox]
  set engine -
  regexp {^u_engine(\d)\.} [$inst getName] -> engine
  lappend cells [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [microns [expr {([$box yMin] + [$box yMax]) / 2}]] \
    [expr {[microns [$box getDX]] * [microns [$box getDY]]}] $engine]
}

proc row_area {x_low y_low x_high y_high} {
  global rows
  set area 0.0
  foreach row $rows {
    lassign $row rx_low ry_low rx_high ry_high
    set width  [expr {min($x_high, $rx_high) - max($x_low, $rx_low)}]
    set height [expr {min($y_high, $ry_high) - max($y_low, $ry_low)}]
    if {$width > 0 && $height > 0} {
      set area [expr {$area + $width * $height}]
    }
  }
  return $area
}

proc cell_area {x_low y_low x_high y_high} {
  global cells
  set area 0.0
  foreach cell $cells {
    lassign $cell x y cell_area
    if {$x >= $x_low && $x < $x_high && $y >= $y_low && $y < $y_high} {
      set area [expr {$area + $cell_area}]
    }
  }
  return $area
}

# Engine cells in a region, as "engine:count" for each engine present
proc engine_cells {x_low y_low x_high y_high} {
  global cells
  set counts [dict create]
  foreach cell $cells {
    lassign $cell x y cell_area engine
    if {$engine ne "-" && $x >= $x_low && $x < $x_high && $y >= $y_low && $y < $y_high} {
      dict incr counts $engine
    }
  }
  return [join [lmap engine [lsort [dict keys $counts]] {string cat $engine : [dict get $counts $engine]}] " "]
}

# ----------------------------------------------------------------------------
# Regions between the macro fields
# ----------------------------------------------------------------------------

set core [[block] getCoreArea]
set core_llx [microns [$core xMin]]
set core_lly [microns [$core yMin]]
set core_urx [microns [$core xMax]]
set core_ury [microns [$core yMax]]
set centre [expr {($core_llx + $core_urx) / 2.0}]

set west_edge $core_llx
set east_edge $core_urx
set fields {west {} east {}}
foreach inst [macro_insts] {
  set box [$inst getBBox]
  set entry [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  if {[microns [$box xMin]] < $centre} {
    set west_edge [expr {max($west_edge, [microns [$box xMax]])}]
    dict lappend fields west $entry
  } else {
    set east_edge [expr {min($east_edge, [microns [$box xMin]])}]
    dict lappend fields east $entry
  }
}

set regions {}
foreach side {west east} {
  set boxes [lsort -real -index 1 [dict get $fields $side]]
  set x_low  [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
  set x_high [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
  set previous $core_lly
  set index 0
  foreach box $boxes {
    set y_low [lindex $box 1]
    if {$y_low - $previous > 10.0} {
      lappend regions [format "%s gap %d (y %.0f-%.0f)" $side $index $previous $y_low] \
        [list $x_low $previous $x_high $y_low]
      incr index
    }
    set previous [lindex $box 3]
  }
  if {$core_ury - $previous > 10.0} {
    lappend regions [format "%s gap %d (y %.0f-%.0f)" $side $index $previous $core_ury] \
      [list $x_low $previous $x_high $core_ury]
  }
}
set band [expr {($core_ury - $core_lly) / 4.0}]
foreach {name y_low y_high} [list "spine north quarter" [expr {$core_ury - $band}] $core_ury \
    "spine upper middle" [expr {$core_lly + 2 * $band}] [expr {$core_ury - $band}] \
    "spine lower middle" [expr {$core_lly + $band}] [expr {$core_lly + 2 * $band}] \
    "spine south quarter" $core_lly [expr {$core_lly + $band}]] {
  lappend regions $name [list $west_edge $y_low $east_edge $y_high]
}

set channel [open $output w]
puts $channel [format "density %s: spine %.1f um wide (x %.1f to %.1f)" $::env(DENSITY_STAGE) \
  [expr {$east_edge - $west_edge}] $west_edge $east_edge]
puts $channel [format "%-32s %12s %12s %8s  %s" region "free um2" "cells um2" density "engine cells"]
set free_total 0.0
set cell_total 0.0
foreach {name box} $regions {
  set free [row_area {*}$box]
  set used [cell_area {*}$box]
  puts $channel [format "%-32s %12.0f %12.0f %7.1f%%  %s" $name $free $used \
    [expr {$free > 0 ? 100.0 * $used / $free : 0.0}] [engine_cells {*}$box]]
}
set free [row_area $core_llx $core_lly $core_urx $core_ury]
set used [cell_area $core_llx $core_lly $core_urx $core_ury]
puts $channel [format "%-32s %12.0f %12.0f %7.1f%%" "whole core" $free $used [expr {100.0 * $used / $free}]]

# ----------------------------------------------------------------------------
# Bins
# ----------------------------------------------------------------------------

# A grid of 12 by 8 bins, north row first; a bin without rows reads "--".
set columns 12
set lines 8
set bin_x [expr {($core_urx - $core_llx) / $columns}]
set bin_y [expr {($core_ury - $core_lly) / $lines}]
puts $channel ""
puts $channel [format "bins of %.0f x %.0f um, density in %% of free rows" $bin_x $bin_y]
for {set line [expr {$lines - 1}]} {$line >= 0} {incr line -1} {
  set text ""
  for {set column 0} {$column < $columns} {incr column} {
    set box [list [expr {$core_llx + $column * $bin_x}] [expr {$core_lly + $line * $bin_y}] \
      [expr {$core_llx + ($column + 1) * $bin_x}] [expr {$core_lly + ($line + 1) * $bin_y}]]
    set free [row_area {*}$box]
    if {$free < 0.05 * $bin_x * $bin_y} {
      append text [format "%5s" --]
    } else {
      append text [format "%5.0f" [expr {100.0 * [cell_area {*}$box] / $free}]]
    }
  }
  puts $channel $text
}
close $channel
