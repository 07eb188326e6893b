# ============================================================================
# dill_det_shift.sdc : scan shift mode, ECO revision
# ============================================================================

source constraints/dill_det_shift.sdc

# ----------------------------------------------------------------------------
# ECO revision targets
# ----------------------------------------------------------------------------

set_clock_uncertainty -hold 0.06 [get_clocks {clk sample_clk}]
set_max_transition 0.9 [current_design]
