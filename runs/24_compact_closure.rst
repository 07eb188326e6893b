Compact derivative, routing, repair and the final loop
=====================================================

The derivative's database of record 23 was routed, repaired and closed by
the flow's later stages (``make compact-final``, commit 0caec65, 8
threads): detailed routing, two repair rounds on sign-off's extraction,
the ECO revision's three rounds as the loop stage, fill and GDS. No
setting changed after global route.

Routing and repair
------------------

Detailed routing took 51 minutes and ended with no violation. Two rounds
of antenna repair followed (35 and then 3 nets, 64 diodes), after which
no net broke its ratio. Each repair round reads sign-off's extraction
of the database before it, aims slew repair at 0.80 ns and repairs hold
with 0.10 ns of slack wanted at 0.06 ns of uncertainty::

    route_repair: routed, setup WNS 0.334 ns, TNS 0.00 ns, hold WNS -0.078 ns
    route_repair: 111 SRAM pin buffers
    route_repair: 32 hold cells, 0 in a loop box moved out, 0 left inside
    route_repair: 934 nets routed again
    route_repair: routed, setup WNS 0.339 ns, TNS 0.00 ns, hold WNS 0.040 ns
    route_repair: 2 SRAM pin buffers
    route_repair: 1 hold cells, 0 in a loop box moved out, 0 left inside
    route_repair: 63 nets routed again

The loops' worst setup slack stayed between 0.844 and 2.041 ns before
and after each hold repair.

Final loop
----------

The pins over 0.8 ns before the loop, counted on sign-off's extraction
of ``loop_0`` (the repaired database), and after it::

    slew_count: loop_0.odb core pins over 0.8 ns 3, over 0.9 ns 2, over 1.0 ns 0, over 1.2 ns 0, worst 0.930 ns
    slew_count: loop_3.odb core pins over 0.8 ns 1, over 0.9 ns 0, over 1.0 ns 0, over 1.2 ns 0, worst 0.860 ns

The first round found the two pins over 0.9 ns on one net that detours
round an SRAM strip, buffered it beside its driver and routed two nets
again. The second and third rounds found nothing and kept their wires::

    eco: start, setup WNS 0.336 ns, TNS 0.00 ns, hold WNS 0.045 ns, TNS 0.000 ns, 2 slew violations
    eco: 1 detour nets buffered, 1 cells added or resized
    eco: 2 nets routed again
    eco: start, setup WNS 0.336 ns, TNS 0.00 ns, hold WNS 0.045 ns, TNS 0.000 ns, 0 slew violations
    eco: 0 nets routed again

Release 1.0's base held 270 pins over 0.8 ns (record 21), which set the
loop's area budget. The derivative's own repairs at 0.80 ns left 3, so
the loop spent one buffer.

Final database
--------------

The flow's own timing of ``8_final``, one corner a session on OpenROAD's
extraction::

    report: 8_final slow (extracted) setup WNS 0.574 ns TNS 0.00 ns, hold WNS 0.210 ns TNS 0.00 ns
    report: 8_final fast (extracted) setup WNS 3.161 ns TNS 0.00 ns, hold WNS 0.034 ns TNS 0.00 ns

Hold cells of every repair, and how many each moved out of a loop box:

===================  ===========  =====================
Repair               hold cells   moved out of a box
===================  ===========  =====================
after the tree       871          89
global route         1,121        57
first routed round   32           0
second routed round  1            0
final loop           0            0
===================  ===========  =====================

Own checks
----------

The derivative's own checks (``make compact-own-checks``) on this
database::

    check_floorplan: core 460 rows (set 460), die 4959764 um2 (at most 4970000)
    check_floorplan: west field: channels 112.5 126.9 126.9 112.9 um, corridor 62.7 um
    check_floorplan: 132 north pins and 24 west pins checked
    check_floorplan: build/dill_det_compact/4_place.odb meets the floorplan targets
    sram  advance slow: 1.102 to 1.336 ns over 24 clock pins
    sram  input hold slow: worst slack 0.274 ns at u_engine1.u_alpha_ram.u_macro/A_DIN[27]
    sram  advance fast: 0.497 to 0.583 ns over 24 clock pins
    sram  input hold fast: worst slack 0.076 ns at u_engine1.u_alpha_ram.u_macro/A_DIN[27]
    scan_shift: PASS (build/dill_det_compact/8_final.v)
    reset_x: PASS (build/dill_det_compact/8_final.v)
    hold_check: 2025 hold buffers, 33067.4 um2 of 1570996.4 um2 (2.10%, at most 10%)

Each has its failing run, and each failed as it must: a moved pin and a
die widened by a tenth (floorplan), the placed database without a tree
(clocks), a cut chain (scan shift), the RTL without a reset (four-state)
and 20,000 added delay cells (hold share, 18.95%).

The clock check failed at first on its fanout rule::

    FAIL clock net clknet_5_13_0_u_pass_sequencer.command_clk drives 10 pins

That net drives five registers and a load inverter, and the router's
antenna repair hung four diodes on it. The check counted the diodes as
loads, which sign-off's electrical check does not do (antenna diodes
count as capacitance and not as fanout), so the check now leaves antenna
cells out of the count. It then passed with a largest fanout of 8 at
both corners. The base's figure is unchanged.

The SRAM advance is inside the window at both corners (0.95 to 1.40 ns
at slow, 0.42 to 0.65 ns at fast), and the worst SRAM input keeps
0.076 ns of hold at fast with 0.06 ns of uncertainty.

Hand-off
--------

