Base and ECO revisions rebuilt with the synchronous sample clear
================================================================

The sample reset now reaches the sample domain's input registers and lost
mark as a synchronous clear through a two-stage synchronizer
(``u_sample_reset_sync``, commit ca8162a, design review S1), so every
layout of release 1.0 and 1.1 needs a new netlist. This record is the
base revision's flow and sign-off on it, the base flow's new loop stage,
and the ECO revision on the new base.

RTL and netlist
---------------

Before the layout runs: the testbench passed all twelve runs at 8.695 ns
and at 7.692 ns (``signoff run --only design,bench``: 16 of 16 items,
``pass_cycles`` 624, ``throughput_mbps`` 40.52), and ``make sample-reset``
passed on both designs, where it had failed on the RTL of commit 0c896b4
with twelve changes of the write side between ``sample_clk`` edges on
each (the six-reset form of the check; the seventh reset, with a lost
mark pending, came later in this record, below). Sign-off counts 76,992 synthesized cells (77,027 before); the
netlist has MD5 ``e28b79829b0a434796d364fb6aea5046``, the same in the
working tree and in both clones.

The run
-------

``git clone`` of the project at commit ca8162a into
``/var/cache/dill-det/r1``, an empty build folder, and ``make final`` from
11:57 on 2026-12-26, beside the derivative's run of record 31 in a second
clone. The flow used 8 threads. Stage times and the flow's own timing::

    stage gplace: done in 175 s
    stage place: done in 76 s
    stage cts: done in 185 s
    report: 5_cts slow (placement) setup WNS 0.312 ns TNS 0.00 ns, hold WNS 0.038 ns TNS 0.00 ns
    report: 5_cts fast (placement) setup WNS 3.407 ns TNS 0.00 ns, hold WNS 0.025 ns TNS 0.00 ns
    stage grt: done in 795 s
    report: 6_grt slow (global_routing) setup WNS 0.301 ns TNS 0.00 ns, hold WNS 0.150 ns TNS 0.00 ns
    report: 6_grt fast (global_routing) setup WNS 3.077 ns TNS 0.00 ns, hold WNS 0.094 ns TNS 0.00 ns
    stage route: done in 2927 s
    stage repair_1: done in 927 s
    stage repair: done in 874 s
    report: 8_final slow (extracted) setup WNS 0.630 ns TNS 0.00 ns, hold WNS 0.089 ns TNS 0.00 ns
    report: 8_final fast (extracted) setup WNS 3.243 ns TNS 0.00 ns, hold WNS 0.008 ns TNS 0.00 ns

Global route had no overflow (22.3% of the routing resources used). The
routed repair::

    route_repair: routed, setup WNS 0.022 ns, TNS 0.00 ns, hold WNS -0.297 ns
    route_repair: 76 SRAM pin buffers
    route_repair: repaired, estimated wires, setup WNS 0.258 ns, TNS 0.00 ns, hold WNS 0.041 ns
    route_repair: routed, setup WNS 0.234 ns, TNS 0.00 ns, hold WNS 0.032 ns
    route_repair: repaired, estimated wires, setup WNS 0.234 ns, TNS 0.00 ns, hold WNS 0.042 ns

First sign-off run: one net over 1.2 ns
---------------------------------------

``signoff run signoff/dill_det.toml -j 6 --record`` on that database
passed lock, design, size, structure, bench, equiv, placement, crossings,
antenna, parasitics, slack, corners, coverage, grid, clocks,
constrained, exceptions, sdc, power, routing, macros, ir and lvs, and
failed electrical, 17 of 19 items. Its slow report::

    u_engine0.u_backward.select_metric[17]$_DFF_P_/D    1.200000    1.218716   -0.018716 (VIOLATED)
    _065486_/Y                              1.200000    1.218453   -0.018453 (VIOLATED)

