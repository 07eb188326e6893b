ECO revision on the base of record 11
=====================================

The hold and transition ECO (``make eco``) was applied to a copy of the
base's routed ``8_final`` of record 11 (commit 9187902). It raises the hold
uncertainty to 0.06 ns and holds core nets to 0.9 ns at the slow corner,
with macros, pins, the power grid and the clock tree frozen. Each round
reads sign-off's extraction of the database before it, resizes or buffers
what misses, and routes the changed nets again. The run used 4 threads.

The ECO scripts changed while this run went on: they were taken from the
working tree from 19:04 on, and their final form was committed at 700dff1
and f957106. The stage hashes no longer match, so the committed scripts
have not yet produced this database. The rerun of ``make eco`` on the
committed scripts is record 15.

Rounds
------

The lines of the three rounds::

    eco: start, setup WNS 0.051 ns, TNS 0.00 ns, hold WNS 0.020 ns, TNS 0.000 ns, 1 slew violations
    eco: 71 cells added or resized for transition
    eco: 158 nets routed again
    eco: start, setup WNS 0.058 ns, TNS 0.00 ns, hold WNS 0.021 ns, TNS 0.000 ns, 0 slew violations
    eco: 3 cells added or resized for transition
    eco: 6 nets routed again
    eco: start, setup WNS 0.058 ns, TNS 0.00 ns, hold WNS 0.021 ns, TNS 0.000 ns, 0 slew violations
    eco: 0 nets routed again

The base already met both ECO targets on hold: with 0.06 ns of uncertainty
no endpoint missed, since the base kept 0.03 ns of margin at every corner
(record 11, section 6). The ECO added one delay cell. The transition work
was on one core pin over 0.9 ns and on the nets that its buffers moved.
No hold buffer went into the recursion loops' boxes, and every loop's setup
slack stayed between 0.80 and 1.65 ns before and after.

Own checks
----------

``flow/check_eco.sh`` on the base and ECO databases::

    eco_check: cells   96385 standard cells in the base, 58 added, 0 removed, 25 resized, 0 moved: 83 touched (0.09%, at most 3855)
    eco_check: hold    1770 hold buffers, 28903.4 um2 of 1558477.1 um2 (1.85%, at most 10%); the ECO added 1, 16.3 um2
    eco_check: macros  16 macros, 0 moved, turned, swapped, added or removed
    eco_check: grid    93645 special shapes in the base (Metal1 501, Metal5 14024, TopMetal1 80), 0 missing, 0 added
    check_eco: passed

Fill and tap cells are not counted among the standard cells, because the
fill is placed again after the ECO and carries no function. The hold
buffers counted are all delay cells and hold buffers of the design, the
base's included.

Sign-off
--------

``signoff run signoff/dill_det_eco.toml --only lock, design, frozen, equiv,
structure, placement, macros, grid, routing, antenna, parasitics, slack,
electrical, clocks, goals, sdc, constrained, exceptions`` passed every
check it ran, except goals, which could not read the bench figures
because bench was not in the run. The frozen check counts 54 cells added,
25 resized and 14 moved, against the own check's 58, 25 and 0, because
the two count buffers and moves differently; both are far inside the 4%.

=======================================  ==================  ==================
Figure                                   base (record 11)    ECO revision
=======================================  ==================  ==================
hold uncertainty                         0.04 ns             0.06 ns
hold WNS, fast                           +0.040 ns           +0.021 ns
hold WNS, slow                           +0.056 ns           above +0.02 ns
setup WNS, slow                          +0.051 ns           +0.058 ns
core pins over 0.9 ns, slow              1 (1.110 ns)        0
clock pin slew, typical                  59 ps               59 ps
cells added / resized / moved (frozen)   n/a                 54 / 25 / 14
hold-buffer area share                   1.85%               1.85%
logic, clock tree, pins (frozen)         n/a                 0 changes
=======================================  ==================  ==================

Not run: bench, coverage, mutants and rtl (the RTL is the base's),
gatesim, size, crossings, power, ir, drc, lvs, corners and record. The ECO
revision has therefore not been through its whole sign-off run and is not
signed off. DRC and LVS of its GDS are the first open items.
