# ============================================================================
# global_route.tcl : dill_det changes on the global route's wires
# ============================================================================

# Sourced by flow/lib/global_route.tcl inside its incremental route, after
# the detour buffers and before the timing repair.
#
# clk registers on port paths more than 0.30 ns from their mean at slow
# get a leaf of their own (flow/lib/port_registers.tcl gives the reason).
# Sign-off allows 0.5 ns on its extraction; on record 32's base the global
# route's estimate and sign-off put the latest port register 0.66 and
# 0.656 ns after the mean. A leaf of one sg13g2_buf_8 and a register is
# taken to add 0.25 ns to its feed net's arrival at slow.
source flow/lib/port_registers.tcl
report_port_registers clk "routed wires"
place_port_registers clk 0.30 sg13g2_buf_8 0.25

# Called by flow/lib/global_route.tcl once the incremental route has ended
proc block_after_route {} {
  report_port_registers clk "after repair"
}
