# ============================================================================
# global_route.tcl : dill_det_fast changes on the global route's wires
# ============================================================================

# Sourced by flow/lib/global_route.tcl inside its incremental route, after
# the detour buffers and before the timing repair. The grade has the base's
# die, ports and sign-off port skew bound (0.5 ns), so clk registers on
# port paths more than 0.30 ns from their mean at slow get a leaf of their
# own, as on the base (flow/dill_det/global_route.tcl gives the figures
# behind the bound and the leaf delay).
source flow/lib/port_registers.tcl
report_port_registers clk "routed wires"
place_port_registers clk 0.30 sg13g2_buf_8 0.25

# Called by flow/lib/global_route.tcl once the incremental route has ended
proc block_after_route {} {
  report_port_registers clk "after repair"
}
