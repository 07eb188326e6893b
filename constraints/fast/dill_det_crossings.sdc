# ============================================================================
# dill_det_crossings.sdc : crossing bounds, 130 MHz speed grade
# ============================================================================

# ----------------------------------------------------------------------------
# sample_clk to clk: sample FIFO
# ----------------------------------------------------------------------------

# Gray write pointer into its synchronizer. Bounded below the 7.692 ns core
# period, so that the core side never captures two updates mixed.
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks sample_clk] \
  -to [get_pins {u_sample_fifo.u_wr_gray_sync.stage1*/D}]
# Asynchronous capture: the synchronizer, not a hold check, makes it safe.
set_false_path -hold -from [get_clocks sample_clk] \
  -to [get_pins {u_sample_fifo.u_wr_gray_sync.stage1*/D}]

# FIFO words are read only after the synchronized write pointer shows them,
# so one core period is enough to keep a word settled when it is read.
set_max_delay 7.692 -ignore_clock_latency -from [get_cells {u_sample_fifo.entry*}] \
  -to [get_clocks clk]
# The word is held for at least two core cycles before it is read.
set_false_path -hold -from [get_cells {u_sample_fifo.entry*}] -to [get_clocks clk]

# ----------------------------------------------------------------------------
# clk to sample_clk: sample FIFO
# ----------------------------------------------------------------------------

# Gray read pointer into its synchronizer. The read pointer can move every
# core cycle, so the bound stays below the 7.692 ns core period.
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks clk] \
  -to [get_pins {u_sample_fifo.u_rd_gray_sync.stage1*/D}]
# Asynchronous capture: the synchronizer, not a hold check, makes it safe.
set_false_path -hold -from [get_clocks clk] \
  -to [get_pins {u_sample_fifo.u_rd_gray_sync.stage1*/D}]
