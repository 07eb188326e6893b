Sign-off with the release bars
==============================

``signoff run --release`` ran on both configurations at commit 2f14f6c,
side by side with 6 cores each, from 03:48 to 04:16 on 2026-12-25 in the
project's folder, so the lock was compared::

    signoff run signoff/dill_det.toml --release -j 6 --out build/release/dill_det
    signoff run signoff/dill_det_eco.toml --release -j 6 -D build=build/dill_det_eco2 \
        --out build/release/dill_det_eco

These are the two commands of ``make release``; the ECO's build folder is
named on the command line because the project's folder holds the ECO of
record 15 under ``build/dill_det_eco2``. The databases are the ones that
the clean ``make signoff`` of record 16 rebuilt bit for bit:

================================  ==================================  ==================================
Database                          ``8_final.def`` (MD5)               ``8_final.v`` (MD5)
================================  ==================================  ==================================
base (``build/dill_det``)         ``d9a447798a5f82f980cb6745c7d63948``  ``157423eb7010861ebc1b8ddce806bc8a``
ECO (``build/dill_det_eco2``)     ``962dc80062fd6a624cb8091d9f56ec59``  ``8e4b45dddc0359af261c781f31bc147d``
================================  ==================================  ==================================

Sign-off's own input digests (SHA-256, ``report.json``) of these runs are
``1310bf7d...`` for the base's ``8_final.odb``, ``feabe7b4...`` for its
GDS, ``9bd4e102...`` for the ECO's ``8_final.odb`` and ``6f7e51a8...`` for
its GDS.

Base revision
-------------

From the run's log (``build/release_base.log``), trimmed::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    ...
    PASS  slack        36 of 36 items passed, 366 s
    PASS  lvs          12 of 12 items passed, 1149 s
    PASS  drc          3 of 3 items passed, 1161 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  ir           2 of 2 items passed, 1436 s
    PASS  gatesim      24 of 24 items passed, 1557 s
    PASS  mutants      2 of 2 items passed, 1616 s
    FAIL  rtl          5 of 6 items passed, 1655 s
            fail registers: 697 of 10745 registers' next states differ from the RTL: ...
              [open: tool: 697 of 10,745 registers reported as differing or unmatched, ...]
    PASS  record       17 of 17 items passed, 0 s
    figures: ... setup_slack_ns=0.051103 hold_slack_ns=0.039545 ...
    SIGNOFF FAIL dill_det (not signed off): 29 passed; failed: rtl; not applicable: frozen, rebuilt, levels, faults

ECO revision
------------

From ``build/release_eco.log``, trimmed::

    PASS  lock         1 of 1 items passed, 0 s
    ...
    PASS  frozen       6 of 6 items passed, 635 s
    PASS  lvs          12 of 12 items passed, 1175 s
    PASS  ir           2 of 2 items passed, 1377 s
    PASS  drc          3 of 3 items passed, 1514 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  gatesim      24 of 24 items passed, 1577 s
    PASS  mutants      2 of 2 items passed, 1597 s
    FAIL  rtl          5 of 6 items passed, 1676 s
            fail registers: 697 of 10745 registers' next states differ from the RTL: ...
              [open: tool: the ECO netlist gives the base's figure, ...]
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: ... setup_slack_ns=0.057655 hold_slack_ns=0.020583 ...
    SIGNOFF FAIL dill_det_eco (not signed off): 30 passed; failed: rtl; not applicable: rebuilt, levels, faults

Reading
-------

- Both verdicts are SIGNOFF FAIL, as the release bars allow nothing open:
  the only failed item in each is the rtl check's register pairing, which
  stands in ``signoff/pending`` with a reason that starts with 'tool:'. Every
  other check passed; in the ECO run these include the frozen check and
  the record check on the figures committed after record 16, whose ECO
  run failed that check for want of them.
- The rtl item gave the same 697 registers as every run since record 11,
  the retry on sign-off 1.6d included. With sign-off unchanged (1.6d), this
  run counts as the item's latest attempt, not as a new fix. The points
  file of the run (``rtl/points.txt``) lists 387 registers whose next state
  differs (384 of them ``u_llr_exchange.ext_buffer``), 310 unmatched (176 of
  them ``u_sample_fifo.entry``) and 147 undecided ones, which rest on the
  random runs. It also lists ``u_metric_unit.reserve[0]`` and ``[1]`` both
  as only in the RTL and as only in the final netlist, the same name on
  each side, left unpaired.
- The release's DRC ran 590 of the deck's rules against 862 in the normal
  runs of record 16: sign-off leaves the kit's extra rules out of a
  release of over 10,000 cells. The normal runs of record 16 ran them, with
  no marker on either revision. Neither kind of run checks density: the
  configurations set no ``[decks]`` table, and sign-off's density rules
  are an option (``density = true``) that they do not take. This is
  listed as not checked.
- The figures of both runs equal those of record 16 and of
  ``runs/signoff.csv``.

Peak memory with both runs and the base flow of the next clean run
(placement) side by side was 37.7 GiB of 47 GiB (``free -m`` every 30 s), at 04:04.
