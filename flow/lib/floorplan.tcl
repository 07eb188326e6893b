# ============================================================================
# floorplan.tcl : outline, rows and tracks, then the block's floorplan
# ============================================================================

source flow/lib/common.tcl
source flow/lib/scan.tcl
source flow/lib/ties.tcl

read_views
read_verilog $build_dir/1_synth.v
link_design $design
foreach sdc $sdc_func {
  read_sdc $sdc
}

# Buffers from technology mapping are dropped, and the placed netlist is
# buffered again by repair_design, which sees the wires.
remove_buffers

# ----------------------------------------------------------------------------
# Outline from the starting utilization
# ----------------------------------------------------------------------------

set cell_area 0.0
set macro_area 0.0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# A block that sets core_rows has a fixed outline of that many rows (the
# derivative's, from its outline limit); otherwise the core is sized from
# the starting utilization.
if {[info exists core_rows]} {
  set core_height [expr {$core_rows * $row_height}]
} else {
  set core_area   [expr {($cell_area + $macro_area) / $utilization}]
  set core_height [snap [expr {sqrt($core_area / $aspect)}] $row_height]
}
set die_height  [expr {$core_height + 2 * $die_margin_y}]
set die_width   [snap [expr {$die_height * $aspect}] $macro_grid_x]
set core_width  [expr {$die_width - 2 * $die_margin_x}]

puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $die_margin_x $die_margin_y \
    [expr {$die_margin_x + $core_width}] [expr {$die_margin_y + $core_height}]]

# ----------------------------------------------------------------------------
# Tracks on the cells' grid
# ----------------------------------------------------------------------------

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
set_routing_layers -signal $signal_layers

# ----------------------------------------------------------------------------
# Block floorplan: macros, keep-outs, pins and power grid
# ----------------------------------------------------------------------------

source $block_dir/floorplan.tcl

# ----------------------------------------------------------------------------
# Ties
# ----------------------------------------------------------------------------

puts "floorplan: [release_scan_pins $scan_flops] scan pins released"
foreach {tie prefix} [list $tie_high tie_high $tie_low tie_low] {
  lassign [share_ties {*}$tie $prefix] loads cells
  puts "floorplan: $loads pins on $cells [lindex $tie 0] cells"
}

save_stage 2_floorplan
