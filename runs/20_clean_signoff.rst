make signoff from a clean checkout: release 1.0
===============================================

Release 1.0 is commit 7ecba23. This record holds the ``make signoff``
from a clean checkout that signs off both revisions at that commit; the
release runs of both configurations are record 19.

The run
-------

``git clone`` of the project at commit 0377294 into a folder beside the
project's (so that the lock was compared), ``build/`` a link to an empty
folder, and ``make signoff`` from 03:53:59 on 2026-12-25. The flow used 8
threads, the ECO 4, each sign-off run 6 cores.

At 04:57:22, while the base's first repair stage ran, the clone was
fast-forwarded (``git pull --ff-only``) to commit 7ecba23. The commits
between change ``signoff/dill_det.toml`` and ``signoff/dill_det_eco.toml``
(the ``[[retimed]]`` table of record 18), ``signoff/pending`` (emptied), a
comment of the ``Makefile``, and ``runs/``. Of the base flow's stages only its
two parasitics stages read a sign-off configuration; they extract with
``signoff run --only parasitics``, which the table does not enter. The
ECO's parasitics stages and the hand-off, which read the configurations
too, ran after the fast-forward.
The first parasitics stage had run with the old configuration, so when
``make eco`` called the base flow again it ran that stage and the first
repair again (135 s and 1070 s); the repair's database came out the same,
so every later stage was up to date. The base's ``report_8_final_slow``
stage reads 506 s because the run was stopped with SIGSTOP from 05:23:32
to 05:30:49, for memory, while the release runs of record 19 finished.

Base revision
-------------

The flow's stages, first pass::

    stage synth: done in 54 s
    stage floorplan: done in 5 s
    stage gplace: done in 183 s
    stage place: done in 74 s
    stage cts: done in 168 s
    stage grt: done in 719 s
    stage route: done in 2195 s
    stage parasitics_1: done in 104 s
    stage repair_1: done in 1051 s
    stage parasitics_2: done in 123 s
    stage repair: done in 533 s
    stage final: done in 14 s
    stage gds: done in 12 s
    report: 8_final slow (extracted) setup WNS 0.470 ns TNS 0.00 ns, hold WNS 0.114 ns TNS 0.00 ns
    report: 8_final fast (extracted) setup WNS 3.361 ns TNS 0.00 ns, hold WNS 0.029 ns TNS 0.00 ns

``8_final.def`` and ``8_final.v`` have the MD5 sums of records 11 to 19
(``d9a447798a5f82f980cb6745c7d63948``, ``157423eb7010861ebc1b8ddce806bc8a``),
and ``8_final.gds`` has the same digest without header dates
(``flow/lib/gds_digest.py``: ``d239b3876782ac47885e11a2a496d0e7``) as the
GDS on which the release run of record 19 passed.

The whole ``signoff run signoff/dill_det.toml`` (05:31 to 06:33),
verdict lines::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 16 s
    PASS  structure    6 of 6 items passed, 46 s
    PASS  antenna      1 of 1 items passed, 144 s
    PASS  placement    3 of 3 items passed, 150 s
    PASS  bench        16 of 16 items passed, 150 s
    PASS  equiv        6 of 6 items passed, 158 s
    PASS  crossings    7 of 7 items passed, 166 s
    PASS  grid         7 of 7 items passed, 202 s
    PASS  parasitics   3 of 3 items passed, 255 s
    PASS  electrical   19 of 19 items passed, 256 s
    PASS  slack        36 of 36 items passed, 266 s
    PASS  corners      12 of 12 items passed, 268 s
    PASS  coverage     3 of 3 items passed, 270 s
    PASS  exceptions   3 of 3 items passed, 431 s
    PASS  constrained  19 of 19 items passed, 435 s
    PASS  clocks       16 of 16 items passed, 436 s
    PASS  sdc          23 of 23 items passed, 472 s
    PASS  macros       15 of 15 items passed, 577 s
    PASS  routing      6 of 6 items passed, 738 s
    PASS  power        4 of 4 items passed, 830 s
    PASS  ir           2 of 2 items passed, 1078 s
    PASS  lvs          12 of 12 items passed, 1160 s
    PASS  rtl          7 of 7 items passed, 1504 s
            note: not a full proof: 102 of 37130 compare points rest on 20000 random cycles (...)
    PASS  gatesim      24 of 24 items passed, 1760 s
    PASS  mutants      2 of 2 items passed, 2297 s
    PASS  drc          3 of 3 items passed, 3655 s
            note: density was not checked
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_pass_cycles=624 bench_throughput_mbps=40.52 synth_cells=77027
      die_area_um2=5.8482e+06 core_area_um2=5.7408e+06 cell_area_um2=1.5574e+06
      wire_length_um=5.7744e+06 power_mw=104.71 period_ns=8.695 setup_slack_ns=0.051103
      hold_slack_ns=0.039545 timed_endpoints=48331 exceptions=14 excepted_endpoints=136
      max_delays_ns=21.695
    SIGNOFF PASS dill_det: 30 passed; not applicable: frozen, rebuilt, levels, faults

