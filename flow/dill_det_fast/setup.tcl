# ============================================================================
# setup.tcl : dill_det_fast block settings (130 MHz speed grade)
# ============================================================================

# The grade is the base design at a 7.692 ns core clock in the production
# revision's die, built to the production targets (hold at 0.06 ns
# uncertainty, 0.9 ns transition on every core net) in its own flow. It
# takes every base setting and changes only those below.

source flow/dill_det/setup.tcl

set build_dir     [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/dill_det_fast"}]

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

set channel       [open design_fast.json]
set design_json   [json::json2dict [read $channel]]
close $channel
set rtl_files     [dict get $design_json files]
set sdc_func      {constraints/fast/dill_det_func.sdc constraints/fast/dill_det_crossings.sdc}
set sdc_shift     {constraints/fast/dill_det_shift.sdc constraints/fast/dill_det_crossings.sdc}

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

set clock_period_ps 7692

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The production revision's die, 3,057.60 x 1,912.68 um: 500 rows of
# 3.78 um give its 1,890.00 um core, and the die margins and the 1.6 ratio
# on the macro grid its width.
set core_rows     500
set die_area_max  5848400

# ----------------------------------------------------------------------------
# Repair aims
# ----------------------------------------------------------------------------

# Slew repair aims at 0.80 ns, 11% inside the 0.9 ns limit, and the flow
# ends with the ECO revision's loop until no core pin is over 0.9 ns, as
# in the compact derivative.
set slew_margin   11
set detour_slew   0.8

# Hold repair keeps 0.03 ns beyond the SDC's 0.06 ns, and moves its cells
# out of the recursion loops' boxes.
set hold_margin   0.03
set hold_outside_loops 1

# The flow ends with the ECO revision's rounds on the grade's own SDC.
set eco_sdc       $sdc_func

# ----------------------------------------------------------------------------
# Own clock check
# ----------------------------------------------------------------------------

# SRAM clock advance window per macro and corner, on the extracted route,
# with the grade's SDC (7.692 ns, 0.06 ns hold uncertainty, 5% derate).
# Written by flow/lib/sram_windows.py from the own clock check's reports
# on release 1.0's ECO layout at sign-off's extraction: each end is where
# the macro's worst input setup, input hold or read setup slack reaches
# zero. Engine 3's alpha_ram input setup (0.241 ns) sets the lowest high
# end at slow, and the alpha_ram input hold of engines 0 and 2 the highest
# low ends.
set advance_windows {}
set sram_windows {
  u_engine0.u_alpha_ram.u_macro          {slow {0.96 2.47} fast {0.42 5.31}}
  u_engine0.u_metric_port.u_even.u_macro {slow {0.27 3.50} fast {0.13 5.70}}
  u_engine0.u_metric_port.u_odd.u_macro  {slow {0.27 3.97} fast {0.13 5.86}}
  u_engine1.u_alpha_ram.u_macro          {slow {0.66 2.50} fast {0.30 5.30}}
  u_engine1.u_metric_port.u_even.u_macro {slow {0.52 2.89} fast {0.25 5.48}}
  u_engine1.u_metric_port.u_odd.u_macro  {slow {0.49 3.52} fast {0.24 5.64}}
  u_engine2.u_alpha_ram.u_macro          {slow {0.97 1.90} fast {0.43 5.12}}
  u_engine2.u_metric_port.u_even.u_macro {slow {0.29 3.22} fast {0.16 5.62}}
  u_engine2.u_metric_port.u_odd.u_macro  {slow {0.30 4.01} fast {0.17 5.88}}
  u_engine3.u_alpha_ram.u_macro          {slow {0.31 1.38} fast {0.18 4.98}}
  u_engine3.u_metric_port.u_even.u_macro {slow {0.59 2.78} fast {0.29 5.46}}
  u_engine3.u_metric_port.u_odd.u_macro  {slow {0.63 2.84} fast {0.29 5.41}}
  u_llr_ram0.u_macro                     {slow {0.87 3.08} fast {0.38 5.49}}
  u_llr_ram1.u_macro                     {slow {0.36 2.84} fast {0.18 5.36}}
  u_llr_ram2.u_macro                     {slow {0.81 3.76} fast {0.36 5.76}}
  u_llr_ram3.u_macro                     {slow {0.25 3.43} fast {0.14 5.54}}
}
