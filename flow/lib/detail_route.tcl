# ============================================================================
# detail_route.tcl : detailed route on Metal1 to Metal5
# ============================================================================

source flow/lib/common.tcl
load_stage 6_grt {slow fast} 1
if {![grt::have_routes]} {
  error "detail_route: 6_grt.odb holds no global routes"
}

set_routing_layers -signal $signal_layers -clock Metal2-Metal5
detailed_route -output_drc $build_dir/reports/route_drc.rpt -drc_report_iter_step 5 \
  -save_guide_updates -verbose 1

# Long rerouted nets can break antenna rules again.
set antenna_cell sg13g2_antennanp
for {set round 0} {$round < 2 && [check_antennas]} {incr round} {
  repair_antennas $antenna_cell -ratio_margin 30
  detailed_route -output_drc $build_dir/reports/route_drc.rpt -verbose 1
}
check_antennas -report_file $build_dir/reports/antenna_route.txt

save_stage 7_route
