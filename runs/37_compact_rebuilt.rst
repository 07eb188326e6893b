Derivative rebuilt with the current flow, and its release run
=============================================================

Record 33's derivative was built at commit 386c7c5 and signed off at
commit 236f485. Commits d223edd and 8382fbe then changed the tree, global
route and repair scripts that the derivative shares with the base (their
new steps run only where a block's settings ask for them), and only the
derivative's tree stage had run again since (record 34).

The run
-------

In the project's folder, with ``build/dill_det_compact`` absent, ``make
compact-gds`` ran from 08:16 to 10:32 on 2026-12-27 with 8 threads, at
the flow content of commit 58e3c2c (the derivative's stage inputs are the
same at commit 8ffb077), beside the speed grade's sign-off and release
runs of record 36. Stage times::

    stage synth: done in 0 s
    stage floorplan: done in 8 s
    stage gplace: done in 181 s
    stage place: done in 86 s
    stage cts: done in 272 s
    stage grt: done in 584 s
    stage route: done in 2585 s
    stage parasitics_1: done in 102 s
    stage repair_1: done in 1044 s
    stage parasitics_2: done in 108 s
    stage repair: done in 1133 s
    stage loop_copy: done in 0 s
    stage parasitics_loop_0: done in 110 s
    stage loop_1: done in 1119 s
    stage parasitics_loop_1: done in 113 s
    stage loop_2: done in 115 s
    stage parasitics_loop_2: done in 109 s
    stage loop_3: done in 123 s
    stage parasitics_loop_3: done in 116 s
    stage final: done in 9 s
    stage gds: done in 10 s

Every view came out equal to record 33's::

    a3a16f77c04b4ef7978d43a7e4ddef78  5_cts.odb
    7b9d742bd5983622983a2bfba0a476b9  8_final.odb
    9f4bd1becd75e8ffe3afdad1e8b6be02  8_final.v
    d1df9893730d3575daefbf09b8896d5a  8_final.def
    d484acd89647ac682ec9a9027fc681c0  8_final.gds (flow/lib/gds_digest.py)

So the database that record 33 signed off is the one that the current
flow builds, and record 33's sign-off run, own checks and hand-off views
stand for it. None of them was run again here.

Release run
-----------

``signoff run signoff/dill_det_compact.toml --release -j 6 --out
build/release/dill_det_compact`` (``make release-compact``'s command) ran
from 10:33 to 10:57 on that database, with the project's checkout at
commit 25dfc46. Verdict lines::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 14 s
    PASS  structure    6 of 6 items passed, 38 s
    PASS  placement    3 of 3 items passed, 44 s
    PASS  antenna      1 of 1 items passed, 80 s
    PASS  bench        16 of 16 items passed, 90 s
    PASS  equiv        6 of 6 items passed, 117 s
    PASS  crossings    7 of 7 items passed, 117 s
    PASS  grid         7 of 7 items passed, 121 s
    PASS  coverage     3 of 3 items passed, 149 s
    PASS  parasitics   3 of 3 items passed, 246 s
    PASS  electrical   19 of 19 items passed, 246 s
    PASS  slack        36 of 36 items passed, 247 s
    PASS  corners      12 of 12 items passed, 248 s
    PASS  constrained  19 of 19 items passed, 457 s
    PASS  exceptions   3 of 3 items passed, 461 s
    PASS  clocks       16 of 16 items passed, 461 s
    PASS  sdc          23 of 23 items passed, 462 s
    PASS  routing      6 of 6 items passed, 538 s
    PASS  macros       15 of 15 items passed, 561 s
    PASS  power        4 of 4 items passed, 622 s
    PASS  ir           2 of 2 items passed, 806 s
    PASS  drc          3 of 3 items passed, 1067 s
    PASS  lvs          12 of 12 items passed, 1276 s
    PASS  gatesim      24 of 24 items passed, 1290 s
    PASS  mutants      2 of 2 items passed, 1329 s
    PASS  rtl          7 of 7 items passed, 1427 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS dill_det_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its figures equal the derivative's rows of ``runs/signoff.csv`` (its
``record`` item passed): setup +0.706 ns, hold +0.043 ns at 0.06 ns,
105.4 mW. At a release of over 10,000 cells sign-off leaves the kit's
extra DRC rules out; record 33's sign-off run ran them.
