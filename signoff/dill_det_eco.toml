include = "signoff/dill_det.limits.toml"
design = "design.json"

# 90,000 cells flat on 5.8 mm2: every tool gets four times its time-out.
patience = 4

# The base revision's routed database and synthesized netlist, and the
# ECO's own build folder.
[vars]
base  = "build/dill_det"
build = "build/dill_det_eco"
final = "8_final"

[files]
synth = "$base/1_synth.v"
odb   = "$build/$final.odb"
gds   = "$build/$final.gds"

# ----------------------------------------------------------------------------
# ECO revision targets
# ----------------------------------------------------------------------------

# The maximum transition of 0.9 ns on core nets is set in the ECO's SDC,
# which electrical reads; the included limit of 1.2 ns bounds it.

[[timing.clock]]
name = ["clk"]
modes = ["func"]
uncertainty_ns = [0.06, 0.26]

[[timing.clock]]
name = ["sample_clk"]
modes = ["func"]
uncertainty_ns = [0.06, 0.375]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
uncertainty_ns = [0.06, 0.375]

# ----------------------------------------------------------------------------
# Frozen design
# ----------------------------------------------------------------------------

# Metal5 carries signal wires as well as grid stripes, and the layer check
# compares every wire and via on it. The ECO reroutes nets that use Metal5
# (199 changes on the development round), so only TopMetal1 is held here.
# The grid's own special wires on Metal1, Metal5 and TopMetal1, and the
# macro places, are held by the ECO's own check.
[frozen]
start  = "$base/8_final.odb"
keep   = ["logic", "clock_tree", "pins", "pin_order", "outline"]
layers = ["TopMetal1"]
reason = "the ECO adds and sizes buffers on the signed-off routed database; macros, pins, the power grid and the clock tree stay"

# At most 4% of the base's 96,385 standard cells (fill aside) are added,
# resized or moved, which is 3,855. The sum is held by the ECO's own check.
[[goal]]
figure = "cells_added"
max = 3855

[[goal]]
figure = "cells_resized"
max = 3855

[[goal]]
figure = "cells_moved"
max = 3855

[[goal]]
figure = "cells_removed"
max = 0

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/eco/dill_det_func.sdc", "constraints/dill_det_crossings.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/eco/dill_det_shift.sdc", "constraints/dill_det_crossings.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Clock-domain crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from = ["u_sample_fifo.wr_gray*", "u_sample_fifo.wr_bin*"]
to = ["u_sample_fifo.u_wr_gray_sync.stage1*"]
reason = "Gray write pointer into the core domain; bit 3 of the Gray and binary counts is one register"

[[crossing]]
scheme = "synchroniser"
from = ["u_sample_fifo.rd_gray*", "u_sample_fifo.rd_bin*"]
to = ["u_sample_fifo.u_rd_gray_sync.stage1*"]
gated_by = ["u_core_reset_to_sample.*"]
reason = "Gray read pointer into the sample domain, cleared with the write side by the synchronized core reset"

[[crossing]]
scheme = "qualified"
from = ["u_sample_fifo.entry*"]
reason = "FIFO words, read only once the synchronized write pointer shows them"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "sample_rst_n"]
to = ["u_core_reset_to_sample.stage1*", "u_sample_reset_to_core.stage1*", "u_sample_reset_sync.stage1*"]
reason = "each reset pin, synchronized into the other domain as a synchronous clear; the sample reset also into its own domain, as the input registers' synchronous clear"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous assertion, release through the core domain's two-stage reset synchronizer"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after global placement; the RTL leaves scan_in unread and ties scan_out low"

# ----------------------------------------------------------------------------
# Registers that synthesis merged
# ----------------------------------------------------------------------------

# Synthesis merges registers whose next states are equal, and the netlist
# keeps one of each pair. The synthesized netlist lacks: the top bit (bit 9)
# of four of the eight sums in each engine's extrinsic unit, the metric
# unit's ring_lane and ring_word (equal to the lane and word fields of
# pair_tag), bit 3 of each FIFO Gray pointer (equal to bit 3 of its binary
# pointer; the write side's reaches the rtl check under the name of its
# synchronizer's input, u_wr_gray_sync.d), and read_stage_valid[0] (equal to
# port_ren). Without this table the rtl check found no partner for them and
# reported 697 registers as differing or unmatched, all in these four
# units. The table names whole registers, since the check
# matches names without bit indexes, so the unmerged bits of these registers
# are left unpaired as well; what they feed is compared.
[[retimed]]
registers = ["u_engine*.u_extrinsic.sum", "u_metric_unit.ring_lane", "u_metric_unit.ring_word",
             "u_sample_fifo.rd_gray", "u_sample_fifo.wr_gray", "u_sample_fifo.u_wr_gray_sync.d",
             "u_llr_exchange.read_stage_valid"]
reason = "synthesis merged a bit of each of these registers with an equal register, which the rtl check does not pair"
