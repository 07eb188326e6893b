# ============================================================================
# setup.tcl : dill_det_compact block settings (the compact derivative)
# ============================================================================

# The derivative is the base design in a smaller outline, built to the
# production targets (hold at 0.06 ns uncertainty, 0.9 ns transition on
# every core net) in its own flow. It takes every base setting and changes
# only those below. Its synthesized netlist is the base's (flow/compact.mk).

source flow/dill_det/setup.tcl

set build_dir     [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/dill_det_compact"}]
set sdc_func      {constraints/compact/dill_det_func.sdc constraints/dill_det_crossings.sdc}
set sdc_shift     {constraints/compact/dill_det_shift.sdc constraints/dill_det_crossings.sdc}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The outline limit is 85% of the base's die (4,970,000 um2), about 1.6:1
# with the long side north. 460 rows of 3.78 um give a core 1,738.80 um
# high; with the die margins the die is 1,761.48 um high and, at 1.6 on
# the 3.36 um macro grid, 2,815.68 um wide: 4,959,763 um2, 84.8% of the
# base's die. The core is 2,795.52 x 1,738.80 um.
set core_rows     460
set die_area_max  4970000

# The first trial overflowed by one track at the inner end of engine 1's
# cm_ram channel, which carries both metric ports' data along the
# widest macros (record 21). Two rows move from each llr_ram channel (31
# to 29 rows) to the cm_ram channel of the group (31 to 33 rows).
set channel_trade 2

# The first row above the back edge of engines 0 and 2's even cm_ram, where
# the narrower alpha_ram leaves a notch, starts 2.18 um above the SRAM and
# is mirrored, so its NWell faces the SRAM's across less than the 1.8 um of
# PWell that NW.b1 asks (58 markers, record 24). Rows are cut 2.40 um from
# macro tops and bottoms, as from their sides, which removes that row.
set row_halo      2.40

# ----------------------------------------------------------------------------
# Repair aims
# ----------------------------------------------------------------------------

# Slew repair aims at 0.80 ns, 11% inside the 0.9 ns limit of the
# derivative's SDC, and the flow ends with the ECO revision's loop until no
# core pin is over 0.9 ns. A wider margin (the base's 25%, 0.675 ns)
# would spend area on nets that the limit does not need.
set slew_margin   11
set detour_slew   0.8

# Hold repair keeps 0.03 ns beyond the SDC's 0.06 ns hold uncertainty, as
# the base keeps it beyond its 0.04 ns. Every hold repair moves its new
# cells out of the recursion loops' boxes, since the loops share the
# interface channels with the SRAM paths that need hold cells.
set hold_margin   0.03
set hold_outside_loops 1

# The flow ends with the ECO revision's rounds (flow/compact.mk, stage
# loop) on the derivative's own SDC, which has the ECO's targets.
set eco_sdc       $sdc_func

# ----------------------------------------------------------------------------
# Own clock check
# ----------------------------------------------------------------------------

# SRAM clock advance window by corner, on the extracted route, with the
# 0.06 ns hold uncertainty and the 5% derate on the diverging clock paths.
# Low end: on the base's routed layout the worst SRAM input (engine 0's
# alpha_ram A_DIN) held 0.072 ns at fast with 0.04 ns uncertainty, its
# SRAM advanced 0.464 ns. At 0.06 ns it keeps 0.052 ns, which an advance
# 0.050 ns smaller (0.052 / 1.05) uses up, so fast needs 0.42 ns. The
# base's slow advance was 2.2 to 2.4 times the fast one, hence 0.95 ns at
# slow. High end: the advance takes time from the paths into the SRAM
# inputs, whose worst setup slack on the base's ECO layout was 1.244 ns at
# slow (alpha_ram B_MEN, advanced 1.0 to 1.19 ns). A high end of 1.40 ns
# keeps about 1 ns of that slack, and 0.65 ns at fast.
set advance_windows {slow {0.95 1.40} fast {0.42 0.65}}
