# ============================================================================
# clock.tcl : dill_det_compact clock tree settings
# ============================================================================

# Sourced by the clock tree stage on 4_place.odb, after load_stage with
# the slow and fast corners. The trees are built by flow/lib/clock_tree.tcl
# with these settings. They are the base's, except for the SRAM advance.

set clock_buffers    {sg13g2_buf_8 sg13g2_buf_16}
set clock_root_cell  sg13g2_buf_16
set leaf_cluster     8
set buffer_distance  100.0

# The SRAM clock pins are clocked this much ahead of the registers at the
# slow corner: the middle of the own clock check's window at slow, 0.95
# to 1.40 ns (flow/dill_det_compact/setup.tcl), less the extracted route's
# rise over the estimate, which was up to 0.15 ns on the base.
set sram_advance     1.10

# Delay of the SRAM's own branch buffer and its wire, as in the base.
set branch_delay     0.35

# SRAMs outside this advance on the estimated wires are moved to another
# tree net: 0.05 ns inside the check's low end, and 0.15 ns inside its high
# end, since the extracted advance came out up to 0.15 ns above the
# estimate on the base.
set trim_window {1.00 1.25}

# Gated branches are delayed until they come within this much of the
# ungated registers' mean arrival (flow/lib/gated_lag.tcl), which brings
# the register mean near the ungated registers on port paths.
set gated_lag        0.03

source flow/lib/clock_tree.tcl
