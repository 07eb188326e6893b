make signoff from a clean checkout
==================================

One ``make signoff`` ran on a fresh clone of commit 2a5d123 with an empty
build folder (``build/`` a link to an empty folder), from 22:51:48 on
2026-12-24. The pending list (``signoff/pending``) last changed before
that commit. ``make signoff`` builds the base revision from synthesis,
runs its whole sign-off beside the ECO and the ECO's whole sign-off, then
the own checks, the ECO's checks and the hand-off views of both revisions.
The flow used 8 threads, the ECO 4, each sign-off run 6 cores.

The clone stood outside the project's folder, so sign-off's lock check
found no lock to compare and reported N/A in both runs. The lock of the
same commit passes in the project's folder (``signoff lock``: LOCK PASS,
and the lock check of the ECO sign-off runs of record 15).

Base revision
-------------

The flow's stages, from the run's log::

    stage synth: done in 50 s
    stage floorplan: done in 6 s
    stage gplace: done in 144 s
    stage place: done in 70 s
    stage cts: done in 155 s
    stage grt: done in 658 s
    stage route: done in 2321 s
    stage parasitics_1: done in 125 s
    stage repair_1: done in 1051 s
    stage parasitics_2: done in 125 s
    stage repair: done in 567 s
    stage final: done in 14 s
    stage gds: done in 13 s
    report: 8_final slow (extracted) setup WNS 0.470 ns TNS 0.00 ns, hold WNS 0.114 ns TNS 0.00 ns
    report: 8_final fast (extracted) setup WNS 3.361 ns TNS 0.00 ns, hold WNS 0.029 ns TNS 0.00 ns

The flow reached the GDS at about 00:22, 90 minutes after the start. Its
``8_final.def`` and ``8_final.v`` have the same MD5 sums as those of the
build folder of record 11 (``d9a447798a5f82f980cb6745c7d63948`` and
``157423eb7010861ebc1b8ddce806bc8a``), so the base database of records 11
to 15 is the one that the committed files build.

The whole ``signoff run signoff/dill_det.toml`` (ended about 01:30)::

    N/A   lock         there is no ../shared/lock, so nothing was compared
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 20 s
    PASS  structure    6 of 6 items passed, 61 s
    PASS  placement    3 of 3 items passed, 73 s
    PASS  bench        16 of 16 items passed, 146 s
    PASS  antenna      1 of 1 items passed, 158 s
    PASS  equiv        6 of 6 items passed, 195 s
    PASS  crossings    7 of 7 items passed, 203 s
    PASS  coverage     3 of 3 items passed, 232 s
    PASS  grid         7 of 7 items passed, 278 s
    PASS  electrical   19 of 19 items passed, 555 s
    PASS  parasitics   3 of 3 items passed, 558 s
    PASS  slack        36 of 36 items passed, 599 s
    PASS  corners      12 of 12 items passed, 602 s
    PASS  power        4 of 4 items passed, 751 s
    PASS  exceptions   3 of 3 items passed, 768 s
    PASS  constrained  19 of 19 items passed, 768 s
    PASS  clocks       16 of 16 items passed, 768 s
    PASS  sdc          23 of 23 items passed, 768 s
    PASS  macros       15 of 15 items passed, 921 s
    PASS  routing      6 of 6 items passed, 994 s
    PASS  lvs          12 of 12 items passed, 1271 s
    PASS  ir           2 of 2 items passed, 1318 s
    PASS  gatesim      24 of 24 items passed, 2015 s
    PASS  mutants      2 of 2 items passed, 2523 s
    OPEN  rtl          5 of 6 items passed, 2630 s
            fail registers: 697 of 10745 registers' next states differ from the RTL: ...
    PASS  drc          3 of 3 items passed, 4052 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_pass_cycles=624 bench_throughput_mbps=40.52 synth_cells=77027
      die_area_um2=5.8482e+06 core_area_um2=5.7408e+06 cell_area_um2=1.5574e+06
      wire_length_um=5.7744e+06 power_mw=104.71 period_ns=8.695 setup_slack_ns=0.051103
      hold_slack_ns=0.039545 timed_endpoints=48331 exceptions=14 excepted_endpoints=136
      max_delays_ns=21.695
    SIGNOFF OPEN dill_det (not signed off): 28 passed; open: rtl; not applicable: lock, frozen, rebuilt, levels, faults

