# ============================================================================
# sram_pins.tcl : dill_det_fast SRAM pin bounds for the routed repair's check
# ============================================================================

# Sourced by flow/lib/route_repair.tcl, in the kit's units (pF, ns). The
# grade has the base's SRAMs, sign-off factors and corners, so it takes
# the base's bounds and their reasons (flow/dill_det/sram_pins.tcl): the
# SRAM outputs' 64 fF over sign-off's 1.12 maximum-RC factor, less 10%,
# and 0.50 ns at slow on the inputs for the typical corner's 0.476 ns.
set sram_output_check_cap [expr {0.064 / 1.12 * 0.9}]
set sram_input_check_slew 0.50
