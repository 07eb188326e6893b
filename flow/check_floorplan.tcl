# ============================================================================
# check_floorplan.tcl : floorplan targets on a placed design
# ============================================================================
# usage: CHECK_DESIGN=DESIGN.odb (or .def) openroad -exit -no_init flow/check_floorplan.tcl

source flow/lib/common.tcl
set design_file $::env(CHECK_DESIGN)
if {[file extension $design_file] eq ".def"} {
  read_lef $tech_lef
  read_lef $cell_lef
  foreach lef $macro_lefs {
    read_lef $lef
  }
  read_def $design_file
} else {
  read_views
  read_db $design_file
}

set failures {}
proc fail {message} {
  lappend ::failures $message
}
proc note {message} {
  puts "check_floorplan: $message"
}

set utilization_tolerance 1.0
set aspect_tolerance      0.02
set corridor_tolerance    10.0

set die  [[block] getDieArea]
set core [[block] getCoreArea]
set die_width   [microns [$die dx]]
set die_height  [microns [$die dy]]
set core_width  [microns [$core dx]]
set core_height [microns [$core dy]]

# ----------------------------------------------------------------------------
# Utilization and outline
# ----------------------------------------------------------------------------

# The core is sized at the floorplan from the synthesized cells after scan,
# less the mapping buffers, which placement replaces, and plus the macros.
# Buffers and ties are left out here for the same reason.
set cell_area 0.0
set macro_area 0.0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match sg13g2_buf_* [$master getName]] && [$master getName] ni {sg13g2_tiehi sg13g2_tielo}} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set measured [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]

# A block with a fixed outline (core_rows, die_area_max) is held to it, and
# its utilization is reported only.
if {[info exists core_rows]} {
  note [format "utilization %.2f%% (fixed outline, not a target)" $measured]
  set rows [expr {round($core_height / $row_height)}]
  note [format "core %d rows (set %d), die %.0f um2 (at most %.0f)" $rows $core_rows \
    [expr {$die_width * $die_height}] $die_area_max]
  if {$rows != $core_rows || abs($core_height - $rows * $row_height) > 0.01} {
    fail [format "core height %.2f um is not %d rows" $core_height $core_rows]
  }
  if {$die_width * $die_height > $die_area_max} {
    fail [format "outline %.0f um2 is over %.0f um2" [expr {$die_width * $die_height}] $die_area_max]
  }
} else {
  note [format "utilization %.2f%% (target %.0f%% within %.1f points)" $measured [expr {100 * $utilization}] $utilization_tolerance]
  if {abs($measured - 100.0 * $utilization) > $utilization_tolerance} {
    fail [format "utilization %.2f%% is not %.0f%%" $measured [expr {100 * $utilization}]]
  }
}

set ratio [expr {$die_width / $die_height}]
note [format "outline %.2f x %.2f um, ratio %.3f" $die_width $die_height $ratio]
if {abs($ratio - $aspect) > $aspect * $aspect_tolerance} {
  fail [format "outline ratio %.3f is not %.2f" $ratio $aspect]
}

# ----------------------------------------------------------------------------
# Macro fields, orientation and channels
# ----------------------------------------------------------------------------

set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set fields [dict create]
foreach inst [macro_insts] {
  set name [$inst getName]
  set orient [$inst getOrient]
  set box [$inst getBBox]
  if {$orient ni {R0 MX MY R180}} {
    fail "macro $name is rotated ($orient)"
  }
  if {![regexp {(?:engine|llr_ram)_?(\d)} $name -> engine]} {
    fail "macro $name names no engine"
    continue
  }
  set west [expr {[$box xMax] < $centre_x}]
  set north [expr {[$box yMin] > $centre_y}]
  set expected_west [expr {$engine < 2}]
  set expected_north [expr {$engine % 2 == 0}]
  if {$west != $expected_west || $north != $expected_north} {
    fail "macro $name of engine $engine is in the wrong field"
  }
  if {($west && [$box xMin] != [$core xMin]) || (!$west && [$core xMax] - [$box xMax] >= [dbu 3.36])} {
    fail "macro $name is not against the core edge"
  }
  if {[$box xMin] % [dbu 0.48] || ([$box yMin] - [$core yMin]) % [dbu $row_height]} {
    fail "macro $name is off the placement grid"
  }
  dict lappend fields [expr {$west ? "west" : "east"}] [list [$box yMin] [$box yMax] $name $orient]
}

