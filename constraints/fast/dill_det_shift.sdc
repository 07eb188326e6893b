# ============================================================================
# dill_det_shift.sdc : scan shift mode, 130 MHz speed grade
# ============================================================================

source constraints/dill_det_shift.sdc

# ----------------------------------------------------------------------------
# Production targets of the speed grade
# ----------------------------------------------------------------------------

set_clock_uncertainty -hold 0.06 [get_clocks {clk sample_clk}]
set_max_transition 0.9 [current_design]
