# ============================================================================
# setup.tcl : dill_det block settings
# ============================================================================

package require json

set design        dill_det
set build_dir     [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/dill_det"}]
set threads       8

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

set channel       [open design.json]
set design_json   [json::json2dict [read $channel]]
close $channel
set rtl_files     [dict get $design_json files]
set sdc_func      {constraints/dill_det_func.sdc constraints/dill_det_crossings.sdc}
set sdc_shift     {constraints/dill_det_shift.sdc constraints/dill_det_crossings.sdc}
set pin_document  doc/interface.rst

# ----------------------------------------------------------------------------
# Kit views
# ----------------------------------------------------------------------------

set platform_dir  $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macro_masters {
  RM_IHPSG13_1P_256x64_c2_bm_bist
  RM_IHPSG13_2P_512x32_c2_bm_bist
  RM_IHPSG13_2P_256x32_c2_bm_bist
}

set tech_lef      $platform_dir/lef/sg13g2_tech.lef
set cell_lef      $platform_dir/lef/sg13g2_stdcell.lef
set macro_lefs    [lmap master $macro_masters {string cat $sram_dir/lef/$master.lef}]

proc corner_libs {cells macros} {
  global platform_dir sram_dir macro_masters
  set libs [list $platform_dir/lib/sg13g2_stdcell_$cells.lib]
  foreach master $macro_masters {
    lappend libs $sram_dir/lib/${master}_$macros.lib
  }
  return $libs
}
set slow_libs     [corner_libs slow_1p08V_125C slow_1p08V_125C]
set fast_libs     [corner_libs fast_1p32V_m40C fast_1p32V_m55C]

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

set clock_period_ps 8695
set dont_use_cells {
  sg13g2_lgcp_1
  sg13g2_slgcp_1
  sg13g2_sighold
  sg13g2_dfrbp_2
  sg13g2_dlygate4sd1_1
  sg13g2_dlygate4sd2_1
  sg13g2_dlygate4sd3_1
}
set tie_high      {sg13g2_tiehi L_HI}
set tie_low       {sg13g2_tielo L_LO}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Core sized so that cells after scan plus macros fill this share of it.
set utilization   0.52
set aspect        1.6
set die_margin_x  10.08
set die_margin_y  11.34
set corridor      60.0
set edge_gap      0.0
set back_gap      0.0
set channel_min   80.0
set channel_trade 0
set pin_keepout   4.2
set edge_keepout  1.92
# At 1.92 um beside a mirrored SRAM, the kit's deck found 1.68 um of PWell
# between the cells' NWell and the SRAM's, against 1.8 um (NW.b1).
set side_keepout  2.40
set row_halo      $edge_keepout
set site          CoreSite
set row_height    3.78
set macro_grid_x  3.36

set north_layer   Metal4
set west_layer    Metal3
set north_pitch   4.80
set west_pitch    2.52
set centre_gap    20.16

set pdn_m5_width  2.0
set pdn_m5_pitch  30.24
set pdn_tm1_width 4.0
set pdn_tm1_pitch 75.6

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan_enable   scan_en
set test_ports    {scan_en test_mode}
set scan_chains   {clk 8 sample_clk 1}
set scan_flops    {sg13g2_sdfrbpq_1 sg13g2_sdfrbp_1 sg13g2_sdfrbpq_2 sg13g2_sdfrbp_2}
set first_stage   *stage1*
set scan_band     120.0

# ----------------------------------------------------------------------------
# Placement and routing
# ----------------------------------------------------------------------------

set signal_layers Metal1-Metal5
set place_density 0.62

# Share of each layer's capacity that global routing holds back (see
# flow/lib/global_route.tcl)
set layer_adjustments {Metal1 0.8 Metal2 0.4 Metal3 0.3 Metal4 0.15 Metal5 0.15}

# Hold repair keeps this much beyond the 0.04 ns hold uncertainty, so that
# the ECO revision's 0.06 ns reopens few paths. Only the ECO keeps its hold
# cells out of the recursion loops' boxes (flow/lib/loops.tcl).
set hold_margin   0.03
set hold_outside_loops 0

# Sign-off reads the slow corner at maximum RC (1.12 times the rules'
# capacitance). On the first routed run its setup slack was 0.42 ns below
# the flow's nominal figure. Repairs before detailed routing keep this
# margin. Detailed routing moved hold slack by up to 0.07 ns.
set setup_margin  0.25
set route_hold_allowance 0.07

# Every slew repair aims at 0.9 ns at the slow corner, 25% inside the
# base's 1.2 ns limit. That is the ECO revision's limit, so the ECO finds
# only the wires that the last detailed route lengthened.
set slew_margin   25

# Nets that detour round the SRAM strips are found at global route at
# this transition (the ECO revision's limit), and their loads farther
# than detour_reach from the driver get a buffer beside it.
set detour_slew   0.9
set detour_reach  60.0

# ----------------------------------------------------------------------------
# ECO rounds
# ----------------------------------------------------------------------------

# Constraints and edit script of each round of flow/lib/eco_round.tcl: the
# ECO revision's SDC (hold uncertainty 0.06 ns, transition 0.9 ns).
set eco_sdc       {constraints/eco/dill_det_func.sdc constraints/dill_det_crossings.sdc}
set eco_script    flow/dill_det/eco.tcl

# ----------------------------------------------------------------------------
# Own clock check
# ----------------------------------------------------------------------------

# SRAM clock advance window by corner, on the extracted route. The advance
# is set at the slow corner from the SRAM hold tables (1.08 ns data hold,
# plus uncertainty and variation, less the launching flop's clock to
# output), so only there is it held to a window. The window is as wide as
# one level of the register tree, on which the branches hang.
set advance_windows {slow {0.75 1.25}}
