# ============================================================================
# clock.tcl : dill_det clock tree settings
# ============================================================================

# Sourced by the clock tree stage on 4_place.odb, after load_stage with
# the slow and fast corners. The trees are built by flow/lib/clock_tree.tcl
# with these settings.

set clock_buffers    {sg13g2_buf_8 sg13g2_buf_16}
set clock_root_cell  sg13g2_buf_16
set leaf_cluster     8
set buffer_distance  100.0

# The SRAM clock pins are clocked about 1.0 ns ahead of the registers at
# the slow corner on sign-off's extraction: 1.08 ns data hold, plus 0.06 ns
# of uncertainty and OCV, less 0.32 ns of flop clock to output, rounded
# up. The tree stage works on the placement estimate, whose SRAM branches
# came out slower than extracted: on record 30's layout each SRAM's
# extracted advance was 0.12 to 0.22 ns above the estimate, so the
# estimate aims lower.
set sram_advance     0.95

# Delay of the SRAM's own branch buffer and its wire, which come after the
# tree net. It was measured at 0.2 to 0.5 ns, and the tree's levels leave
# an advance of 0.8 to 1.1 ns at most SRAMs.
set branch_delay     0.35

# The branch buffer and its wire take 0.2 to 0.6 ns, depending on the
# distance to the chosen net, so an SRAM whose advance falls outside this
# window is moved to the net whose arrival, plus the branch delay just
# measured, comes nearest the target. The flow's own clock check allows
# 0.75 to 1.25 ns on the extracted route, which came out 0.12 to 0.22 ns
# above the estimate on record 30 and 0.004 to 0.178 ns above it on
# record 32, where this window gave 0.888 to 1.180 ns extracted.
set trim_window {0.90 1.00}

# Moved clock gates and root buffers keep their places while the cells
# around them are legalized (flow/lib/clock_tree.tcl).
set hold_moved_cells 1

source flow/lib/clock_tree.tcl
