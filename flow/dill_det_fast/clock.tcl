# ============================================================================
# clock.tcl : dill_det_fast clock tree settings
# ============================================================================

# Sourced by the clock tree stage on 4_place.odb, after load_stage with
# the slow and fast corners. The trees are built by flow/lib/clock_tree.tcl
# with these settings.

set clock_buffers    {sg13g2_buf_8 sg13g2_buf_16}
set clock_root_cell  sg13g2_buf_16
set leaf_cluster     8

# Buffers 200 um apart give the register tree 15 levels in place of 20;
# at 250 um and more the gated trees' roots drove 10 to 32 loads.
set buffer_distance  200.0

# The SRAM clock pins are clocked this much ahead of the registers at the
# slow corner. Every macro's window at slow (flow/dill_det_fast/setup.tcl)
# holds 0.98 to 1.38 ns, and the extracted advance came out up to 0.15 ns
# above the estimate on the base, so each SRAM is trimmed to 0.98 to
# 1.20 ns on estimated wires.
set sram_advance     1.10
set branch_delay     0.35
set trim_window      {0.98 1.20}

source flow/lib/clock_tree.tcl

# Each gated branch is delayed, or its gate moved up one tree net, until
# its mean register arrival lies within 0.06 ns of the ungated registers'.
# On release 1.0's placement this took the register spread at slow from
# 0.72 to 0.26 ns (record 28).
set balance_cell     sg13g2_buf_8
set balance_window   0.06
set balance_rounds   10
source flow/lib/clock_balance.tcl
