# ============================================================================
# sram_pins.tcl : dill_det SRAM pin bounds for the routed repair's check
# ============================================================================

# Sourced by flow/lib/route_repair.tcl, in the kit's units (pF, ns).
#
# The SRAM outputs allow 64 fF in the kit's Liberty at every corner.
# Sign-off reads the slow corner at maximum RC, 1.12 times the extracted
# capacitance that the repair reads, so the repair's check takes
# 64 / 1.12 = 57.1 fF, less 10% for the wires that the repair and the
# later rounds change around the pin: 51.4 fF.
set sram_output_check_cap [expr {0.064 / 1.12 * 0.9}]

# The SRAM inputs allow 0.5952 ns at slow, 0.476 ns at typical and 0.38 ns
# at fast. The repair reads slow and fast, not typical; a pin's slew at
# typical came out 0.78 times its slew at slow on record 32's base, so an
# input at the slow limit misses the typical one. The check takes 0.50 ns
# at slow, which gives about 0.39 ns at typical.
set sram_input_check_slew 0.50