The two routed repair rounds had left that net 0.019 ns over the base's
1.2 ns limit on sign-off's extraction. The run was stopped before its DRC,
gate simulation, rtl and mutants checks ended, since the database was to
change, and an ECO round that had started on it was stopped too.

The loop at the base's own targets
----------------------------------

Commit b6ecc6c ends the base flow with the loop stage that the derivative
and the grade use (``flow/loop.mk``): up to three rounds of
``flow/lib/eco_round.tcl`` with ``flow/dill_det/eco.tcl``, each on
sign-off's extraction of the database before it. For the base the rounds
read its own functional SDC (``LOOP_SDC``, passed as ``ECO_SDC``), 1.2 ns
of transition and 0.04 ns of hold uncertainty, not the ECO revision's
targets. The stages up to ``repair`` were up to date in the clone after
the commit (the floorplan stage ran again, since its input
``doc/interface.rst`` had changed, and wrote the same database, so the
stages after it were up to date). The loop::

    eco: start, setup WNS 0.232 ns, TNS 0.00 ns, hold WNS 0.042 ns, TNS 0.000 ns, 2 slew violations
    eco: 1 detour nets buffered, 1 cells added or resized
    eco: 2 nets routed again
    eco: start, setup WNS 0.232 ns, TNS 0.00 ns, hold WNS 0.042 ns, TNS 0.000 ns, 0 slew violations
    eco: 0 nets routed again
    eco: start, setup WNS 0.232 ns, TNS 0.00 ns, hold WNS 0.042 ns, TNS 0.000 ns, 0 slew violations
    eco: 0 nets routed again
    slew_count: loop_0.odb core pins over 0.8 ns 384, over 0.9 ns 15, over 1.0 ns 4, over 1.2 ns 2, worst 1.220 ns
    slew_count: loop_3.odb core pins over 0.8 ns 382, over 0.9 ns 10, over 1.0 ns 2, over 1.2 ns 0, worst 1.200 ns

.. image:: route_base_sample_clear.png
   :alt: routed layout of the base after the loop

The picture is ``flow/lib/write_picture.sh`` on the final database.

Digests of the base's final views after the loop (the GDS by
``flow/lib/gds_digest.py``): ``8_final.odb``
``325d35975588c8a910b7a72d47be11f0``, ``8_final.v``
``6ea2a89b07a5740b0eb9b68e7806d2b6``, ``8_final.def``
``03ac5272a1ce3c917ad7a1985e7ac4c8``, GDS digest
``17e20bd73b5069285fa462dccd0082c2``.

Second sign-off run
-------------------

``signoff run signoff/dill_det.toml -j 6 --record`` on the database
after the loop, from 14:28 to about 15:30, beside the ECO revision's
rounds and the derivative's sign-off run::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 22 s
    PASS  structure    6 of 6 items passed, 55 s
    PASS  bench        16 of 16 items passed, 111 s
    PASS  antenna      1 of 1 items passed, 143 s
    PASS  placement    3 of 3 items passed, 150 s
    PASS  equiv        6 of 6 items passed, 164 s
    PASS  crossings    7 of 7 items passed, 180 s
    PASS  coverage     3 of 3 items passed, 323 s
    PASS  grid         7 of 7 items passed, 356 s
    PASS  parasitics   3 of 3 items passed, 424 s
    PASS  electrical   19 of 19 items passed, 425 s
    PASS  slack        36 of 36 items passed, 427 s
    PASS  corners      12 of 12 items passed, 429 s
    PASS  constrained  19 of 19 items passed, 674 s
    PASS  clocks       16 of 16 items passed, 675 s
    PASS  exceptions   3 of 3 items passed, 677 s
    PASS  sdc          23 of 23 items passed, 680 s
    PASS  routing      6 of 6 items passed, 778 s
    PASS  macros       15 of 15 items passed, 1271 s
    PASS  lvs          12 of 12 items passed, 1370 s
    PASS  power        4 of 4 items passed, 1675 s
    PASS  gatesim      24 of 24 items passed, 2125 s
    PASS  ir           2 of 2 items passed, 2140 s
    PASS  mutants      2 of 2 items passed, 2761 s
    PASS  rtl          7 of 7 items passed, 2795 s
    PASS  drc          3 of 3 items passed, 3653 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dill_det: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Figures of the run: setup slack +0.232 ns (slow), hold slack +0.042 ns
