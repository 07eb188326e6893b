# ============================================================================
# port_skew.tcl : clock arrival of the clk registers on port paths
# ============================================================================

# A report, not a check: it prints the mean, the spread and the latest and
# earliest of the clk registers that launch a path to an output port or
# capture one from an input port, in functional mode at the slow corner, so
# that a late register can be seen before routing. PORT_DESIGN names the
# database; PORT_SPEF, if set, its extracted parasitics, and without it the
# wires are estimated from the global route (a 6_grt.odb or later).
# Sign-off's port skew item picks its registers and its mean in its own
# way, so the figures are close to its figures, not the same.

source flow/lib/common.tcl

require_files [list $::env(PORT_DESIGN) {*}[expr {[info exists ::env(PORT_SPEF)] ? $::env(PORT_SPEF) : ""}]]
read_kit $slow_libs
read_routed $::env(PORT_DESIGN)
source $platform_dir/setRC.tcl
if {[info exists ::env(PORT_SPEF)]} {
  read_spef $::env(PORT_SPEF)
} else {
  estimate_parasitics -global_routing
}

proc latest_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set latest 0.0
  dict for {key seconds} [::clock_arrival::edges $vertex rise max] {
    set latest [expr {max($latest, $seconds * 1e9)}]
  }
  return $latest
}

set registers [dict create]
foreach path [find_timing_paths -to [all_outputs] -group_path_count 100000 -endpoint_path_count 1] {
  set pin [get_property $path startpoint]
  if {![catch {get_cells -of_objects $pin} cell] && [llength $cell]} {
    dict set registers [get_full_name $cell] 1
  }
}
foreach path [find_timing_paths -from [all_inputs] -group_path_count 100000 -endpoint_path_count 1] {
  set pin [get_property $path endpoint]
  if {![catch {get_cells -of_objects $pin} cell] && [llength $cell]} {
    dict set registers [get_full_name $cell] 1
  }
}

set arrivals {}
foreach name [dict keys $registers] {
  set clock_pin [get_pins -quiet $name/CLK]
  if {![llength $clock_pin]} continue
  set net [get_nets -of_objects $clock_pin]
  if {[string match *sample_clk* [get_full_name $net]]} continue
  lappend arrivals [list [latest_arrival $clock_pin] $name]
}
if {![llength $arrivals]} {
  puts "FAIL no clk register on a port path"
  exit 1
}
set values [lmap entry $arrivals {lindex $entry 0}]
set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
puts [format "port_skew: %d clk registers on port paths, arrival %.3f / %.3f / %.3f ns (min / mean / max)" \
  [llength $values] [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
foreach entry [lrange [lsort -real -decreasing -index 0 $arrivals] 0 4] {
  puts [format "port_skew: late  %.3f ns (%+.3f) %s" [lindex $entry 0] [expr {[lindex $entry 0] - $mean}] [lindex $entry 1]]
}
foreach entry [lrange [lsort -real -increasing -index 0 $arrivals] 0 2] {
  puts [format "port_skew: early %.3f ns (%+.3f) %s" [lindex $entry 0] [expr {[lindex $entry 0] - $mean}] [lindex $entry 1]]
}
