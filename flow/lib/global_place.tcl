# ============================================================================
# global_place.tcl : global placement and scan stitching
# ============================================================================

source flow/lib/common.tcl
source flow/lib/scan.tcl
load_stage 2_floorplan
set_dont_use $dont_use_cells

global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

set chains [stitch_scan $scan_chains $scan_enable $scan_flops $first_stage $scan_band]
set channel [open $build_dir/reports/scan_chains.txt w]
foreach chain $chains {
  puts $channel [format "%-3s %-12s %6d  %s .. %s" {*}$chain]
}
close $channel
puts "global_place: [llength $chains] scan chains"

save_stage 3_gplace
