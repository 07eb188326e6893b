# ============================================================================
# clock.tcl : dill_det_fast clock tree settings
# ============================================================================

# Sourced by the clock tree stage on 4_place.odb, after load_stage with
# the slow and fast corners. The trees are built by flow/lib/clock_tree.tcl
# with these settings.

set clock_buffers    {sg13g2_buf_8 sg13g2_buf_16}
set clock_root_cell  sg13g2_buf_16
set leaf_cluster     8
set buffer_distance  100.0

# The SRAM clock pins are clocked this much ahead of the registers at the
# slow corner. Every macro's window at slow (flow/dill_det_fast/setup.tcl)
# holds 0.98 to 1.38 ns, and the extracted advance came out up to 0.15 ns
# above the estimate on the base, so each SRAM is trimmed to 0.98 to
# 1.20 ns on estimated wires.
set sram_advance     1.10
set branch_delay     0.35
set trim_window      {0.98 1.20}

source flow/lib/clock_tree.tcl