The DRC ran 862 rules of the kit's deck, the extra rules among them, with
no marker.

ECO revision
------------

``make eco`` on a copy of that database::

    stage eco_copy: done in 0 s
    stage parasitics_eco_0: done in 120 s
    stage eco_1: done in 2682 s
    stage parasitics_eco_1: done in 97 s
    stage eco_2: done in 691 s
    stage parasitics_eco_2: done in 98 s
    stage eco_3: done in 118 s
    stage eco_final: done in 11 s
    stage eco_gds: done in 11 s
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

``8_final.def`` and ``8_final.v`` have the MD5 sums of records 15 to 19
(``962dc80062fd6a624cb8091d9f56ec59``, ``8e4b45dddc0359af261c781f31bc147d``),
and ``8_final.gds`` has the digest without header dates of the ECO GDS of
record 19 (``84f1660efa6102e7b99281efedc5794e``).

The whole ``signoff run signoff/dill_det_eco.toml`` (06:56 to 07:51),
verdict lines::

    PASS  lock         1 of 1 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 12 s
    PASS  structure    6 of 6 items passed, 34 s
    PASS  equiv        6 of 6 items passed, 120 s
    PASS  crossings    7 of 7 items passed, 127 s
    PASS  coverage     3 of 3 items passed, 172 s
    PASS  bench        16 of 16 items passed, 176 s
    PASS  placement    3 of 3 items passed, 178 s
    PASS  antenna      1 of 1 items passed, 181 s
    PASS  parasitics   3 of 3 items passed, 250 s
    PASS  electrical   19 of 19 items passed, 251 s
    PASS  grid         7 of 7 items passed, 257 s
    PASS  slack        36 of 36 items passed, 261 s
    PASS  corners      12 of 12 items passed, 262 s
    PASS  frozen       6 of 6 items passed, 352 s
    PASS  clocks       16 of 16 items passed, 414 s
    PASS  constrained  19 of 19 items passed, 414 s
    PASS  exceptions   3 of 3 items passed, 415 s
    PASS  sdc          23 of 23 items passed, 415 s
    PASS  power        4 of 4 items passed, 597 s
    PASS  routing      6 of 6 items passed, 666 s
    PASS  macros       15 of 15 items passed, 694 s
    PASS  ir           2 of 2 items passed, 854 s
    PASS  lvs          12 of 12 items passed, 1063 s
    PASS  gatesim      24 of 24 items passed, 1428 s
    PASS  rtl          7 of 7 items passed, 1565 s
    PASS  mutants      2 of 2 items passed, 1581 s
    PASS  drc          3 of 3 items passed, 3286 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        8 of 8 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_pass_cycles=624 bench_throughput_mbps=40.52 synth_cells=77027
      die_area_um2=5.8482e+06 core_area_um2=5.7408e+06 cell_area_um2=1.5585e+06
      wire_length_um=5.7719e+06 power_mw=104.74 period_ns=8.695 setup_slack_ns=0.057655
      hold_slack_ns=0.020583 timed_endpoints=48331 exceptions=14 excepted_endpoints=136
      max_delays_ns=21.695
    SIGNOFF PASS dill_det_eco: 31 passed; not applicable: rebuilt, levels, faults

Sign-off's input digests of both runs (36 inputs of the base, 37 of the
ECO) equal those of the release runs of record 19, but for the two GDS
files, which differ only in their header dates.

