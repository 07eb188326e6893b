# ============================================================================
# detail_place.tcl : port buffers, electrical repair, legal placement
# ============================================================================

source flow/lib/common.tcl
load_stage 3_gplace
set_dont_use $dont_use_cells

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4

# ----------------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin 10
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.0 -repair_tns 100 -sequence "unbuffer,sizeup,swap,buffer,clone,split"
detailed_placement
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------------
# Placed timing, slow corner
# ----------------------------------------------------------------------------

estimate_parasitics -placement
set report $build_dir/reports/place_timing.txt
report_worst_slack -max > $report
report_tns >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -format full >> $report
report_checks -path_delay max -group_path_count 200 -sort_by_slack -format end >> $report
puts [format "detail_place: setup WNS %.3f ns, TNS %.2f ns" \
  [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::total_negative_slack_cmd max] * 1e9}]]

save_stage 4_place
