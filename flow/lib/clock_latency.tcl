# ============================================================================
# clock_latency.tcl : clock latency by branch and worst-path skew
# ============================================================================

# LATENCY_DESIGN names the database, LATENCY_CORNER the corner (slow or
# fast), LATENCY_OUTPUT the report folder and LATENCY_SPEF, if set, its
# extracted parasitics; without it the wires are estimated from placement.
# LATENCY_PATHS worst setup paths are listed (100 unless set, 0 for none).

set block_dir [expr {[info exists ::env(FLOW_BLOCK)] ? $::env(FLOW_BLOCK) : "flow/dill_det"}]
source $block_dir/setup.tcl

set design_file $::env(LATENCY_DESIGN)
set corner      $::env(LATENCY_CORNER)
set output_dir  $::env(LATENCY_OUTPUT)
set spef_file   [expr {[info exists ::env(LATENCY_SPEF)] ? $::env(LATENCY_SPEF) : ""}]

foreach file [list $design_file {*}$spef_file] {
  if {![file exists $file]} {
    puts "FAIL missing $file"
    exit 1
  }
}
file mkdir $output_dir

# ----------------------------------------------------------------------------
# Design and constraints
# ----------------------------------------------------------------------------

# Read as sign-off reads it: the SPEF before the SDC, so that the port
# budgets find their reference register, and again after it, so that the
# loads set by the SDC reach every net.
foreach lib [set ${corner}_libs] {
  read_liberty $lib
}
read_db $design_file
if {$spef_file ne ""} {
  read_spef $spef_file
} else {
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer Metal4
  estimate_parasitics -placement
}

