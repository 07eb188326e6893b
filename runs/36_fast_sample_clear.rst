Speed grade with the sample clear, signed off
=============================================

The 130 MHz grade ``dill_det_fast`` had not been laid out since its
sample FIFO took the synchronous sample clear; its last layout was trial
5 of record 28. This record builds the grade from synthesis with the
current RTL and flow, and signs it off. Two changes came with it:

- The grade's settings folder gained ``flow/dill_det_fast/global_route.tcl``
  and ``flow/dill_det_fast/sram_pins.tcl``, which take the base's port
  register leaf at global route and the base's SRAM pin bounds in the
  repair rounds after detailed routing (record 34; specification,
  sections 6 and 7.1). The grade has the base's die, ports, SRAMs and
  sign-off bounds.
- The grade's sign-off configuration names the source of its read
  pointer crossing as ``u_sample_fifo.rd_gray_late*`` (see "Sign-off
  run" below).

The tree stage of the grade is the base's since commits d419e31 and
d223edd: clock gates at the centre of their registers and root buffers
beside their gates. The grade's clock settings do not hold the moved
cells during legalization, as the base's do.

The run
-------

In the project's folder, with ``build/dill_det_fast`` absent, ``make
fast-gds`` ran from 06:24 to 08:15 on 2026-12-27 with 8 threads, beside
the release runs of record 35. Stage times and the flow's own timing::

    stage synth: done in 59 s
    stage floorplan: done in 6 s
    stage gplace: done in 148 s
    stage place: done in 80 s
    stage cts: done in 180 s
    report: 5_cts slow (placement) setup WNS 0.344 ns TNS 0.00 ns, hold WNS 0.124 ns TNS 0.00 ns
    report: 5_cts fast (placement) setup WNS 2.563 ns TNS 0.00 ns, hold WNS 0.022 ns TNS 0.00 ns
    stage grt: done in 736 s
    report: 6_grt slow (global_routing) setup WNS 0.220 ns TNS 0.00 ns, hold WNS 0.206 ns TNS 0.00 ns
    report: 6_grt fast (global_routing) setup WNS 2.387 ns TNS 0.00 ns, hold WNS -0.035 ns TNS -0.03 ns
    stage route: done in 2645 s
    stage parasitics_1: done in 117 s
    stage repair_1: done in 918 s
    stage parasitics_2: done in 106 s
    stage repair: done in 455 s
    stage loop_copy: done in 0 s
    stage parasitics_loop_0: done in 107 s
    stage loop_1: done in 108 s
    stage parasitics_loop_1: done in 96 s
    stage loop_2: done in 126 s
    stage parasitics_loop_2: done in 110 s
    stage loop_3: done in 120 s
    stage parasitics_loop_3: done in 104 s
    stage final: done in 12 s
    stage gds: done in 13 s
    report: 8_final slow (extracted) setup WNS 0.462 ns TNS 0.00 ns, hold WNS 0.183 ns TNS 0.00 ns
    report: 8_final fast (extracted) setup WNS 2.498 ns TNS 0.00 ns, hold WNS 0.029 ns TNS 0.00 ns

The tree stage moved 42 clock gates to the centre of their registers and
6 root buffers to their gates; after legalization no root stood more than
50 um from its gate. Before repair the tree stage read setup -0.016 ns at
slow on the placement estimate, and +0.344 ns after it (trial 5:
+0.346 ns). Global route had no overflow (22.28% of the resources used)
and buffered 214 detour nets. On its wires::

    port_registers: routed wires, 167 clk registers on port paths, arrival 2.687 / 2.997 / 3.168 ns (min / mean / max), farthest 0.309 ns from the mean at u_engine0.u_forward_metric_buffer.entry\[1\]\[6\]$_DFFE_PP_
    port_registers: u_engine3.u_backward_metric_buffer.entry\[2\]\[46\]$_DFFE_PP_ -0.300 ns from the mean 2.997 ns, own leaf on clknet_leaf_13_u_engine3.backward_clock (driver at 2.733 ns)
    port_registers: u_engine0.u_forward_metric_buffer.entry\[2\]\[6\]$_DFFE_PP_ -0.309 ns from the mean 2.997 ns, own leaf on clknet_leaf_9_u_engine0.forward_clock (driver at 2.808 ns)
    port_registers: clknet_leaf_9_u_engine0.forward_clock is full, u_engine0.u_forward_metric_buffer.entry\[1\]\[6\]$_DFFE_PP_ left
    port_registers: 2 registers on leaves of their own
    port_registers: after repair, 167 clk registers on port paths, arrival 2.685 / 3.000 / 3.168 ns (min / mean / max), farthest 0.315 ns from the mean at u_engine0.u_forward_metric_buffer.entry\[1\]\[6\]$_DFFE_PP_

The step left ``u_engine0.u_forward_metric_buffer.entry[1][6]``, the
farthest, on its tree, since the leaf net that it picked already had
eight loads. The step tries one net per register and does not look for
the next; sign-off put that register 0.256 ns from the mean, under the
0.5 ns bound.

The first repair round after detailed routing found 402 SRAM pins over
the bounds (51.4 fF on the outputs, 0.50 ns at slow on the inputs),
buffered them with 404 buffers and routed 1,022 nets again; the second
round buffered 28 more. The loop started at setup +0.213 ns and hold
+0.038 ns on sign-off's extraction, and its three rounds found nothing to
mend::

    eco: start, setup WNS 0.213 ns, TNS 0.00 ns, hold WNS 0.038 ns, TNS 0.000 ns, 0 slew violations
    slew_count: loop_0.odb core pins over 0.8 ns 2, over 0.9 ns 0, over 1.0 ns 0, over 1.2 ns 0, worst 0.810 ns

Against trial 5, setup slack is +0.220 ns against +0.084 ns at global
route after repair, and +0.213 ns against +0.085 ns at sign-off.

.. image:: route_fast.png
   :alt: routed layout of the speed grade of this record

The picture is ``flow/lib/write_picture.sh`` on the final database.
Digests: ``1_synth.v`` ``25487b7f481d7499c975a5ca3a113908``,
``8_final.odb`` ``abe072416ee11c0bdc904c2751de8e1e``, ``8_final.v``
``a3d1a56e9cf755b7d60ce44a9a97db30``, ``8_final.def``
``9dac13b8dd73efdc50c4bbd4e848632e``, GDS digest
``565a61359312dfbe0f355e726e78b816``.

Own checks
----------

``make -k fast-own-checks`` on the same database passed every check, each
with its failing run: floorplan against the production revision's die and
pins, clock check at both corners, scan shift, four-state reset on the
netlist and hold share. On the flow's extraction::

    clock clk        slow: 10533 registers, insertion 2.215 / 2.466 / 2.953 ns (min / mean / max), skew 0.737 ns
    sram  advance slow: 1.059 to 1.272 ns over 24 clock pins
    sram  input hold slow: worst slack 0.212 ns at u_engine0.u_alpha_ram.u_macro/A_DIN[23]
    clock clk        fast: 10533 registers, insertion 1.039 / 1.162 / 1.481 ns (min / mean / max), skew 0.442 ns
    sram  advance fast: 0.427 to 0.571 ns over 24 clock pins
    sram  input hold fast: worst slack 0.061 ns at u_engine0.u_alpha_ram.u_macro/A_DIN[23]
    hold_check: 2343 hold buffers, 38260.3 um2 of 1579774.5 um2 (2.42%, at most 10%)
    hold_check: passed

The clock check run by hand on sign-off's extraction of the same database
(``CHECK_SPEF`` set to the sign-off run's SPEF files) also passed::

    clock clk        slow: 10533 registers, insertion 2.273 / 2.531 / 3.035 ns (min / mean / max), skew 0.762 ns
    sram  advance slow: 1.063 to 1.289 ns over 24 clock pins
    clock clk        fast: 10533 registers, insertion 1.009 / 1.130 / 1.430 ns (min / mean / max), skew 0.421 ns
    sram  advance fast: 0.431 to 0.558 ns over 24 clock pins

The clk registers spread over 0.762 ns at slow on sign-off's extraction,
against 0.829 ns for trial 1 of record 28.

Sign-off run
------------

A first ``signoff run signoff/dill_det_fast.toml -j 6 --record`` from
08:16 failed the crossing check on one item::

    FAIL  crossings    6 of 7 items passed, 142 s
            fail synchroniser/u_sample_fifo.rd_gray*: u_sample_fifo.rd_bin*: matches no crossing that an earlier entry has not taken; see crossings/crossings.tsv (an input that the SDC times as synchronous counts once from names it)

The grade's entry had been copied from the production configuration,
where synthesis merges bit 3 of the Gray and binary read counts into one
register, so the crossing starts at ``rd_bin`` as well. In the grade the
crossing starts at ``rd_gray_late``, the one-cycle copy of the Gray count
(specification, section 9.2), which shares no bit with the binary count;
the crossing table of the run lists ``rd_gray_late[0]`` to ``[3]`` into
``u_rd_gray_sync.stage1``. The run was stopped after 11 minutes, the
entry's sources were set to ``u_sample_fifo.rd_gray_late*``, and
``--only crossings`` with its own folder passed (7 of 7). Trial 5 of
record 28 had run only the timing, clock and electrical checks, so the
crossing check had not read the grade's netlist before.

The same command from 08:26, with the entry changed::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 12 s
    PASS  structure    6 of 6 items passed, 34 s
    PASS  crossings    7 of 7 items passed, 104 s
    PASS  placement    3 of 3 items passed, 150 s
    PASS  equiv        6 of 6 items passed, 168 s
    PASS  antenna      1 of 1 items passed, 212 s
    PASS  bench        16 of 16 items passed, 240 s
    PASS  parasitics   3 of 3 items passed, 248 s
    PASS  electrical   19 of 19 items passed, 249 s
    PASS  slack        36 of 36 items passed, 251 s
    PASS  corners      12 of 12 items passed, 251 s
    PASS  coverage     3 of 3 items passed, 254 s
    PASS  constrained  19 of 19 items passed, 576 s
    PASS  clocks       16 of 16 items passed, 577 s
    PASS  exceptions   3 of 3 items passed, 577 s
    PASS  sdc          23 of 23 items passed, 577 s
    PASS  routing      6 of 6 items passed, 589 s
    PASS  power        4 of 4 items passed, 634 s
    PASS  grid         7 of 7 items passed, 753 s
    PASS  lvs          12 of 12 items passed, 823 s
    PASS  macros       15 of 15 items passed, 954 s
    PASS  ir           2 of 2 items passed, 1111 s
    PASS  gatesim      24 of 24 items passed, 1468 s
    PASS  rtl          7 of 7 items passed, 1905 s
    PASS  mutants      2 of 2 items passed, 2090 s
    PASS  drc          3 of 3 items passed, 3062 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dill_det_fast: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Figures of the run: setup slack +0.213 ns at slow
(``u_engine0.u_metric_port.issue_valid[1]`` to
``u_engine0.u_forward_metric_buffer.entry[0][23]``), hold slack
+0.041 ns at fast with 0.06 ns of uncertainty, worst SRAM output
51.31 fF (64 fF), worst SRAM input 0.504 ns at slow (0.5952 ns) and
0.380 ns at typical (0.476 ns), no pin over its transition limit (0.9 ns
on core nets), port skew 0.256 ns (0.5 ns), clock-pin slew 64.8 ps at
typical, IR drop 1.55 mV (0.129%), 98,070 placed cells (92,380 logic
and 5,690 antenna cells), 110.8 mW in the workload at 130 MHz, no DRC
marker, 28 of 30 mutants and 18 of 20 in control logic, line and branch
coverage 99.8% and 99.1%. ``--record`` wrote the run's 15 figures to the
grade's rows of ``runs/signoff.csv``.

The surviving mutants are 11 and 13, and 92 and 102 in control logic.
Mutants 13, 92 and 102 lie in files that the grade shares with the
production RTL, where the verification notes give why no port shows
them or which own check catches them. Mutant 11 is the grade's copy of
the production survivor 11 (``rtl/fast/sample_fifo.sv``, line 54: the
input valid register set, not cleared, in the clear). A copy of the
grade's RTL with that edit, run through ``tests/sample_reset/run.sh
--design`` with a design file naming the copy, failed with 37 errors
(``word 0 taken where word 1 was due`` and others); the same run on the
grade's RTL passes in ``make sample-reset``.

Hand-off
--------

``make -k handoff handoff-check handoff-check-fault REVISION=fast``
wrote the grade's 12 views (LEF, netlists, SPEF, SDC and one Liberty
model per corner, each in a session of its own), and the port check
passed, its corrupted copies failing::

    check_ports: PASS, 156 port bits in build/handoff/fast
    handoff fault: every corrupted copy fails, as it must
    handoff_model: fast_1p32V_m40C setup WNS 2.513 ns, hold WNS 0.041 ns
    handoff_model: slow_1p08V_125C setup WNS 0.214 ns, hold WNS 0.179 ns
    handoff_model: typ_1p20V_25C setup WNS 1.685 ns, hold WNS 0.097 ns

Release run
-----------

``signoff run signoff/dill_det_fast.toml --release -j 6 --out
build/release/dill_det_fast`` (``make release-fast``'s command) ran from
09:27 to 09:52 on the same database, at the content of commit 58e3c2c,
beside the derivative's flow. Its input digests equal those of the
sign-off run above for all 36 inputs, and so do its figures, but for the
RTL simulation's run time. At a release of over 10,000 cells sign-off
leaves the kit's extra DRC rules out; the sign-off run above ran them.
Verdict lines::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 17 s
    PASS  structure    6 of 6 items passed, 45 s
    PASS  placement    3 of 3 items passed, 85 s
    PASS  crossings    7 of 7 items passed, 116 s
    PASS  antenna      1 of 1 items passed, 128 s
    PASS  equiv        6 of 6 items passed, 129 s
    PASS  grid         7 of 7 items passed, 162 s
    PASS  bench        16 of 16 items passed, 180 s
    PASS  coverage     3 of 3 items passed, 194 s
    PASS  electrical   19 of 19 items passed, 259 s
    PASS  parasitics   3 of 3 items passed, 263 s
    PASS  slack        36 of 36 items passed, 266 s
    PASS  corners      12 of 12 items passed, 267 s
    PASS  exceptions   3 of 3 items passed, 472 s
    PASS  constrained  19 of 19 items passed, 474 s
    PASS  clocks       16 of 16 items passed, 475 s
    PASS  sdc          23 of 23 items passed, 489 s
    PASS  macros       15 of 15 items passed, 510 s
    PASS  routing      6 of 6 items passed, 621 s
    PASS  drc          3 of 3 items passed, 973 s
    PASS  power        4 of 4 items passed, 1045 s
    PASS  lvs          12 of 12 items passed, 1142 s
    PASS  ir           2 of 2 items passed, 1210 s
    PASS  gatesim      24 of 24 items passed, 1314 s
    PASS  mutants      2 of 2 items passed, 1391 s
    PASS  rtl          7 of 7 items passed, 1498 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS dill_det_fast: 30 passed; not applicable: frozen, rebuilt, levels, faults

What is open
------------

The grade is signed off with its own checks, hand-off views and release
run, and the ``fast_signoff`` row leaves ``signoff/pending``. The
register spread of 0.762 ns at slow stays listed as ``fast_clock_tree``.
A build of the grade from a clean checkout was not run; this record's
build started from an empty grade folder in the project's checkout.
