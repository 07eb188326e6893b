# ============================================================================
# report.tcl : timing of one stage at one corner, in its own session
# ============================================================================

# With several corners in one session OpenSTA can mix their views, so each
# corner is reported alone, in functional mode as sign-off reads it.

source flow/lib/common.tcl

set stage      $::env(REPORT_STAGE)
set corner     $::env(REPORT_CORNER)
set parasitics $::env(REPORT_PARASITICS)
set report     $build_dir/reports/${stage}_$corner.txt

read_kit [set ${corner}_libs]
read_db $build_dir/$stage.odb
set ::clock_tree_built [expr {$parasitics ne "placement" || [string match {[5-9]_*} $stage]}]
foreach sdc $sdc_func {
  read_sdc $sdc
}
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer Metal4

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

switch $parasitics {
  placement {
    estimate_parasitics -placement
  }
  global_routing {
    estimate_parasitics -global_routing
  }
  extracted {
    extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
    write_spef $build_dir/${stage}_$corner.spef
    read_spef $build_dir/${stage}_$corner.spef
  }
}

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

set setup_wns [expr {[sta::worst_slack_cmd max] * 1e9}]
set setup_tns [expr {[sta::total_negative_slack_cmd max] * 1e9}]
set hold_wns  [expr {[sta::worst_slack_cmd min] * 1e9}]
set hold_tns  [expr {[sta::total_negative_slack_cmd min] * 1e9}]
set summary [format "report: %s %s (%s) setup WNS %.3f ns TNS %.2f ns, hold WNS %.3f ns TNS %.2f ns" \
  $stage $corner $parasitics $setup_wns $setup_tns $hold_wns $hold_tns]
puts $summary

set channel [open $report w]
puts $channel $summary
close $channel

# ----------------------------------------------------------------------------
# Details
# ----------------------------------------------------------------------------

report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_clock_skew -setup >> $report
report_clock_skew -hold >> $report
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -format full_clock >> $report
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -format full_clock >> $report
report_checks -path_delay max -group_path_count 100 -sort_by_slack -format end >> $report
report_checks -path_delay min -group_path_count 100 -sort_by_slack -format end >> $report