set ::clock_tree_built 1
foreach sdc $sdc_func {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
if {$spef_file ne ""} {
  read_spef $spef_file
} else {
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Tree walk
# ----------------------------------------------------------------------------

# Each sink is filed under its branch: the clock port for sinks that no
# gate stands ahead of, or else the clock gate that drives its net. Levels
# count the tree cells between the branch's root and the sink.
proc kind {master} {
  switch -glob $master {
    sg13g2_buf_* - sg13g2_inv_* - sg13g2_dlygate* { return buffer }
    sg13g2_*lgcp* { return gate }
    sg13g2_*df* - sg13g2_dll* { return register }
  }
  return other
}

# Who added a tree cell, from its name
proc role {name} {
  switch -glob $name {
    clkbuf* { return tree }
    delaybuf* { return delay }
    wire* { return repair }
    balance_buffer* { return balance }
    *_clock_branch* { return sram_branch }
  }
  return other
}

proc sta_pin {iterm} {
  return [sta::find_pin [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
}

set block [ord::get_db_block]
set sinks {}
set cells [dict create]
set gates [dict create]
set macro_pins {}
set tree_nets {}
foreach clock_port {clk sample_clk} {
  set waiting [list [list [[$block findBTerm $clock_port] getNet] $clock_port 0]]
  while {[llength $waiting]} {
    set waiting [lassign $waiting next]
    lassign $next net branch level
    lappend tree_nets $net $branch
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || ![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$inst getMaster] isBlock]} {
        lappend macro_pins $iterm $branch $level
        continue
      }
      switch [kind $master] {
        buffer {
          set output [lindex [lmap pin [$inst getITerms] {expr {[$pin isOutputSignal] ? $pin : [continue]}}] 0]
          set load_net [$output getNet]
          if {$load_net eq "NULL"} {
            dict lappend cells $branch [list $master dummy $level]
            continue
          }
          dict lappend cells $branch [list $master [role [$inst getName]] $level]
          lappend waiting [list $load_net $branch [expr {$level + 1}]]
        }
        gate {
          set gate [string map {\\ {} .u_cell {}} [$inst getName]]
          dict set gates $gate [list $iterm $branch $level]
          lappend waiting [list [[$inst findITerm GCLK] getNet] $gate 0]
        }
        register {
          lappend sinks $iterm $branch $level
        }
        default {
          dict lappend cells $branch [list $master other $level]
        }
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

# Latest (launch) and earliest (capture) rising arrival, in ns
proc arrival {pin side} {
  set vertex [lindex [$pin vertices] 0]
  set times [dict values [::clock_arrival::edges $vertex rise $side]]
  if {![llength $times]} {
    return ""
  }
  return [expr {[tcl::mathfunc::$side {*}$times] * 1e9}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

sta::worst_slack_cmd max
set late [dict create]
set early [dict create]
set levels [dict create]
set pins_file [open $output_dir/latency_${corner}_pins.csv w]
puts $pins_file "pin,branch,levels,late_ns,early_ns"
foreach {iterm branch level} $sinks {
  set pin [sta_pin $iterm]
  set late_time [arrival $pin max]
  if {$late_time eq ""} continue
  set early_time [arrival $pin min]
  dict lappend late $branch $late_time
  dict lappend early $branch $early_time
  dict lappend levels $branch $level
  puts $pins_file [format "%s,%s,%d,%.4f,%.4f" [get_full_name $pin] $branch $level $late_time $early_time]
}
close $pins_file

# ----------------------------------------------------------------------------
# Branch table
# ----------------------------------------------------------------------------

set report [open $output_dir/latency_${corner}.txt w]
puts $report "Clock latency at $corner of $design_file"
puts $report "parasitics: [expr {$spef_file eq "" ? "placement estimate" : $spef_file}]"
puts $report ""
puts $report "Rising clock arrival at the register clock pins, in ns (late as at launch, early as at"
puts $report "capture). Gate: insertion at the gate's clock pin and tree cells from the clock port"
puts $report "to it. Branch cells: tree cells below the branch root, by master; levels from the"
puts $report "branch root (port or gate output) to the registers."
puts $report ""
puts $report [format "%-52s %5s %7s %7s %7s %7s %7s %7s %5s %-28s %s" \
  branch registers late_mean late_min late_max spread early_mean gate_in gate_levels levels cells]
set all_clk {}
foreach branch [lsort [dict keys $late]] {
  set values [dict get $late $branch]
  if {[dict exists $gates $branch]} {
    lassign [dict get $gates $branch] gate_pin parent gate_level
    set gate_in [format %.3f [arrival [sta_pin $gate_pin] max]]
  } else {
    lassign {- - -} gate_pin parent gate_level
    set gate_in -
  }
  set masters [dict create]
  set dummies 0
  if {[dict exists $cells $branch]} {
    foreach cell [dict get $cells $branch] {
      lassign $cell master role
      if {$role eq "dummy"} {
        incr dummies
      } else {
        dict incr masters $master
      }
    }
  }
  set level_values [dict get $levels $branch]
  set level_range "[tcl::mathfunc::min {*}$level_values]-[tcl::mathfunc::max {*}$level_values]"
  set cell_list [join [lmap {master count} $masters {string cat "$count $master"}] ", "]
  if {$dummies} {
    append cell_list ", $dummies dummy loads"
  }
  puts $report [format "%-52s %5d %7.3f %7.3f %7.3f %7.3f %7.3f %7s %5s %-28s %s" \
    $branch [llength $values] [mean $values] [tcl::mathfunc::min {*}$values] \
    [tcl::mathfunc::max {*}$values] \
    [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}] \
    [mean [dict get $early $branch]] $gate_in $gate_level $level_range $cell_list]
  if {$branch ne "sample_clk"} {
    lappend all_clk {*}$values
  }
}
puts $report ""
puts $report [format "clk, all registers: %d, late mean %.3f, min %.3f, max %.3f, spread %.3f ns" \
  [llength $all_clk] [mean $all_clk] [tcl::mathfunc::min {*}$all_clk] [tcl::mathfunc::max {*}$all_clk] \
  [expr {[tcl::mathfunc::max {*}$all_clk] - [tcl::mathfunc::min {*}$all_clk]}]]

# Tree cells of every branch by master
set totals [dict create]
dict for {branch list} $cells {
  foreach cell $list {
    dict incr totals "[lindex $cell 0] [lindex $cell 1]"
  }
}
puts $report "tree cells by master and role: [join [lmap {key count} [lsort -stride 2 $totals] {string cat "$count $key"}] ", "]"

# ----------------------------------------------------------------------------
# Slowest tree wires
# ----------------------------------------------------------------------------

# Wire delay is the latest load's arrival less the driver's. Set beside
# the span of the net's pins, it shows a wire that detours.
proc net_driver_pin {net} {
  foreach bterm [$net getBTerms] {
    return [sta::find_pin [$bterm getName]]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [sta_pin $iterm]
    }
  }
  return ""
}

set wires {}
foreach {net branch} $tree_nets {
  set driver [net_driver_pin $net]
  if {$driver eq "" || [set start [arrival $driver max]] eq ""} continue
  set latest $start
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    incr loads
    if {[set time [arrival [sta_pin $iterm] max]] ne ""} {
      set latest [expr {max($latest, $time)}]
    }
  }
  set box [$net getTermBBox]
  set span [expr {([$box dx] + [$box dy]) / double([$block getDbUnitsPerMicron])}]
  lappend wires [list [expr {$latest - $start}] [string map {\\ {}} [$net getName]] $branch $loads $span]
}
puts $report ""
puts $report "Slowest tree wires (delay from driver to latest load, ns; pin span, um)"
puts $report [format "%-48s %-44s %6s %6s %7s" net branch loads delay span]
foreach wire [lrange [lsort -real -decreasing -index 0 $wires] 0 14] {
  lassign $wire delay name branch loads span
  puts $report [format "%-48s %-44s %6d %6.3f %7.0f" $name $branch $loads $delay $span]
}

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------

# The advance is counted against the mean register latency, midway
# between early and late, as the port budgets and the flow's clock check
# count it.
set register_mean [expr {[mean_clock_arrival clk] * 1.0}]
puts $report ""
puts $report [format "SRAM clock pins (register mean %.3f ns, midway between early and late)" $register_mean]
puts $report [format "%-48s %-6s %7s %7s %7s %7s %s" macro pin late early mid advance "branch, levels"]
set advances {}
foreach {iterm branch level} $macro_pins {
  set pin [sta_pin $iterm]
  set late_time [arrival $pin max]
  set early_time [arrival $pin min]
  set middle [expr {($late_time + $early_time) / 2}]
  set advance [expr {$register_mean - $middle}]
  lappend advances $advance
  puts $report [format "%-48s %-6s %7.3f %7.3f %7.3f %7.3f %s, %d" \
    [string map {\\ {}} [[$iterm getInst] getName]] [[$iterm getMTerm] getName] \
    $late_time $early_time $middle $advance $branch $level]
}
puts $report [format "SRAM advance %.3f to %.3f ns over %d pins" \
  [tcl::mathfunc::min {*}$advances] [tcl::mathfunc::max {*}$advances] [llength $advances]]

# ----------------------------------------------------------------------------
# Worst setup paths
# ----------------------------------------------------------------------------

# Classes are tried in this order; a pattern matches the start or end
# pin's instance.
set classes {
  {SRAM read}                      {start_macro}
  {SRAM inputs}                    {end_macro}
  {ports}                          {port}
  {metric_port to stream buffers}  {start *.u_metric_port.* end *_buffer.*}
  {recursion loops}                {loop {u_forward u_training u_backward}}
}

proc path_class {start end} {
  global classes
  set start_name [get_full_name $start]
  set end_name [get_full_name $end]
  foreach {name rule} $classes {
    switch [lindex $rule 0] {
      start_macro { if {[on_macro $start]} { return $name } }
      end_macro   { if {[on_macro $end]} { return $name } }
      port        { if {[$start is_top_level_port] || [$end is_top_level_port]} { return $name } }
      start {
        if {[string match [lindex $rule 1] $start_name] && [string match [lindex $rule 3] $end_name]} { return $name }
      }
      loop {
        foreach unit [lindex $rule 1] {
          if {[regexp "^(u_engine\\d+\\.$unit)\\." $start_name -> owner] && [string match $owner.* $end_name]} { return $name }
        }
      }
    }
  }
  return other
}

proc on_macro {pin} {
  if {[$pin is_top_level_port]} {
    return 0
  }
  return [[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]
}

set path_count [expr {[info exists ::env(LATENCY_PATHS)] ? $::env(LATENCY_PATHS) : 100}]
if {$path_count > 0} {

  # Reference registers of the port budgets, by clock
  set references [dict create]
  foreach key [array names ::clock_arrival::chosen] {
    dict set references [lindex [split $key ,] 0] $::clock_arrival::chosen($key)
  }

  # The path lists its pins from the endpoint back to the clock source, so
  # the launching clock pin follows the startpoint. An input port launches
  # at its budget's reference register. Capture is early, as the check
  # takes it, with the pessimism on the clock path that launch and capture
  # share given back; its late arrival leaves the derate out of the skew.
  proc path_row {path_end} {
    global references
    set path [$path_end path]
    set start [[$path start_path] pin]
    set end [$path_end pin]
    set points [$path pins]
    set at [lsearch -exact $points $start]
    set launch 0.0
    set launch_pins {}
    set clock_pin [lindex $points [expr {$at + 1}]]
    if {$clock_pin ne "" && [sta::is_clock $clock_pin]} {
      set launch [arrival $clock_pin max]
      set launch_pins [lrange $points [expr {$at + 1}] end]
    } elseif {[$start is_top_level_port]} {
      set clock [get_property $path_end startpoint_clock]
      if {$clock ne "NULL" && [dict exists $references [sta::get_name $clock]]} {
        set launch [arrival [dict get $references [sta::get_name $clock]] max]
      }
    }
    set capture [expr {[$path_end target_clk_delay] * 1e9}]
    set capture_late $capture
    set pessimism 0.0
    set target_path [$path_end target_clk_path]
    if {$target_path ne "NULL"} {
      set capture_late [arrival [$target_path pin] max]
      foreach pin [$target_path pins] {
        if {$pin in $launch_pins} {
          set pessimism [expr {[arrival $pin max] - [arrival $pin min]}]
          break
        }
      }
    }
    set data [expr {[$path_end data_arrival_time] * 1e9 - $launch}]
    return [list [expr {[$path_end slack] * 1e9}] [path_class $start $end] [$path_end check_role] \
      [get_full_name $start] [get_full_name $end] $launch $capture $capture_late $pessimism \
      [expr {$capture + $pessimism - $launch}] [expr {$capture_late - $launch}] $data]
  }

  proc skew_table {report title rows} {
    global classes
    set skews [dict create]
    set tree_skews [dict create]
    foreach row $rows {
      dict lappend skews [lindex $row 1] [lindex $row 9]
      dict lappend tree_skews [lindex $row 1] [lindex $row 10]
    }
    puts $report ""
    puts $report $title
    puts $report [format "%-32s %5s %8s %7s %7s %7s %9s %7s" \
      class paths sum mean min max tree_mean worst_slack]
    foreach {name rule} [concat $classes {other {}}] {
      if {![dict exists $skews $name]} continue
      set values [dict get $skews $name]
      set worst [lindex [lsearch -index 1 -inline -all $rows $name] 0 0]
      puts $report [format "%-32s %5d %8.3f %7.3f %7.3f %7.3f %9.3f %7.3f" $name [llength $values] \
        [tcl::mathop::+ {*}$values] [mean $values] [tcl::mathfunc::min {*}$values] \
        [tcl::mathfunc::max {*}$values] [mean [dict get $tree_skews $name]] $worst]
    }
  }

  # Worst endpoints overall, and each class's own worst paths, since one
  # class can fill the first hundred.
  set macros [get_cells -quiet [lmap inst [[ord::get_db_block] getInsts] {
    expr {[[$inst getMaster] isBlock] ? [string map {\\ {}} [$inst getName]] : [continue]}
  }]]
  set searches [list \
    [list -group_path_count [expr {$path_count * 10}]] \
    [list -from $macros -group_path_count 20] \
    [list -to $macros -group_path_count 20] \
    [list -from [all_inputs] -group_path_count 20] \
    [list -to [all_outputs] -group_path_count 20]]
  set rows [dict create]
  foreach search $searches {
    foreach path_end [find_timing_paths -path_delay max -sort_by_slack {*}$search] {
      if {[$path_end check_role] eq "recovery"} continue
      set row [path_row $path_end]
      dict set rows [lindex $row 3]|[lindex $row 4] $row
    }
  }
  set rows [lsort -real -index 0 [dict values $rows]]

  set paths_file [open $output_dir/paths_${corner}.csv w]
  puts $paths_file "slack_ns,class,check,startpoint,endpoint,launch_ns,capture_ns,capture_late_ns,pessimism_ns,skew_ns,tree_skew_ns,data_ns"
  foreach row [lrange $rows 0 [expr {$path_count - 1}]] {
    puts $paths_file [format "%.4f,%s,%s,%s,%s,%.4f,%.4f,%.4f,%.4f,%.4f,%.4f,%.4f" {*}$row]
  }
  close $paths_file

  puts $report ""
  puts $report "Skew is capture (early, with the shared pessimism given back) less launch (late)."
  puts $report "tree_mean takes capture late, so it leaves the derate out."
  skew_table $report "Skew on the $path_count worst setup paths, by class, in ns" \
    [lrange $rows 0 [expr {$path_count - 1}]]
  set class_rows {}
  foreach {name rule} [concat $classes {other {}}] {
    lappend class_rows {*}[lrange [lsearch -index 1 -inline -all $rows $name] 0 19]
  }
  skew_table $report "Skew on the 20 worst paths of each class, in ns" $class_rows
}

close $report
puts "clock_latency: $output_dir/latency_${corner}.txt"