(fast, 0.04 ns of uncertainty), clock-pin slew 65.4 ps at typical, port
skew 0.462 ns, IR drop 1.08 mV (0.090%), 96,518 placed cells, DRC
markers 0, 134 excepted endpoints (136 before: the sample domain's input
registers no longer have an asynchronous clear from ``sample_rst_n``),
and 103 of the rtl check's 37,130 compare points resting on its random
runs. Its 15 figures replace the base's rows of ``runs/signoff.csv``.

Coverage read 1,204 of 1,206 lines and 458 of 462 branches; the new
uncovered branch is the ``test_mode`` side of the sample domain's clear
(``dill_det.sv``, line 154). The mutant check read 27 of 30 and 17 of 20
in control logic (28 and 18 before), with two new survivors in the clear:
11 (the input valid register set, not cleared, in the clear) and 92 (the
clear stuck inactive outside test mode). Copies of the RTL with each
edit fail ``make sample-reset``: mutant 11 with ``word 0 taken where word
1 was due``, mutant 92 with ``word 1501 taken with lost mark 1`` and
``status_overflow is 1``, the latter from a seventh reset that the check
gained in this record, which comes while a lost mark is pending. Mutant
92 is visible at the ports in that case; the testbench, which sign-off's
mutant check runs and which is locked, has no such run. Mutant 11's zero
words are discarded as samples outside a codeword, so no port shows it
(verification notes, section 3).

Own checks: the SRAM clock advance
----------------------------------

``make -k own-checks`` on the same database. Every check and every
failing run did as it must, except the clock check at the slow corner::

    clock clk        slow: 10529 registers, insertion 2.068 / 2.515 / 3.262 ns (min / mean / max), skew 1.194 ns
    sram  u_engine1.u_alpha_ram.u_macro/A_CLK          slow latency 1.253 ns, advance 1.262 ns
    FAIL u_engine1.u_alpha_ram.u_macro/A_CLK advance 1.262 ns outside 0.75 to 1.25 ns
    FAIL u_engine1.u_alpha_ram.u_macro/B_CLK advance 1.262 ns outside 0.75 to 1.25 ns
    FAIL u_engine3.u_metric_port.u_even.u_macro/A_CLK advance 1.275 ns outside 0.75 to 1.25 ns
    FAIL u_llr_ram1.u_macro/A_CLK advance 1.261 ns outside 0.75 to 1.25 ns
    FAIL u_llr_ram1.u_macro/B_CLK advance 1.261 ns outside 0.75 to 1.25 ns
    sram  advance slow: 1.114 to 1.275 ns over 24 clock pins
    sram  input hold slow: worst slack 0.089 ns at u_engine0.u_alpha_ram.u_macro/A_DIN[27]

The advance is the registers' mean insertion less the SRAM clock pin's
latency. The registers' mean rose to 2.515 ns, and five clock pins of
three macros, whose branches the tree stage sets from its estimate of
that mean, came out 0.011 to 0.025 ns over the specification's window;
release 1.0 read 0.993 to 1.188 ns. Every SRAM path of the 16 macros kept
positive slack at slow (input setup at least 1.196 ns, input hold at
least 0.089 ns, read setup at least 2.072 ns). The fast corner's clock
check did not run, since the target stops at the first corner that
fails. The other own checks passed, each with its failing run: four-state
reset on the RTL and on the netlist, floorplan, scan shift, unit
equivalence and clock-gate rules.

ECO revision
------------

