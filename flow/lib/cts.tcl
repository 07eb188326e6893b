# ============================================================================
# cts.tcl : clock trees, then setup and hold repair at both corners
# ============================================================================

source flow/lib/common.tcl
source flow/lib/scan.tcl
load_stage 4_place {slow fast}
set_dont_use $dont_use_cells

# ----------------------------------------------------------------------------
# Trees and the early SRAM branch
# ----------------------------------------------------------------------------

source $block_dir/clock.tcl

# ----------------------------------------------------------------------------
# Port budgets against the built tree
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
puts [format "cts: before repair, setup WNS %.3f ns, hold WNS %.3f ns" \
  [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e9}]]

# ----------------------------------------------------------------------------
# Repair at both corners
# ----------------------------------------------------------------------------

repair_design -slew_margin $slew_margin -cap_margin 10
repair_timing -setup -setup_margin $setup_margin -repair_tns 100

# Hold repair may use the delay cells that synthesis leaves alone. Its
# margin comes on top of the SDC's hold uncertainty.
if {$hold_outside_loops} {
  source flow/lib/loops.tcl
  set hold_boxes [report_loops "before hold repair" cts]
  set hold_before [inst_names]
}
unset_dont_use [get_lib_cells */sg13g2_dlygate4sd*]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20
set_dont_use $dont_use_cells

detailed_placement
if {$hold_outside_loops} {
  place_outside_loops [insts_added $hold_before] $hold_boxes cts
  report_loops "after hold repair" cts
}
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
puts [format "cts: setup WNS %.3f ns, TNS %.2f ns, hold WNS %.3f ns" \
  [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::total_negative_slack_cmd max] * 1e9}] \
  [expr {[sta::worst_slack_cmd min] * 1e9}]]

save_stage 5_cts
