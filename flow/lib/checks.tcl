# ============================================================================
# checks.tcl : constraints, macros and supplies of a stage database
# ============================================================================

source flow/lib/common.tcl
set stage $::env(CHECK_STAGE)
set mode  $::env(CHECK_MODE)
read_views
read_db $build_dir/$stage.odb
set failures {}

# ----------------------------------------------------------------------------
# Constraints: every query matches something
# ----------------------------------------------------------------------------

set queries {get_ports get_pins get_cells get_clocks get_nets}
foreach command $queries {
  rename ::$command ::flow_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set found [::flow_COMMAND {*}$args]
    if {![llength $found]} {
      lappend ::failures "sdc: COMMAND $args matches nothing"
    }
    return $found
  }]
}
foreach sdc [set sdc_$mode] {
  read_sdc $sdc
}
foreach command $queries {
  rename ::$command {}
  rename ::flow_$command ::$command
}

# ----------------------------------------------------------------------------
# Constraints: every endpoint timed
# ----------------------------------------------------------------------------

# check_setup also lists endpoints that only a set_max_delay bounds (the
# asynchronous reset pins), so each listed endpoint is looked up again.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set text [sta::redirect_string_end]
foreach line [split $text \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Warning:*" $name]} continue
  set pins [get_pins -quiet $name]
  if {![llength $pins]} {
    set pins [get_ports -quiet $name]
  }
  if {![llength $pins] || ![llength [find_timing_paths -to $pins -path_delay max]]} {
    lappend failures "unconstrained endpoint: $name"
  }
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set core [[block] getCoreArea]
set boxes {}
foreach inst [macro_insts] {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus]"
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    lappend failures "macro $name is rotated ([$inst getOrient])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name leaves the core"
  }
  if {[$box xMin] % [dbu 0.48] || ([$box yMin] - [$core yMin]) % [dbu $row_height]} {
    lappend failures "macro $name is off the placement grid"
  }
  foreach {other other_box} $boxes {
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps $other"
    }
  }
  lappend boxes $name $box
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

foreach inst [[block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    set expected [expr {[$iterm getSigType] eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $expected} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
    }
  }
}
# Globally placed cells sit off the rows, so their rails are judged from
# the floorplan and after legalization only.
if {![string match *gplace $stage]} {
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
      lappend failures "power grid $net: $message"
    }
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

foreach failure [lsort -unique $failures] {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  puts "checks: $stage in $mode FAILED"
  exit 1
}
puts "checks: $stage in $mode passed"