``make handoff REVISION=compact`` wrote the derivative's GDS, LEF,
Liberty at slow, typical and fast (one session a corner), netlists with
and without supply pins, SPEF per corner and SDC per mode, and the port
check passed on them, its four corrupted copies failing::

    check_ports: PASS, 156 port bits in build/handoff/compact
    handoff fault: every corrupted copy fails, as it must

Sign-off
--------

``signoff run signoff/dill_det_compact.toml --record -j 9`` on this
database (commit 0caec65, with the clock check's fix of this record not
yet committed, which sign-off does not read) ended SIGNOFF FAIL on DRC
alone, with 28 checks passed::

    PASS  electrical   19 of 19 items passed, 205 s
    PASS  slack        36 of 36 items passed, 225 s
    PASS  clocks       16 of 16 items passed, 343 s
    PASS  ir           2 of 2 items passed, 1161 s
    PASS  lvs          12 of 12 items passed, 1421 s
    PASS  gatesim      24 of 24 items passed, 1489 s
    PASS  rtl          7 of 7 items passed, 1574 s
    FAIL  drc          3 of 4 items passed, 3455 s
            fail rule/NW.b1: 58 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um' at (2056.10, 1276.36) in dill_det, (2053.28, 1276.36) in dill_det, (2044.86, 1276.36) in dill_det and 55 more
    SIGNOFF FAIL dill_det_compact (not signed off): 28 passed; failed: drc; not applicable: frozen, rebuilt, levels, faults, record

The run wrote the derivative's 15 figures to ``runs/signoff.csv``.

=============================  =====================
Figure                         derivative
=============================  =====================
setup WNS, slow                +0.336 ns
hold WNS, fast (0.06 ns)       +0.0445 ns
worst core transition, slow    0.860 ns (slew count)
clock pin slew, typical        87.2 ps
static IR drop                 0.115% (1.38 mV)
power                          105.97 mW
cell area                      1,570,996 um2
placed cells                   97,520
DRC markers                    58 (NW.b1)
=============================  =====================

Cause of the DRC markers
------------------------

All 58 markers lie at y 1275.46 to 1277.25 um, in two stretches of 80 um:
x 715 to 794 um in the west field and 2019 to 2098 um in the east. There
the even ``cm_ram`` of engine 0 (and of engine 2) ends at y 1275.46 with
its back edge, and the ``alpha_ram`` above it, 81 um narrower, leaves a
notch. The first row above the keep-out band starts at 1277.64 um and is
a mirrored row, whose NWell lies at its bottom edge. The PWell between
that NWell and the SRAM's own is just under the rule's 1.8 um. The
mirror-image notch in the south half has no marker, and release 1.0's
DRC had none at these edges. The cells in that row are registers, buffers and filler cells.

The fix keeps that row out. The derivative now cuts rows 2.40 um from
the tops and bottoms of the macros, as from their sides (``row_halo``,
1.92 um before), which removes the mirrored row, since it starts 2.18 um
above the SRAM. It was judged at placement only, in a probe folder with
the rest of the flow unchanged: in both notches the first row is now the
unmirrored row at 1281.42 um, whose PWell faces the SRAM, the floorplan
check passes, the placed setup slack is +1.139 ns (record 23: +1.147 ns),
and the cm_ram channels lose only the row that the pin-edge keep-out band
already covered in part (94,891 to 91,925 um2 of free rows each). The
derivative has not been routed or signed off with it. It changes the floorplan, so the whole flow runs again. The item stands
in ``signoff/pending`` with its figure and cause, and the derivative is
not signed off.

Base revision with the changed scripts
--------------------------------------

The derivative's per-block settings changed shared scripts (common,
floorplan, global placement, clock tree, global route, routed repair,
final stage, ECO rounds). To see that release 1.0 still rebuilds, the
base flow ran from synthesis to its final stage in a separate folder
(``make -f flow/Makefile final BUILD=build/base_check``, the scripts of
commit 0caec65 with this record's clock check, which the flow does not
read, on 6 cores beside the derivative's runs). Every stage's result was
compared by MD5 with record 20's clean run:

==================  =========================================
Database            against record 20
==================  =========================================
``1_synth.v``       equal
``2_floorplan``     equal
``3_gplace``        equal
``4_place``         equal
``5_cts``           differs: three cells mirrored the other way
``6_grt``           equal
``7_route``         equal
``7_repair``        equal
``8_final``         equal (database, DEF, netlist and GDS)
==================  =========================================

The tree stage's result also differed between record 20 and the build
that records 17 to 19 used, by mirrored cells alone, and both became equal
again at global route, whose legalization decides the orientation anew.
The repair stages read sign-off's extraction through the base
configuration, whose files point at ``build/dill_det``; its ``7_route``
and ``7_repair_1`` were the same files by MD5, so the extraction was the
same. The ECO revision was then rebuilt from this database with the changed
ECO scripts (``make eco ECO_BASE=build/base_check
ECO_BUILD=build/base_check_eco``, 4 threads). Its rounds printed record
20's lines, and its ``8_final`` database, DEF, netlist and GDS are equal by
MD5 to record 20's ECO revision::

    eco: start, setup WNS 0.051 ns, TNS 0.00 ns, hold WNS 0.020 ns, TNS 0.000 ns, 1 slew violations
    eco: 158 nets routed again
    eco: start, setup WNS 0.058 ns, TNS 0.00 ns, hold WNS 0.021 ns, TNS 0.000 ns, 0 slew violations
    eco: 6 nets routed again

The row cut of the next commit reaches the base's floorplan as the same
command (``row_halo`` is the base's 1.92 um keep-out), and the base was
not run again with it. Neither rebuild is a clean ``make signoff``: the
hand-off views and sign-off runs of release 1.0 were not repeated.
