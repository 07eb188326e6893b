ECO revision on the development base
====================================

The hold and transition ECO (``make eco``, ``flow/eco.mk``) was developed
on a copy of the routed database of the frozen netlist's run (record 10,
flow at commit d0fbcb6), not on the final base revision. Every figure
below rests on that development base. The ECO revision raises the hold
uncertainty to 0.06 ns and lowers the maximum transition on core nets to
0.9 ns, and it may add, resize or move at most 4% of the base's 96,417
standard cells (fill aside), which is 3,856.

Each round reads sign-off's extraction of the database before it (maximum
RC at the slow corner, minimum at the fast one), repairs slew, then setup
if it is short of 0.05 ns, then hold with a margin of 0.02 ns, legalizes
only the new and resized cells, routes the changed nets again and mends
antenna ratios. Fill, DEF, netlists and GDS follow the last round.

1. Starting point
-----------------

The base database met the new hold uncertainty but not the new slew
limit. The ECO's own report on the base, with sign-off's parasitics and the
ECO constraints (``flow/lib/eco_report.tcl``)::

    eco_report: func slow setup WNS 0.243 ns TNS 0.00 ns, hold WNS 0.115 ns TNS 0.000 ns
    eco_report: func slow slew worst 1.344 ns at place23650/A, 469 pins over 0.9 ns, 469 pins over their limit
    eco_report: func fast setup WNS 3.371 ns TNS 0.00 ns, hold WNS 0.012 ns TNS 0.000 ns

Hold at the fast corner kept 0.012 ns, because the base's hold repair had
left 0.03 ns beyond its own 0.04 ns of uncertainty. The hold repair found
16 endpoints within its 0.02 ns margin, all scan-data inputs and short
register paths.

2. Cause and fix
----------------

The first round left 132 of the 469 pins over the limit on estimated
wires. ``repair_design`` logged EST-0027 and read every net that it
changed from wire load models, so it counted its own fixes as met. The
round now estimates placement parasitics at 1.3 times the platform's wire
figures first and reads sign-off's SPEF over them, so that only the
changed nets are estimated. Removing the fill after the estimate stopped
the repair with EST-0104, so the fill is removed first.

With that, 96 pins stayed over: the ``pending_data`` nets of the metric
ports of engines 0 and 2, which detour around the SRAM stacks. The worst
spans about 340 um between its pins but was extracted at 354 fF, and its
driver is an ``sg13g2_sdfrbpq_2`` that cannot grow, so the repair found
nothing to buffer. Every net that is still over after the repair now gets
an ``sg13g2_buf_8`` beside its driver, which the repair then sizes::

    eco: start, setup WNS 0.242 ns, TNS 0.00 ns, hold WNS 0.012 ns, TNS 0.000 ns, 469 slew violations
    eco: 223 cells added or resized for transition
    eco: transition repaired, setup WNS 0.287 ns, TNS 0.00 ns, hold WNS 0.012 ns, TNS 0.000 ns, 96 slew violations
    eco: 27 detour nets buffered, 27 cells added or resized
    eco: detours buffered, setup WNS 0.287 ns, TNS 0.00 ns, hold WNS 0.008 ns, TNS 0.000 ns, 0 slew violations
    eco: 16 cells added or resized for hold, 0 placed by the repair and 0 legalized inside a loop box
    eco: 558 nets routed again

The second round found 13 pins over on the routed wires and mended them
with 20 cells and 50 rerouted nets. The third found none over and resized
three cells inside the 10% slew margin.

One gate, ``_073759_/A0`` on a repair buffer's long net into the west
field, stayed at an antenna ratio of 204 against 200 after three diodes
and three routes, because the diodes found free sites only 30 to 45 um
away. The round
now gives each gate that is still over after the diode repair a buffer of
its own. In the third round that cleared it::

    eco: 1 gates buffered against antenna ratios, 2 nets routed again
    [INFO ANT-0002] Found 0 net violations.

A later try that buffered the gates before any diode (15 gates on 14
nets) left 8 nets over, since a buffer moves the long wire to its own
input, so diodes come first.

3. Hold buffers
---------------

Hold buffers land where the repair puts them, half way between the driver
and the first load. While they are legalized, the box of each recursion
loop (the cells on the worst paths into the state registers of the
forward, backward and training recursions of every engine, plus 5 um) is a
placement blockage. The 16 buffers (``sg13g2_dlygate4sd3_1``) went to the
places in the table below. None was placed inside a loop box, by the
repair or by legalization.

=====================================================  =====  ==========================================
Place                                                  Cells  Drivers
=====================================================  =====  ==========================================
spine beside the corridor, x 1126 to 1278 um           6      engine 1 training metric buffer, pass sequencer
spine at engine 2's channel below ``u_llr_ram2``       4      ``u_llr_exchange`` registers
engine 3's channel between its ``cm_ram`` macros       3      engine 2 ``pending_data`` (scan data)
east mouth of engine 1's channel over ``u_llr_ram1``   2      engine 1 training LLR buffer, one register
west mouth of engine 3's channel over ``u_llr_ram3``   1      engine 3 LLR port
=====================================================  =====  ==========================================

