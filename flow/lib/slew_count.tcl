# ============================================================================
# slew_count.tcl : core pins over 0.8 to 1.2 ns at slow
# ============================================================================

# COUNT_DESIGN names the database and COUNT_SPEF its slow-corner parasitics
# from sign-off's extraction. SRAM pins, which have their own limits, are
# left out.

source flow/lib/common.tcl

require_files [list $::env(COUNT_DESIGN) $::env(COUNT_SPEF)]
read_kit $slow_libs
read_routed $::env(COUNT_DESIGN)
read_spef $::env(COUNT_SPEF)

set_max_transition 0.8 [current_design]
set report [file rootname $::env(COUNT_SPEF)]_slew_count.txt
report_check_types -max_slew -violators > $report

set counts {0.8 0 0.9 0 1.0 0 1.2 0}
set worst 0.0
set channel [open $report]
foreach line [split [read $channel] "\n"] {
  if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-[0-9.]+} $line -> pin limit slew]} continue
  if {[string match *u_macro/* $pin] || $limit < 0.8} continue
  set worst [expr {max($worst, $slew)}]
  foreach threshold {0.8 0.9 1.0 1.2} {
    if {$slew > $threshold} {
      dict incr counts $threshold
    }
  }
}
close $channel
puts [format "slew_count: %s core pins over 0.8 ns %d, over 0.9 ns %d, over 1.0 ns %d, over 1.2 ns %d, worst %.3f ns" \
  [file tail $::env(COUNT_DESIGN)] [dict get $counts 0.8] [dict get $counts 0.9] [dict get $counts 1.0] \
  [dict get $counts 1.2] $worst]
