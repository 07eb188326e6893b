Compact derivative with its gated branches delayed
==================================================

Record 31's derivative, with the synchronous sample clear, failed one item
of sign-off's clock check: the first flop of scan chain 6 was clocked
0.654 ns after the port registers' mean at slow. Commits d419e31 and
386c7c5 delay the derivative's gated clock branches to its ungated
registers (``gated_lag``, specification, section 8.6), and move its clock
gates to their registers and its gated branches' root buffers beside the
gates, as for the base (record 32). This record is the derivative rebuilt
with them and signed off.

The run
-------

The machine had been replaced and its build folders were empty.
``git clone`` of the project at commit 386c7c5 into
``/var/cache/dill-det/compact``, an empty build folder, and ``make
compact-final`` from 18:56 on 2026-12-26, beside the base's run of record
32 in a second clone. The flow used 8 threads, the loop stage 8. The
synthesized netlist was record 31's (76,992 cells). Stage times and the
flow's own timing::

    stage gplace: done in 133 s
    stage place: done in 63 s
    stage cts: done in 268 s
    report: 5_cts slow (placement) setup WNS 0.958 ns TNS 0.00 ns, hold WNS 0.156 ns TNS 0.00 ns
    report: 5_cts fast (placement) setup WNS 3.461 ns TNS 0.00 ns, hold WNS 0.021 ns TNS 0.00 ns
    stage grt: done in 917 s
    report: 6_grt slow (global_routing) setup WNS 0.262 ns TNS 0.00 ns, hold WNS 0.256 ns TNS 0.00 ns
    report: 6_grt fast (global_routing) setup WNS 3.278 ns TNS 0.00 ns, hold WNS 0.013 ns TNS 0.00 ns
    stage route: done in 3190 s
    stage repair_1: done in 1058 s
    stage repair: done in 1206 s
    stage loop_1: done in 1170 s
    stage loop_2: done in 126 s
    stage loop_3: done in 127 s
    report: 8_final slow (extracted) setup WNS 1.000 ns TNS 0.00 ns, hold WNS 0.209 ns TNS 0.00 ns
    report: 8_final fast (extracted) setup WNS 3.458 ns TNS 0.00 ns, hold WNS 0.032 ns TNS 0.00 ns

The tree stage moved 42 clock gates to their registers and 7 root buffers
to their gates, then added 94 buffers between gates and their branches::

    clock: 2369 ungated clk registers, mean 2.712 ns; 44 gated branches

after which the 44 branches' means lay between 2.684 and 2.780 ns on the
placement estimate. Global route had no overflow (28.05% of the routing
resources used), and its setup slack stayed positive (record 31: -0.647
ns at this stage). The routed repair added 97 SRAM pin buffers and 39 hold
cells, none in a recursion loop's box, and ended at setup +0.706 ns and
hold +0.040 ns on estimated wires. The loop's first round found one pin
over 0.9 ns, added or resized two cells for transition, buffered one
detour net, and buffered one gate against its antenna ratio; the two
rounds after it found nothing::

    eco: start, setup WNS 0.706 ns, TNS 0.00 ns, hold WNS 0.043 ns, TNS 0.000 ns, 1 slew violations
    eco: 1 gates buffered against antenna ratios, 2 nets routed again
    slew_count: loop_0.odb core pins over 0.8 ns 17, over 0.9 ns 1, over 1.0 ns 0, over 1.2 ns 0, worst 0.960 ns
    slew_count: loop_3.odb core pins over 0.8 ns 16, over 0.9 ns 0, over 1.0 ns 0, over 1.2 ns 0, worst 0.840 ns

.. image:: route_compact_gated_lag.png
   :alt: routed layout of the derivative of this record

The picture is ``flow/lib/write_picture.sh`` on the final database.
Digests of the final views: ``8_final.odb``
``7b9d742bd5983622983a2bfba0a476b9``, ``8_final.v``
``9f4bd1becd75e8ffe3afdad1e8b6be02``, ``8_final.def``
``d1df9893730d3575daefbf09b8896d5a``, GDS digest
``d484acd89647ac682ec9a9027fc681c0``.

Own checks and hand-off
-----------------------

