ECO revision: committed scripts and the whole sign-off run
==========================================================

Record 13 applied the ECO with scripts that changed while it ran. This
run applied it again with the committed scripts (commit 2a5d123, which
adds only the shared lone-fill procedure to them), on the base database
of record 11, in the build folder ``build/dill_det_eco2``::

    make eco ECO_BUILD=build/dill_det_eco2          # 4 threads, 75 min 51 s
    make eco-checks ECO_BUILD=build/dill_det_eco2
    make eco-reports ECO_BUILD=build/dill_det_eco2
    signoff run signoff/dill_det_eco.toml -D build=build/dill_det_eco2 --record -j 4

The base ``8_final`` that it starts from is the one that ``make signoff``
from a clean checkout rebuilt bit for bit (record 16: equal DEF and
netlist checksums).

Rounds
------

The lines of the three rounds::

    eco: start, setup WNS 0.051 ns, TNS 0.00 ns, hold WNS 0.020 ns, TNS 0.000 ns, 1 slew violations
    eco: 71 cells added or resized for transition
    eco: 1 cells added or resized for hold, 0 placed by the repair and 0 legalized inside a loop box
    eco: 158 nets routed again
    eco: 1 gates buffered against antenna ratios, 2 nets routed again
    eco: start, setup WNS 0.058 ns, TNS 0.00 ns, hold WNS 0.021 ns, TNS 0.000 ns, 0 slew violations
    eco: 3 cells added or resized for transition
    eco: 6 nets routed again
    eco: start, setup WNS 0.058 ns, TNS 0.00 ns, hold WNS 0.021 ns, TNS 0.000 ns, 0 slew violations
    eco: 0 nets routed again

The one hold cell::

    eco: hold cell hold28969 sg13g2_dlygate4sd3_1 at 178.56 676.62,
      driven by u_engine1.u_forward_metric_buffer.entry[0][17]$_DFFE_PP_/Q

It sits on a scan-shift path of engine 1, beside its launching register,
outside every recursion loop's box; no hold cell went into a loop's rows.

Own checks
----------

``make eco-checks`` (``flow/check_eco.sh``) on the base and this ECO::

    eco_check: cells   96385 standard cells in the base, 57 added, 0 removed, 25 resized, 0 moved: 82 touched (0.09%, at most 3855)
    eco_check: hold    1770 hold buffers, 28903.4 um2 of 1558460.7 um2 (1.85%, at most 10%); the ECO added 1, 16.3 um2
    eco_check: macros  16 macros, 0 moved, turned, swapped, added or removed
    eco_check: grid    93645 special shapes in the base (Metal1 501, Metal5 14024, TopMetal1 80), 0 missing, 0 added
    check_eco: passed

Fill and tap cells are not counted among the standard cells, as in record
13: the fill is placed again after the ECO and carries no function, and no
tap cell is touched.

Before and after
----------------

``make eco-reports``: the base (``eco_0``, the copy of the base's
``8_final``) and the ECO's ``8_final``, each on sign-off's extraction, timed
with the ECO's constraints (hold uncertainty 0.06 ns, transition limit
0.9 ns). "Loop" is the worst setup slack over the 288 state pins of the
recursion loops.

=======================================  ==================  ==================
Figure (functional mode)                 base                ECO revision
=======================================  ==================  ==================
setup WNS, slow                          +0.051 ns           +0.058 ns
hold WNS / TNS, slow                     +0.036 / 0 ns       +0.040 / 0 ns
hold WNS / TNS, fast                     +0.020 / 0 ns       +0.021 / 0 ns
worst core transition, slow              1.115 ns            0.841 ns
core pins over 0.9 ns, slow              1                   0
loop setup WNS, slow                     +0.798 ns           +0.799 ns
instances added / resized / moved        n/a                 57 / 25 / 0
hold-buffer area and share               28,887 um2, 1.85%   28,903 um2, 1.85%
=======================================  ==================  ==================

The base's hold-buffer area is the own check's 28,903.4 um2 less the
16.3 um2 that the ECO added; the check itself reads only the ECO database's
hold buffers.

In shift mode setup is +6.736 ns at slow and hold +0.021 ns at fast on the
ECO, and no pin is over 0.9 ns.

Sign-off
--------

The whole run (``--out build/so_eco2``) passed every check that it
finished, then its main process was stopped by the kernel's out-of-memory
killer 37 minutes in, while the clean run of record 16 used the same
machine::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 20 s
    PASS  structure    6 of 6 items passed, 56 s
    PASS  equiv        6 of 6 items passed, 179 s
    PASS  antenna      1 of 1 items passed, 277 s
    PASS  placement    3 of 3 items passed, 358 s
    PASS  bench        16 of 16 items passed, 610 s
    PASS  electrical   19 of 19 items passed, 625 s
    PASS  parasitics   3 of 3 items passed, 628 s
    PASS  slack        36 of 36 items passed, 676 s
    PASS  corners      12 of 12 items passed, 686 s
    PASS  coverage     3 of 3 items passed, 773 s
    PASS  grid         7 of 7 items passed, 788 s
    PASS  frozen       6 of 6 items passed, 832 s
    PASS  crossings    7 of 7 items passed, 848 s
    PASS  exceptions   3 of 3 items passed, 915 s
    PASS  constrained  19 of 19 items passed, 916 s
    PASS  clocks       16 of 16 items passed, 916 s
    PASS  sdc          23 of 23 items passed, 916 s
    PASS  lvs          12 of 12 items passed, 1450 s
    (out of memory: Killed ... signoff run signoff/dill_det_eco.toml -D build=build/dill_det_eco2 --record -j 4)

It wrote no figures. The checks that give the recorded figures then ran
alone (``--only size,bench,placement,routing,slack,constrained,exceptions,power
--record -j 4``, 9 minutes)::

    PASS  size         2 of 2 items passed, 12 s
    PASS  bench        16 of 16 items passed, 37 s
    PASS  placement    3 of 3 items passed, 42 s
    PASS  slack        36 of 36 items passed, 393 s
    PASS  power        4 of 4 items passed, 419 s
    PASS  routing      6 of 6 items passed, 424 s
    PASS  exceptions   3 of 3 items passed, 533 s
    PASS  constrained  19 of 19 items passed, 533 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_pass_cycles=624 bench_throughput_mbps=40.52 synth_cells=77027
      die_area_um2=5.8482e+06 core_area_um2=5.7408e+06 cell_area_um2=1.5585e+06
      wire_length_um=5.7719e+06 power_mw=104.74 period_ns=8.695 setup_slack_ns=0.057655
      hold_slack_ns=0.020583 timed_endpoints=48331 exceptions=14 excepted_endpoints=136
      max_delays_ns=21.695

Not run to the end on this build folder: rtl, gatesim, mutants, drc, ir,
macros, goals and the record comparison. The ECO database that
``make signoff`` built from the clean checkout (record 16) has the same
DEF and netlist MD5 sums as this one (``962dc80062fd6a624cb8091d9f56ec59``
and ``8e4b45dddc0359af261c781f31bc147d``), and its whole sign-off run is
in record 16.

The recorded figures stand in ``runs/signoff.csv`` under the name
``dill_det_eco``.
