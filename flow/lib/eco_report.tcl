# ============================================================================
# eco_report.tcl : ECO timing and slew at one corner and mode
# ============================================================================

source flow/lib/common.tcl
set_thread_count $::env(ECO_THREADS)

set database $::env(ECO_REPORT_DB)
set spef     $::env(ECO_REPORT_SPEF)
set corner   $::env(ECO_REPORT_CORNER)
set mode     $::env(ECO_REPORT_MODE)
set report   $::env(ECO_REPORT_OUT)

read_kit [set ${corner}_libs]
read_db $database
set ::clock_tree_built 1
read_sdc constraints/eco/dill_det_$mode.sdc
read_sdc constraints/dill_det_crossings.sdc
read_spef $spef

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

set lines {}
lappend lines [format "eco_report: %s %s setup WNS %.3f ns TNS %.2f ns, hold WNS %.3f ns TNS %.3f ns" \
  $mode $corner [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::total_negative_slack_cmd max] * 1e9}] \
  [expr {[sta::worst_slack_cmd min] * 1e9}] [expr {[sta::total_negative_slack_cmd min] * 1e9}]]

# Slew against the ECO limit and against each pin's own limit
with_output_to_variable slew_checks {report_check_types -max_slew -violators}
set violators 0
foreach line [split $slew_checks "\n"] {
  if {[string match "*(VIOLATED)*" $line]} {
    incr violators
  }
}
set worst_slew 0.0
set worst_pin ""
set over_limit 0
foreach pin [get_pins -hierarchical *] {
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew eq "INF"} continue
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin [get_full_name $pin]
  }
  if {$slew > 0.9} {
    incr over_limit
  }
}
lappend lines [format "eco_report: %s %s slew worst %.3f ns at %s, %d pins over 0.9 ns, %d pins over their limit" \
  $mode $corner $worst_slew $worst_pin $over_limit $violators]

# Recursion loops: the state registers of every engine's forward (the low
# 24 bits of alpha_data, with an enable), backward and training recursion
set loop_pins [get_pins {u_engine*.u_forward.alpha_data*E_P*/D u_engine*.u_backward.out_beta*/D
  u_engine*.u_training.state*/D}]
set loop_slack 1e30
set loop_pin ""
foreach pin $loop_pins {
  set slack [get_property $pin slack_max]
  if {$slack < $loop_slack} {
    set loop_slack $slack
    set loop_pin [get_full_name $pin]
  }
}
lappend lines [format "eco_report: %s %s loop setup WNS %.3f ns at %s over %d state pins" \
  $mode $corner $loop_slack $loop_pin [llength $loop_pins]]

set channel [open $report w]
foreach line $lines {
  puts $line
  puts $channel $line
}
close $channel

# ----------------------------------------------------------------------------
# Details
# ----------------------------------------------------------------------------

set channel [open $report a]
puts $channel $slew_checks
close $channel
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -format full_clock >> $report
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -format full_clock >> $report
report_checks -path_delay max -to $loop_pins -group_path_count 20 -format end >> $report
report_checks -path_delay min -group_path_count 200 -format end >> $report