``make -k compact-own-checks`` passed every check, each with its failing
run: floorplan (outline 2,815.68 x 1,761.48 um, 4,959,764 um2), clock
check at both corners, scan shift, four-state reset on the netlist and the
RTL's failing run, and the hold share::

    clock clk        slow: 10529 registers, insertion 2.405 / 2.579 / 2.909 ns (min / mean / max), skew 0.505 ns
    sram  advance slow: 1.125 to 1.354 ns over 24 clock pins
    sram  input hold slow: worst slack 0.450 ns at u_llr_ram2.u_macro/B_DIN[25]
    clock clk        fast: 10529 registers, insertion 1.108 / 1.207 / 1.435 ns (min / mean / max), skew 0.327 ns
    sram  advance fast: 0.498 to 0.615 ns over 24 clock pins
    sram  input hold fast: worst slack 0.179 ns at u_llr_ram2.u_macro/B_DIN[25]
    hold_check: 2121 hold buffers, 34635.1 um2 of 1570154.5 um2 (2.21%, at most 10%)

The advance lies inside the derivative's windows (0.95 to 1.40 ns at
slow, 0.42 to 0.65 ns at fast). ``make -k handoff handoff-check
handoff-check-fault REVISION=compact`` built the hand-off views, and the
port check passed (``check_ports: PASS, 156 port bits in
build/handoff/compact``), every corrupted copy failing.

Sign-off runs
-------------

``signoff run signoff/dill_det_compact.toml -j 6 --record``
from about 21:31 passed every check but one item of the clock check::

    fail pending/port_skew/func/slow_1p08V_125C/clk: nothing fails under the pending row dill_det_compact:clocks:port_skew/func/slow_1p08V_125C/clk: remove the row
    SIGNOFF FAIL dill_det_compact (not signed off): 28 passed; failed: clocks; not applicable: frozen, rebuilt, levels, faults, record

The port skew item itself passed. Commit 236f485 removed that row and
record 31's row for its incomplete run. The clone was brought to that
commit, and the same command ran again on the same database from 22:31:

    PASS  lock         3 of 3 items passed, 0 s
    PASS  electrical   19 of 19 items passed, 327 s
    PASS  slack        36 of 36 items passed, 333 s
    PASS  clocks       16 of 16 items passed, 589 s
    PASS  lvs          12 of 12 items passed, 973 s
    PASS  gatesim      24 of 24 items passed, 2068 s
    PASS  mutants      2 of 2 items passed, 2257 s
    PASS  rtl          7 of 7 items passed, 2350 s
    PASS  drc          3 of 3 items passed, 2905 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dill_det_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The lines above are a selection; the other 19 checks (design, size,
structure, bench, equiv, crossings, placement, coverage, parasitics,
corners, antenna, grid, exceptions, constrained, sdc, routing, power, ir
and macros) passed too. Figures of the run: setup slack +0.706 ns (slow),
hold slack +0.043 ns (fast, 0.06 ns of uncertainty), worst transition
0.837 ns at slow against 0.9 ns, clock-pin slew 68.2 ps at typical, clock
skew 0.534 ns, port skew 0.257 ns against 0.5 ns (record 31: 0.654 ns),
IR drop 0.93 mV (0.078%), 97,588 placed cells, 1,570,155 um2 of cell
area, no DRC marker, line and branch coverage 99.8% and 99.1%, 27 of 30
mutants and 17 of 20 in control logic (survivors 5, 11 and 13, and 92,
98 and 102 in control logic; 11 and 92 are record 30's two in the sample
clear), 105.4 mW of power. Its 15 figures
replace the derivative's rows of ``runs/signoff.csv``, which were record
25's.

Tree stage after commit d223edd
-------------------------------

Commit d223edd changed ``flow/lib/clock_tree.tcl``, an input of the
derivative's tree stage, after this database was built. The change holds
moved cells in place only where a block's clock settings ask for it, and
the derivative's do not. ``make compact-cts`` at commit 236f485 in the
same clone ran the tree stage again: it took 337 s and wrote a
``5_cts.odb`` with the same MD5 as before
(``a3a16f77c04b4ef7978d43a7e4ddef78``), and printed no root standing
far from its gate. A scratch copy of ``flow/lib/stage.sh`` that only
compares the stored input hashes (not kept in the project), passed to ``make -f flow/compact.mk final`` as
``STAGE``, then found every stage of the derivative up to date, from
synthesis to the final reports, so the database signed off here is the
one that the committed flow builds.