# Along each field from north to south, pin edges face each other across
# the channels and the corridor lies between backs.
dict for {side macros} $fields {
  set sorted [lsort -integer -decreasing -index 0 $macros]
  if {[llength $sorted] != 8} {
    fail "$side field holds [llength $sorted] macros, not 8"
    continue
  }
  set gaps {}
  for {set index 0} {$index < 7} {incr index} {
    lassign [lindex $sorted $index] upper_min upper_max upper upper_orient
    lassign [lindex $sorted [expr {$index + 1}]] lower_min lower_max lower lower_orient
    lappend gaps [microns [expr {$upper_min - $lower_max}]]
  }
  set pattern {south north south north south north south north}
  foreach item $sorted facing $pattern {
    lassign $item -> -> name orient
    set pins [expr {$orient in {R0 MY} ? "south" : "north"}]
    if {$pins ne $facing} {
      fail "macro $name has its pins $pins, not $facing"
    }
  }
  lassign $gaps channel_1 back_1 channel_2 corridor_gap channel_3 back_2 channel_4
  foreach channel [list $channel_1 $channel_2 $channel_3 $channel_4] {
    if {$channel < $channel_min} {
      fail [format "$side field has a %.1f um channel, below %.1f um" $channel $channel_min]
    }
  }
  if {abs($corridor_gap - $corridor) > $corridor_tolerance} {
    fail [format "$side corridor is %.1f um, not %.1f um" $corridor_gap $corridor]
  }
  note [format "$side field: channels %.1f %.1f %.1f %.1f um, corridor %.1f um" \
    $channel_1 $channel_2 $channel_3 $channel_4 $corridor_gap]
  dict set corridors $side [list [lindex $sorted 3 0] [lindex $sorted 4 1]]
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

set hard {}
foreach blockage [[block] getBlockages] {
  if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} {
    lappend hard [$blockage getBBox]
  }
}
foreach inst [macro_insts] {
  set box [$inst getBBox]
  set pin_south [expr {[$inst getOrient] in {R0 MY}}]
  set need_south [dbu [expr {$pin_south ? $pin_keepout : $edge_keepout}]]
  set need_north [dbu [expr {$pin_south ? $edge_keepout : $pin_keepout}]]
  set need_side [dbu $side_keepout]
  set covered 0
  foreach blockage $hard {
    if {[$blockage xMin] <= [$box xMin] - $need_side && [$blockage xMax] >= [$box xMax] + $need_side &&
        [$blockage yMin] <= [$box yMin] - $need_south && [$blockage yMax] >= [$box yMax] + $need_north} {
      set covered 1
    }
  }
  if {!$covered} {
    fail "macro [$inst getName] has no keep-out band"
  }
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

source flow/lib/pins.tcl
lassign [interface_pins $pin_document] north_groups west_pins

proc pin_box {name} {
  set bterm [[block] findBTerm $name]
  if {$bterm eq "NULL"} {
    return ""
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return $box
    }
  }
  return ""
}

set previous ""
set group_of [dict create]
dict for {group names} $north_groups {
  foreach name $names {
    dict set group_of $name $group
  }
}
set north_order {}
dict for {group names} $north_groups {
  lappend north_order {*}$names
}
set last_x -1
foreach name $north_order {
  set box [pin_box $name]
  if {$box eq ""} {
    fail "port $name has no pin"
    continue
  }
  if {[$box yMax] != [$die yMax]} {
    fail "port $name is not on the north edge"
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  if {$x <= $last_x} {
    fail "port $name breaks the north-edge order after $previous"
  }
  set west_of_centre [expr {$x < $centre_x}]
  if {$west_of_centre != ([dict get $group_of $name] <= 2)} {
    fail "port $name is on the wrong side of the centre"
  }
  set last_x $x
  set previous $name
}

set last_y [expr {[$die yMax] + 1}]
foreach name $west_pins {
  set box [pin_box $name]
  if {$box eq ""} {
    fail "port $name has no pin"
    continue
  }
  if {[$box xMin] != [$die xMin]} {
    fail "port $name is not on the west edge"
  }
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$y >= $last_y} {
    fail "port $name breaks the west-edge order"
  }
  if {[dict exists $corridors west]} {
    lassign [dict get $corridors west] top bottom
    if {$y >= $top || $y <= $bottom} {
      fail "port $name is outside the west corridor"
    }
  }
  set last_y $y
}
note "[llength $north_order] north pins and [llength $west_pins] west pins checked"

# ----------------------------------------------------------------------------
# Production footprint
# ----------------------------------------------------------------------------

