# ============================================================================
# global_place.tcl : global placement and scan stitching
# ============================================================================

source flow/lib/common.tcl
source flow/lib/scan.tcl
source flow/lib/ties.tcl
load_stage 2_floorplan
set_dont_use $dont_use_cells

global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1

# A block may correct the placement before the ties and chains follow it.
if {[file exists $block_dir/global_place.tcl]} {
  source $block_dir/global_place.tcl
}

# ----------------------------------------------------------------------------
# Ties regrouped by location
# ----------------------------------------------------------------------------

foreach {tie prefix} [list $tie_high tie_high $tie_low tie_low] {
  lassign [share_ties {*}$tie $prefix] loads cells
  puts "global_place: $loads pins on $cells [lindex $tie 0] cells"
}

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