The only open item is the rtl check's register pairing, listed in
``signoff/pending`` with a reason that starts with 'tool:'. The same check
run alone with sign-off 1.6d on the same database, before this run, gave
the same 697 registers (``--only rtl``, 287 s). The base revision is not
signed off.

ECO revision
------------

``make eco`` then applied the ECO to a copy of the base (4 threads; it ran
beside the base's sign-off)::

    stage parasitics_eco_0: done in 191 s
    stage eco_1: done in 3302 s
    stage parasitics_eco_1: done in 122 s
    stage eco_2: done in 846 s
    stage parasitics_eco_2: done in 122 s
    stage eco_3: done in 138 s
    stage eco_final: done in 13 s
    stage eco_gds: done in 13 s

Its ``8_final.def`` and ``8_final.v`` have the same MD5 sums as the ECO of
record 15 (``962dc80062fd6a624cb8091d9f56ec59``,
``8e4b45dddc0359af261c781f31bc147d``).

The whole ``signoff run signoff/dill_det_eco.toml`` (about 01:44 to
02:50)::

    N/A   lock         there is no ../shared/lock, so nothing was compared
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 14 s
    PASS  structure    6 of 6 items passed, 45 s
    PASS  equiv        6 of 6 items passed, 164 s
    PASS  crossings    7 of 7 items passed, 172 s
    PASS  bench        16 of 16 items passed, 206 s
    PASS  placement    3 of 3 items passed, 208 s
    PASS  antenna      1 of 1 items passed, 281 s
    PASS  grid         7 of 7 items passed, 299 s
    PASS  parasitics   3 of 3 items passed, 339 s
    PASS  electrical   19 of 19 items passed, 340 s
    PASS  corners      12 of 12 items passed, 342 s
    PASS  slack        36 of 36 items passed, 343 s
    PASS  coverage     3 of 3 items passed, 395 s
    PASS  frozen       6 of 6 items passed, 463 s
    PASS  clocks       16 of 16 items passed, 542 s
    PASS  constrained  19 of 19 items passed, 542 s
    PASS  exceptions   3 of 3 items passed, 547 s
    PASS  sdc          23 of 23 items passed, 548 s
    PASS  macros       15 of 15 items passed, 713 s
    PASS  power        4 of 4 items passed, 780 s
    PASS  routing      6 of 6 items passed, 898 s
    PASS  ir           2 of 2 items passed, 1078 s
    PASS  lvs          12 of 12 items passed, 1203 s
    PASS  gatesim      24 of 24 items passed, 1860 s
    PASS  mutants      2 of 2 items passed, 2411 s
    FAIL  rtl          5 of 6 items passed, 2479 s
            fail registers: 697 of 10745 registers' next states differ from the RTL: ...
    PASS  drc          3 of 3 items passed, 3726 s
    PASS  goals        8 of 8 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for dill_det_eco: run once with --record, and commit it
    figures: ... cell_area_um2=1.5585e+06 wire_length_um=5.7719e+06 power_mw=104.74
      setup_slack_ns=0.057655 hold_slack_ns=0.020583 ...
    SIGNOFF FAIL dill_det_eco (not signed off): 28 passed; failed: rtl, record; not applicable: lock, rebuilt, levels, faults

The frozen check's figures: 51 cells added, 0 removed, 25 resized, 14
moved, 260 nets routed again. The own check counts 57 added, 25 resized
and 0 moved, because it includes six antenna diodes that the frozen check
leaves out and counts the 14 resized cells that legalization also moved
as resized only, as an instance-by-instance comparison of the two
databases shows (record 13). Both are far inside the 4%.

Two items failed, and neither is a fault of the layout:

- rtl: the same 697 registers as in the base, in the same units. The
  commit held a pending row for the base's name only (``dill_det``), which
  does not cover ``dill_det_eco``. A row ``dill_det_eco:rtl:registers``
  that starts with 'tool:' was added after this run.
- record: commit 2a5d123 held no ``dill_det_eco`` rows in
  ``runs/signoff.csv``. They were recorded from the same database (record
  15) while this run went on, and equal this run's figures.

On the same database (record 15's build folder) after those commits, the
rtl check alone ended OPEN on the new row (``--only rtl``, 280 s, the same
697 registers), and the record check passed on the figures it compared
(``--only size,record``). The pending list therefore changed after this
run, and no whole ECO sign-off has run since with the new row and
figures. The ECO revision is not signed off.

Own checks
----------

``make own-checks`` on the base (each with its run that must fail), from
the run's log::

    reset_x: PASS (build/dill_det/reset_x/rtl.v)
    reset_x: PASS (build/dill_det/8_final.v)
    reset_x: FAIL (build/dill_det/reset_x/rtl.v)            # without a reset
    reset-x-fault: the run without a reset fails, as it must
    check_floorplan: utilization 51.95% (target 52% within 1.0 points)
    check_floorplan: outline 3057.60 x 1912.68 um, ratio 1.599
    check_floorplan: build/dill_det/4_place.odb meets the floorplan targets
    check_floorplan_fault: a moved pin fails the floorplan check, as it must
    sram  advance slow: 0.993 to 1.188 ns over 24 clock pins
    sram  input hold slow: worst slack 0.170 ns at u_engine2.u_alpha_ram.u_macro/A_DIN[29]
    check_clocks: slow passed
    sram  advance fast: 0.434 to 0.529 ns over 24 clock pins
    sram  input hold fast: worst slack 0.072 ns at u_engine0.u_alpha_ram.u_macro/A_DIN[26]
    check_clocks: fast passed
    check-clocks-fault: a design without a clock tree fails, as it must
    scan_shift: PASS (build/dill_det/8_final.v)
    scan-shift-fault: a cut chain fails, as it must
    rtl_equiv: PASS
    rtl-equiv-fault: the faulty netlist fails, as it must
    clock_gates: PASS
    clock-gates-fault: the inverted gate enable breaks a gate rule, as it must

``make eco-checks eco-checks-fault``::

    eco_check: cells   96385 standard cells in the base, 57 added, 0 removed, 25 resized, 0 moved: 82 touched (0.09%, at most 3855)
    eco_check: hold    1770 hold buffers, 28903.4 um2 of 1558460.7 um2 (1.85%, at most 10%); the ECO added 1, 16.3 um2
    eco_check: macros  16 macros, 0 moved, turned, swapped, added or removed
    eco_check: grid    93645 special shapes in the base (Metal1 501, Metal5 14024, TopMetal1 80), 0 missing, 0 added
    check_eco: passed
    check_eco_fault: every check fails on the damaged copy, as it must

Hand-off views
--------------

``make handoff handoff-check handoff-check-fault`` built 12 views of each
revision (GDS, LEF, Liberty and SPEF at three corners, netlists with and
without supply pins, SDC of both modes), each timing model in a session of
its own corner::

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
    clock-to-output at the smallest load, worst edge (ns), ECO:
      corner                 min     max
      slow_1p08V_125C      2.518   4.431
      typ_1p20V_25C        1.662   2.763
      fast_1p32V_m40C      1.172   1.877
    handoff fault: renamed fails: FAIL dill_det.lef: 1 ports missing (apr_tag)
    handoff fault: flipped fails: FAIL dill_det_fast_1p32V_m40C.lib: ext_valid is input, the interface says output
    handoff fault: swapped fails: FAIL dill_det.lef: the north-edge pins, west to east, are not in the interface's order
    handoff fault: slow_as_fast fails: FAIL liberty: apr_ready clock-to-output slow 3.532, typical 2.235, fast 3.532 ns
    handoff fault: every corrupted copy fails, as it must

The fast view's clock-to-output (1.17 to 1.88 ns) is its own corner's,
not the slow corner's; the port check fails a copy whose fast view carries
the slow figures.

Verdict and duration
--------------------

``make signoff`` ended with exit 2 after 257 min 31 s (``real``; 1,374 min
of user time), at 03:13 on 2026-12-25: the base SIGNOFF OPEN, the ECO
SIGNOFF FAIL on rtl and record as above, and every own check, ECO check
and hand-off check passed with its failing run. Not run in it:
``signoff run --release`` on either configuration. A sign-off run of the
ECO on the project's folder, beside this run, was stopped by the kernel's
out-of-memory killer (record 15); this run was not touched by it.
