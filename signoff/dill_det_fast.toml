include = "signoff/dill_det_fast.limits.toml"
design = "design_fast.json"

# The 130 MHz speed grade: the detector at a 7.692 ns core clock in the
# production revision's die, to the production targets (0.06 ns hold
# uncertainty and 0.9 ns transition, in the included limits and its own SDC).

# 90,000 cells flat on 5.8 mm2: every tool gets four times its time-out.
patience = 4

[vars]
final = "8_final"

[files]
synth = "build/dill_det_fast/1_synth.v"
odb   = "build/dill_det_fast/$final.odb"
gds   = "build/dill_det_fast/$final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/fast/dill_det_func.sdc", "constraints/fast/dill_det_crossings.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/fast/dill_det_shift.sdc", "constraints/fast/dill_det_crossings.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from = ["u_sample_fifo.wr_gray*", "u_sample_fifo.wr_bin*"]
to = ["u_sample_fifo.u_wr_gray_sync.stage1*"]
reason = "Gray write pointer into the core domain; bit 3 of the Gray and binary counts is one register"

[[crossing]]
scheme = "synchroniser"
from = ["u_sample_fifo.rd_gray_late*"]
to = ["u_sample_fifo.u_rd_gray_sync.stage1*"]
gated_by = ["u_core_reset_to_sample.*"]
reason = "Gray read pointer into the sample domain from its one-cycle copy rd_gray_late, a register of its own that shares no bit with the binary count, cleared with the write side by the synchronized core reset"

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