``make eco`` on the base's database after the loop, in the same clone from
14:30, with 4 threads. Its three rounds, each on sign-off's extraction of
the database before it::

    eco: start, setup WNS 0.232 ns, TNS 0.00 ns, hold WNS 0.022 ns, TNS 0.000 ns, 12 slew violations
    eco: 92 cells added or resized for transition
    eco: 2 detour nets buffered, 2 cells added or resized
    eco: 222 nets routed again
    eco: start, setup WNS 0.233 ns, TNS 0.00 ns, hold WNS -0.089 ns, TNS -1.450 ns, 4 slew violations
    eco: 5 cells added or resized for transition
    eco: 44 cells added or resized for hold, 1 placed by the repair and 0 legalized inside a loop box
    eco: 98 nets routed again
    eco: start, setup WNS 0.234 ns, TNS 0.00 ns, hold WNS -0.013 ns, TNS -0.013 ns, 2 slew violations
    eco: 3 cells added or resized for hold, 0 placed by the repair and 0 legalized inside a loop box
    eco: 6 nets routed again

Every round ended with two slew violations on estimated wires. Both are
pins of ``u_engine2.forward_clock``, the output net of engine 2's forward
clock gate, which the detour step leaves as it is (``eco: net
u_engine2.forward_clock is left as it is: not a signal net with one cell
driver``), and which the ECO must not change, since its tree is frozen.
The base's 1.2 ns limit does not see them.

The ECO revision's fill and GDS followed, and ``signoff run
signoff/dill_det_eco.toml -j 6 --record`` from about 15:50. Its
electrical check failed, 17 of 19 items, on that net at slow::

    clkbuf_0_u_engine2.forward_clock/A      0.900000    1.328290   -0.428290 (VIOLATED)
    u_engine2.u_forward_gate.u_cell/GCLK    0.900000    1.321507   -0.421507 (VIOLATED)

The same pin read 1.198 ns in the base's run above, 0.002 ns under the
base's 1.2 ns limit; it is the worst pin that the base's loop counted
(``worst 1.200 ns``). The gate cell (``sg13g2_slgcp_1``) drives the net to
the root buffer of engine 2's forward branch alone, and the ECO's edits
around it raised its transition by 0.13 ns on sign-off's extraction while
the frozen check found the tree's cells and places unchanged. The net is
the tree stage's to mend: a buffer at the gate's output, or the branch's
root buffer placed beside the gate. Every other check passed, frozen
among them (6 of 6), and the run ended::

    PASS  mutants      2 of 2 items passed, 2190 s
    PASS  rtl          7 of 7 items passed, 2246 s
    PASS  drc          3 of 3 items passed, 3014 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL dill_det_eco (not signed off): 29 passed; failed: electrical; not applicable: rebuilt, levels, faults, record

Its figures: setup +0.234 ns, hold +0.016 ns at 0.06 ns, no DRC marker,
96,640 placed cells, 27 of 30 mutants and 17 of 20 in control logic, the
same survivors as the base's run. Since the revision is not signed off,
its figures do not replace the ECO's rows of ``runs/signoff.csv``.

The ECO's budget checks then passed, with their failing run failing on
every check as it must::

    eco_check: cells   96518 standard cells in the base, 122 added, 0 removed, 31 resized, 0 moved: 153 touched (0.16%, at most 3860)
    eco_check: hold    1881 hold buffers, 30716.0 um2 of 1564063.6 um2 (1.96%, at most 10%); the ECO added 47, 767.5 um2
    eco_check: macros  16 macros, 0 moved, turned, swapped, added or removed
    check_eco: passed
    check_eco_fault: every check fails on the damaged copy, as it must

``make -k handoff handoff-check handoff-check-fault REVISION="base eco"``
then built the GDS, LEF, Liberty, SPEF, netlists and SDC of both
revisions, and the port check passed on both, its corrupted copies
failing::

    check_ports: PASS, 156 port bits in build/handoff/base
    check_ports: PASS, 156 port bits in build/handoff/eco
    handoff fault: every corrupted copy fails, as it must