The frozen check's figures are those of record 16: 51 cells added, 0
removed, 25 resized, 14 moved, 260 nets routed again. The own check's 57
added and 0 moved differ from them because it includes six antenna diodes
that the frozen check leaves out and counts the 14 resized cells that
legalization also moved as resized only, as an instance-by-instance
comparison of the two databases shows (record 13). The DRC ran the
same 862 rules, with no marker, and the clock pin slew at the typical
corner is 58.963 ps at most (58.926 ps in the base).

Own checks, ECO checks and hand-off
-----------------------------------

After both sign-off runs, ``make signoff`` ran the own checks, the ECO's
budget checks and the hand-off views, each with its run that must fail.
From the run's log::

    reset_x: PASS (build/dill_det/reset_x/rtl.v)
    reset_x: PASS (build/dill_det/8_final.v)
    reset-x-fault: the run without a reset fails, as it must
    check_floorplan: utilization 51.95% (target 52% within 1.0 points)
    check_floorplan: outline 3057.60 x 1912.68 um, ratio 1.599
    check_floorplan: build/dill_det/4_place.odb meets the floorplan targets
    check_floorplan_fault: a moved pin fails the floorplan check, as it must
    sram  advance slow: 0.993 to 1.188 ns over 24 clock pins
    check_clocks: slow passed
    sram  advance fast: 0.434 to 0.529 ns over 24 clock pins
    check_clocks: fast passed
    check-clocks-fault: a design without a clock tree fails, as it must
    scan_shift: PASS (build/dill_det/8_final.v)
    scan-shift-fault: a cut chain fails, as it must
    rtl_equiv: PASS
    rtl-equiv-fault: the faulty netlist fails, as it must
    clock_gates: PASS
    clock-gates-fault: the inverted gate enable breaks a gate rule, as it must
    eco_check: cells   96385 standard cells in the base, 57 added, 0 removed, 25 resized, 0 moved: 82 touched (0.09%, at most 3855)
    eco_check: hold    1770 hold buffers, 28903.4 um2 of 1558460.7 um2 (1.85%, at most 10%); the ECO added 1, 16.3 um2
    eco_check: macros  16 macros, 0 moved, turned, swapped, added or removed
    eco_check: grid    93645 special shapes in the base (Metal1 501, Metal5 14024, TopMetal1 80), 0 missing, 0 added
    check_eco: passed
    check_eco_fault: every check fails on the damaged copy, as it must
    handoff_model: slow_1p08V_125C setup WNS 0.051 ns, hold WNS 0.056 ns      # base
    handoff_model: typ_1p20V_25C setup WNS 2.451 ns, hold WNS 0.051 ns
    handoff_model: fast_1p32V_m40C setup WNS 3.374 ns, hold WNS 0.040 ns
    handoff base: 12 views in build/handoff/base
    check_ports: PASS, 156 port bits in build/handoff/base
    handoff_model: slow_1p08V_125C setup WNS 0.058 ns, hold WNS 0.040 ns      # ECO
    handoff_model: typ_1p20V_25C setup WNS 2.452 ns, hold WNS 0.034 ns
    handoff_model: fast_1p32V_m40C setup WNS 3.374 ns, hold WNS 0.021 ns
    handoff eco: 12 views in build/handoff/eco
    check_ports: PASS, 156 port bits in build/handoff/eco
    handoff fault: renamed fails: FAIL dill_det.lef: 1 ports missing (apr_tag)
    handoff fault: flipped fails: FAIL dill_det_fast_1p32V_m40C.lib: ext_valid is input, the interface says output
    handoff fault: swapped fails: FAIL dill_det.lef: the north-edge pins, west to east, are not in the interface's order
    handoff fault: slow_as_fast fails: FAIL liberty: apr_ready clock-to-output slow 3.532, typical 2.235, fast 3.532 ns
    handoff fault: every corrupted copy fails, as it must

The figures equal those of record 16.

Verdict and duration
--------------------

``make signoff`` ended with exit 0 at 08:10:22, 15,383 s (256 min) after
its start; that time holds the stop of 437 s and the second parasitics
and repair stages of the base (1,205 s). Both revisions ended SIGNOFF
PASS, and every own check, ECO check and hand-off check passed with its
failing run. Release 1.0 is therefore commit 7ecba23, with the release
runs of record 19.

Not run in this checkout: ``make release`` (its two commands ran in the
project's folder on databases with the same sign-off inputs, record 19),
and a second ``make signoff`` at 7ecba23 from the start, without the
fast-forward.