# A block that drops into the production revision's place (the speed
# grade) carries that revision's die and pin shapes as a table from
# flow/lib/pin_table.tcl, and must match it shape for shape.
set footprint_file $block_dir/production_pins.tsv
if {[file exists $footprint_file]} {
  source flow/lib/footprint.tcl
  set channel [open $footprint_file]
  set wanted [lsearch -all -inline -not -glob [split [string trim [read $channel]] \n] {#*}]
  close $channel
  set found [footprint_rows]
  set differing 0
  foreach row [lsort $wanted] other [lsort $found] {
    if {$row ne $other} {
      incr differing
      if {$differing <= 5} {
        fail "footprint: [string map {\t { }} $other] where the production revision has [string map {\t { }} $row]"
      }
    }
  }
  if {$differing} {
    fail "footprint: $differing of [llength $wanted] die and pin rows differ from $footprint_file"
  } else {
    note "die and [expr {[llength $wanted] - 1}] pin shapes equal the production revision's"
  }
}

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

set tech [ord::get_db_tech]
lassign [split $signal_layers -] low high
if {$low ne "Metal1" || $high ne "Metal5"} {
  fail "flow routes signals on $signal_layers, not Metal1-Metal5"
}
set top_level [[$tech findLayer Metal5] getRoutingLevel]
# A DEF carries no routing-layer setting, only a database does.
if {[file extension $design_file] ne ".def" &&
    ([[block] getMaxRoutingLayer] != $top_level || [[block] getMinRoutingLayer] != 1)} {
  fail "database routes signals on levels [[block] getMinRoutingLayer] to [[block] getMaxRoutingLayer]"
}
foreach bterm [[block] getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {[$box getTechLayer] ne [$tech findLayer TopMetal1]} {
          fail "supply pin [$bterm getName] is on [[$box getTechLayer] getName]"
        }
      } elseif {$level > $top_level} {
        fail "port [$bterm getName] is on [[$box getTechLayer] getName]"
      }
    }
  }
}
foreach net [[block] getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "TopMetal2"} {
        fail "supply net [$net getName] uses TopMetal2"
        break
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Loads of a net, looking through the buffers that placement inserts
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      lappend found $bterm
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      } else {
        lappend found $iterm
      }
    }
  }
  return $found
}

set in_chain [dict create]
set index 0
dict for {domain count} $scan_chains {
  set lengths {}
  for {set chain 0} {$chain < $count} {incr chain; incr index} {
    set net [[[block] findBTerm "scan_in\[$index\]"] getNet]
    set length 0
    set last ""
    set reaches 0
    while {$net ne "NULL"} {
      set next ""
      foreach load [scan_loads $net] {
        if {[string match *dbBTerm* $load]} {
          if {[$load getName] eq "scan_out\[$index\]"} {
            set reaches 1
          }
        } elseif {[[$load getMTerm] getName] eq "SCD"} {
          set next [$load getInst]
        }
      }
      if {$next eq ""} break
      if {[dict exists $in_chain $next]} {
        fail "flop [$next getName] is in two chains"
        break
      }
      dict set in_chain $next 1
      set root [clock_root [$next findITerm CLK]]
      if {$root ne $domain} {
        fail "chain $index crosses into clock '$root' at [$next getName]"
      }
      incr length
      set last $next
      set net [[$last findITerm Q] getNet]
    }
    if {!$reaches} {
      fail "chain $index does not reach scan_out\[$index\]"
    } elseif {[string match $first_stage [$last getName]]} {
      fail "chain $index ends on the first stage [$last getName]"
    }
    lappend lengths $length
  }
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  note "$count chains in $domain, [join $lengths { }] flops"
  if {$longest - $shortest > max(2, 0.02 * $longest)} {
    fail "chains in $domain differ by [expr {$longest - $shortest}] flops"
  }
}
set flops 0
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] getName] in $scan_flops} {
    incr flops
    if {![dict exists $in_chain $inst]} {
      fail "flop [$inst getName] is in no chain"
    }
  }
}
if {$index != [llength [lsearch -all -glob [lmap bterm [[block] getBTerms] {$bterm getName}] {scan_in*}]]} {
  fail "$index chains for [llength [lsearch -all -glob [lmap bterm [[block] getBTerms] {$bterm getName}] {scan_in*}]] scan inputs"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  puts "check_floorplan: [llength $failures] failures in $design_file"
  exit 1
}
puts "check_floorplan: $design_file meets the floorplan targets"
