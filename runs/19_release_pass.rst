Release runs with the merged-register table
===========================================

``signoff run --release`` ran again on both configurations at commit
7ecba23, which adds the ``[[retimed]]`` table of record 18 and empties
``signoff/pending``, side by side with 6 cores each, from 04:58 to 05:30 on
2026-12-25 in the project's folder (lock compared)::

    signoff run signoff/dill_det.toml --release -j 6 --out build/release2/dill_det
    signoff run signoff/dill_det_eco.toml --release -j 6 -D build=build/dill_det_eco2 \
        --out build/release2/dill_det_eco

The databases are those of record 17: sign-off's input digests
(``report.json``) are the same for all 36 inputs of the base and all 37 of
the ECO. Against the clean run of record 16 the digests differ only for the
two GDS files, whose bytes differ only in the dates of the library and
structure headers (``flow/lib/gds_digest.py``, which sets those dates to
zero: ``d239b387...`` for both base GDS files and ``84f1660e...`` for both
ECO files). That script was run on three altered copies of the base GDS:
one bit flipped in the first XY record gave a different digest and exit 1,
one bit flipped in the first structure's date gave the same digest and
exit 0, and a copy cut in half exited with 2 on its truncated record, as
did a missing file.

Base revision
-------------

From ``build/release2_base.log``, without the notes on black boxes and
scan ports::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 16 s
    PASS  structure    6 of 6 items passed, 55 s
    PASS  bench        16 of 16 items passed, 112 s
    PASS  equiv        6 of 6 items passed, 170 s
    PASS  antenna      1 of 1 items passed, 175 s
    PASS  crossings    7 of 7 items passed, 177 s
    PASS  coverage     3 of 3 items passed, 178 s
    PASS  placement    3 of 3 items passed, 310 s
    PASS  grid         7 of 7 items passed, 366 s
    PASS  parasitics   3 of 3 items passed, 542 s
    PASS  electrical   19 of 19 items passed, 551 s
    PASS  slack        36 of 36 items passed, 592 s
    PASS  corners      12 of 12 items passed, 593 s
    PASS  constrained  19 of 19 items passed, 796 s
    PASS  exceptions   3 of 3 items passed, 796 s
    PASS  clocks       16 of 16 items passed, 796 s
    PASS  sdc          23 of 23 items passed, 801 s
    PASS  routing      6 of 6 items passed, 1008 s
    PASS  lvs          12 of 12 items passed, 1383 s
    PASS  drc          3 of 3 items passed, 1566 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  macros       15 of 15 items passed, 1572 s
    PASS  power        4 of 4 items passed, 1579 s
    PASS  ir           2 of 2 items passed, 1773 s
    PASS  gatesim      24 of 24 items passed, 1825 s
    PASS  rtl          7 of 7 items passed, 1867 s
            note: not a full proof: 102 of 37130 compare points rest on 20000 random cycles (...)
    PASS  mutants      2 of 2 items passed, 1915 s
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

ECO revision
------------

From ``build/release2_eco.log``, verdict lines only::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         1 of 1 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 23 s
    PASS  structure    6 of 6 items passed, 58 s
    PASS  placement    3 of 3 items passed, 100 s
    PASS  antenna      1 of 1 items passed, 142 s
    PASS  crossings    7 of 7 items passed, 179 s
    PASS  equiv        6 of 6 items passed, 192 s
    PASS  grid         7 of 7 items passed, 255 s
    PASS  bench        16 of 16 items passed, 326 s
    PASS  parasitics   3 of 3 items passed, 452 s
    PASS  electrical   19 of 19 items passed, 452 s
    PASS  corners      12 of 12 items passed, 467 s
    PASS  slack        36 of 36 items passed, 467 s
    PASS  frozen       6 of 6 items passed, 532 s
    PASS  coverage     3 of 3 items passed, 533 s
    PASS  constrained  19 of 19 items passed, 724 s
    PASS  exceptions   3 of 3 items passed, 724 s
    PASS  clocks       16 of 16 items passed, 724 s
    PASS  sdc          23 of 23 items passed, 725 s
    PASS  macros       15 of 15 items passed, 828 s
    PASS  routing      6 of 6 items passed, 1001 s
    PASS  lvs          12 of 12 items passed, 1522 s
    PASS  power        4 of 4 items passed, 1557 s
    PASS  drc          3 of 3 items passed, 1572 s
    PASS  ir           2 of 2 items passed, 1743 s
    PASS  gatesim      24 of 24 items passed, 1908 s
    PASS  rtl          7 of 7 items passed, 1953 s
    PASS  mutants      2 of 2 items passed, 1967 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        8 of 8 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS dill_det_eco: 31 passed; not applicable: rebuilt, levels, faults

Its figures equal record 17's: setup_slack_ns=0.057655, hold_slack_ns=0.020583
(at the ECO's 0.06 ns hold uncertainty), cell_area_um2=1.5585e+06,
wire_length_um=5.7719e+06, power_mw=104.74.

Reading
-------

- Both configurations pass the release bars, with nothing pending.
- As in record 17, the release's DRC left out the kit's extra rules
  (sign-off does so for a release of over 10,000 cells) and ran 590 rules.
  The normal runs of record 16 ran them on the same layouts, with no
  marker. Density is not checked by either kind of run: the
  configurations set no ``[decks]`` table.
- The mutant check passed with four survivors on this draw (5, 12, 97 and
  101), the ones that the verification notes list with the reason that no
  port shows them.
- The flow of the clean run of the next record ran beside these runs. To
  keep memory clear of the out-of-memory killer (45,484 MiB used at 05:20 by
  ``free -m``, of 47 GiB), that run was stopped with SIGSTOP from 05:23:32 to 05:30:49,
  during its base report stage and before its sign-off started.