The paths were scan-data inputs and short register paths. No SRAM-output
or bank-select path fell under the new bound on this database. Engine 3's
forward loop does lie in the channel over ``u_llr_ram3``, and the buffer on
engine 3's LLR port ended 3 um west of its box.
The loops' setup slack before and after, at the slow corner with
sign-off's parasitics (round 1 and round 3 start lines), is given in the
table below.

=====================  ============  ===========
Loop                   before (ns)   after (ns)
=====================  ============  ===========
u_engine0 forward      1.077         1.073
u_engine0 backward     0.993         0.993
u_engine0 training     1.679         1.679
u_engine1 forward      1.693         1.695
u_engine1 backward     1.048         1.272
u_engine1 training     1.692         1.691
u_engine2 forward      1.447         1.581
u_engine2 backward     0.436         0.443
u_engine2 training     1.374         1.439
u_engine3 forward      1.386         1.386
u_engine3 backward     0.951         0.951
u_engine3 training     1.850         1.850
=====================  ============  ===========

4. Results
----------

Two runs reached GDS. The first (``build/eco_work_dev2``) ran rounds 1 and
2 under an earlier two-round ``make eco`` without the antenna buffers,
and its third round, fill and GDS by hand once they were added. The
second (``build/eco_work_dev4``) is a clean ``make -f flow/eco.mk eco``
with the scripts of commit f957106, in 1 h 52 min (round 1 63 min, round
2 29 min, round 3 14 min). Both placed the same 16 hold buffers and gave
the same loop slacks. ``signoff run signoff/dill_det_eco.toml --only
timing,frozen,equiv,goals,placement,macros,grid,routing,antenna`` on the
clean run::

    PASS  placement    3 of 3 items passed, 44 s
    PASS  equiv        6 of 6 items passed, 76 s
    PASS  antenna      1 of 1 items passed, 98 s
    PASS  electrical   19 of 19 items passed, 156 s
    PASS  slack        36 of 36 items passed, 160 s
    PASS  frozen       6 of 6 items passed, 181 s
    FAIL  clocks       14 of 16 items passed, 275 s
            fail slew/func/typ_1p20V_25C: 517.16 ps (at most 150), u_engine3.u_alpha_ram.b_dout[2]$_DFF_P_/CLK; 7 of 10747 pins over
    PASS  routing      6 of 6 items passed, 382 s
    ERROR goals        6 of 8 items passed, 0 s
    figures: ... setup_slack_ns=0.20526 hold_slack_ns=0.028333 ...

Grid, macros, parasitics, corners, constrained, exceptions and sdc passed
as well. The clock slew miss is the base's (518 ps on the same seven pins),
and the clock tree is frozen. The two goal errors are the included bench
goals, which that selection of checks does not measure. On the first run
``--only drc,lvs`` passed both (DRC 3 of 3 in 66 min, LVS 12 of 12), with
the lone fill_1 cells at the east row ends removed as in the base's final
stage.

The table below compares the base under the ECO constraints with the
clean run. Timing is sign-off's, the slew and loop rows come from ``make
eco-reports`` (``eco_report.tcl`` on sign-off's extraction of each
database), and the cell counts from ``make eco-checks``.

=============================================  ======================  ======================
Figure                                         base (d0fbcb6)          ECO (clean run)
=============================================  ======================  ======================
setup WNS, slow, func (ns)                     +0.243                  +0.205
hold WNS / TNS, fast, func and shift (ns)      +0.012 / 0              +0.028 / 0
hold WNS / TNS, slow, func and shift (ns)      +0.115 / 0              +0.136 / 0
worst transition, slow (ns)                    1.344                   0.889
pins over 0.9 ns, slow                         469                     0
loops' setup WNS, slow (ns)                    +0.436                  +0.443
standard cells added / resized / moved         n/a                     228 / 89 / 0
standard cells touched (share, budget 3,856)   n/a                     317 (0.33%)
hold buffers (cells, um2, share of cell area)  2,094, 34,194, 2.20%    2,110, 34,456, 2.21%
hold buffers added by the ECO (cells, um2)     n/a                     16, 261.3
=============================================  ======================  ======================

The 228 added cells are 184 buffers, 16 hold buffers and 28 antenna
diodes. Sign-off's frozen figures are 200 added, 89 resized, 45 moved and
972 nets rerouted. They leave the diodes out, and they count as moved the
45 resized cells that legalization shifted, which the own check counts
once, as resized. ``make eco-checks-fault`` showed every own check failing
on a copy with 4,000 resized and 12,000 added cells, a moved macro and an
extra grid wire on Metal1 and on Metal5.

5. Not run or not checked
-------------------------

Power, IR drop, the bench, gate simulation, coverage, mutants and the rtl
check were not run on the ECO, DRC and LVS were run on the first run only,
and the full ``signoff run`` was not made. Sign-off's frozen check holds
only TopMetal1 as a layer: Metal5 carries signal wires too, and the first
round changed 199 of them, so the grid's own special wires on Metal1,
Metal5 and TopMetal1 are held by the own check instead. Every figure here
is from the development base.
