Release runs of the base and ECO revisions with the sample clear
================================================================

``signoff run --release`` ran on the two databases that record 34 signed
off, at commit c491fff's content in the project's folder (lock compared),
with 6 cores each: the base from 06:24 to 06:49 on 2026-12-27, beside the
speed grade's flow, and the ECO revision from 07:21 to 07:46::

    signoff run signoff/dill_det.toml --release -j 6 --out build/release/dill_det
    signoff run signoff/dill_det_eco.toml --release -j 6 --out build/release/dill_det_eco

Sign-off's input digests (``report.json``) are the same as those of
record 34's sign-off runs for all 36 inputs of the base and all 37 of the
ECO, and every figure is the same except the RTL simulation's run time.
``signoff/pending`` held only the project's own rows of the speed grade,
whose keys name no sign-off check.

Base revision
-------------

From ``build/release_base.log``, verdict lines only::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 14 s
    PASS  structure    6 of 6 items passed, 42 s
    PASS  equiv        6 of 6 items passed, 136 s
    PASS  bench        16 of 16 items passed, 199 s
    PASS  antenna      1 of 1 items passed, 205 s
    PASS  crossings    7 of 7 items passed, 237 s
    PASS  coverage     3 of 3 items passed, 245 s
    PASS  parasitics   3 of 3 items passed, 250 s
    PASS  electrical   19 of 19 items passed, 250 s
    PASS  slack        36 of 36 items passed, 252 s
    PASS  corners      12 of 12 items passed, 253 s
    PASS  grid         7 of 7 items passed, 278 s
    PASS  placement    3 of 3 items passed, 399 s
    PASS  clocks       16 of 16 items passed, 428 s
    PASS  constrained  19 of 19 items passed, 429 s
    PASS  exceptions   3 of 3 items passed, 429 s
    PASS  sdc          23 of 23 items passed, 429 s
    PASS  power        4 of 4 items passed, 497 s
    PASS  macros       15 of 15 items passed, 580 s
    PASS  routing      6 of 6 items passed, 650 s
    PASS  ir           2 of 2 items passed, 914 s
    PASS  lvs          12 of 12 items passed, 1066 s
    PASS  gatesim      24 of 24 items passed, 1286 s
    PASS  drc          3 of 3 items passed, 1348 s
    PASS  mutants      2 of 2 items passed, 1416 s
    PASS  rtl          7 of 7 items passed, 1535 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_pass_cycles=624 bench_throughput_mbps=40.52
      synth_cells=76992 die_area_um2=5.8482e+06 core_area_um2=5.7408e+06
      cell_area_um2=1.5647e+06 wire_length_um=5.7962e+06 power_mw=104.93
      period_ns=8.695 setup_slack_ns=0.19077 hold_slack_ns=0.031569
      timed_endpoints=48307 exceptions=14 excepted_endpoints=134
      max_delays_ns=21.695
    SIGNOFF PASS dill_det: 30 passed; not applicable: frozen, rebuilt, levels, faults

ECO revision
------------

From ``build/release_eco.log``, verdict lines only::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 18 s
    PASS  structure    6 of 6 items passed, 61 s
    PASS  equiv        6 of 6 items passed, 170 s
    PASS  crossings    7 of 7 items passed, 184 s
    PASS  placement    3 of 3 items passed, 184 s
    PASS  coverage     3 of 3 items passed, 238 s
    PASS  antenna      1 of 1 items passed, 264 s
    PASS  grid         7 of 7 items passed, 277 s
    PASS  bench        16 of 16 items passed, 284 s
    PASS  parasitics   3 of 3 items passed, 311 s
    PASS  electrical   19 of 19 items passed, 312 s
    PASS  slack        36 of 36 items passed, 316 s
    PASS  corners      12 of 12 items passed, 318 s
    PASS  frozen       6 of 6 items passed, 381 s
    PASS  power        4 of 4 items passed, 617 s
    PASS  constrained  19 of 19 items passed, 650 s
    PASS  clocks       16 of 16 items passed, 650 s
    PASS  exceptions   3 of 3 items passed, 652 s
    PASS  sdc          23 of 23 items passed, 654 s
    PASS  routing      6 of 6 items passed, 676 s
    PASS  macros       15 of 15 items passed, 692 s
    PASS  drc          3 of 3 items passed, 1139 s
    PASS  lvs          12 of 12 items passed, 1189 s
    PASS  ir           2 of 2 items passed, 1226 s
    PASS  gatesim      24 of 24 items passed, 1458 s
    PASS  mutants      2 of 2 items passed, 1515 s
    PASS  rtl          7 of 7 items passed, 1527 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        8 of 8 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_pass_cycles=624 bench_throughput_mbps=40.52
      synth_cells=76992 die_area_um2=5.8482e+06 core_area_um2=5.7408e+06
      cell_area_um2=1.5661e+06 wire_length_um=5.7935e+06 power_mw=104.94
      period_ns=8.695 setup_slack_ns=0.22962 hold_slack_ns=0.011659
      timed_endpoints=48307 exceptions=14 excepted_endpoints=134
      max_delays_ns=21.695
    SIGNOFF PASS dill_det_eco: 31 passed; not applicable: rebuilt, levels, faults

Reading
-------

Both configurations pass with the release bars on the databases of
record 34: base setup +0.191 ns and hold +0.032 ns at 0.04 ns, ECO setup
+0.230 ns and hold +0.012 ns at 0.06 ns. The derivative's ``--release``
run was not part of this record.

The base's global-route report at fast
--------------------------------------

Record 34 left untraced the hold miss of the base's global-route report
at fast (``reports/6_grt_fast.txt``: -0.117 ns, two endpoints). The
report's worst hold path, read from the same file, is the decoder input
``apr_llr[9]`` into ``u_llr_exchange.in_llr[9]``. The SDC times that
input from the clock pin that ``at_mean_arrival`` picks,
``u_engine0.u_forward_metric_buffer.entry[0][14]``, which the global
route's step had just put on a port leaf of its own. In the report its
clock arrived at 1.29 ns at fast and the capture register's at 1.57 ns,
so the 0.06 ns input path missed by 0.12 ns. The repair at global route,
with both corners loaded, had read hold WNS -0.002 ns after it. The
final stage's report read -0.020 ns on the same kind of path
(``apr_llr[3]``, ``apr_llr[1]`` and ``apr_llr[4]`` into their ``in_llr``
registers), and sign-off passed hold at fast with +0.032 ns (record 34,
and the release run above). Why the flow's final report and sign-off
differ on these paths was not traced further; the flow's reports were
not changed.
