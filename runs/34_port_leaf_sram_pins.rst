Base and ECO revisions with the port register leaf and the SRAM pin bounds
==========================================================================

Record 32 left the base with two sign-off misses, an SRAM output at
64.68 fF against 64 fF and the last flop of scan chain 4 clocked 0.656 ns
after the port registers' mean against 0.5 ns, and the ECO revision with a
third, the net from engine 2's forward clock gate to its root buffer.
Commit 8382fbe changed the base flow for the first two: at global route,
on the routed wires, each clk register on a port path more than 0.30 ns
from the port registers' mean gets a leaf buffer of its own
(``flow/lib/port_registers.tcl``, sourced by the base's
``flow/dill_det/global_route.tcl``), and the two repair rounds after
detailed routing also buffer SRAM outputs over 51.4 fF and SRAM inputs
over 0.50 ns at slow on sign-off's extraction
(``flow/dill_det/sram_pins.tcl``; specification, sections 6 and 7.1). The
tree stage holds its moved clock gates and root buffers in place since
commit d223edd, which record 32 tried only up to global route. This record
is the base and the ECO revision laid out with all three.

The run
-------

The machine had been replaced and its build folders were empty. In the
checkout, with ``build`` a link to an empty folder under ``/var/cache``,
``make place`` ran from 00:57 on 2026-12-27, the tree and global route
stages with the changes above (their last form, commit 8382fbe) from
01:34, and ``make final`` from 01:51. The flow used 8 threads. Stage times
and the flow's own timing::

    stage synth: done in 59 s
    stage gplace: done in 140 s
    stage place: done in 63 s
    stage cts: done in 202 s
    report: 5_cts slow (placement) setup WNS 0.491 ns TNS 0.00 ns, hold WNS 0.003 ns TNS 0.00 ns
    report: 5_cts fast (placement) setup WNS 3.410 ns TNS 0.00 ns, hold WNS 0.007 ns TNS 0.00 ns
    stage grt: done in 659 s
    report: 6_grt slow (global_routing) setup WNS 0.164 ns TNS 0.00 ns, hold WNS 0.104 ns TNS 0.00 ns
    report: 6_grt fast (global_routing) setup WNS 3.468 ns TNS 0.00 ns, hold WNS -0.117 ns TNS -0.23 ns
    stage route: done in 2740 s
    stage repair_1: done in 1243 s
    stage repair: done in 790 s
    report: 8_final slow (extracted) setup WNS 0.603 ns TNS 0.00 ns, hold WNS 0.102 ns TNS 0.00 ns
    report: 8_final fast (extracted) setup WNS 3.580 ns TNS 0.00 ns, hold WNS -0.020 ns TNS -0.06 ns

The flow's own reports read the nominal extraction; the repair rounds and
the loop read sign-off's, on which the loop started at setup +0.191 ns and
hold +0.041 ns. The hold miss of the global route's report at fast (two
endpoints, 0.23 ns in all) was not traced; the repair rounds after
detailed routing time hold on sign-off's extraction.

The tree stage held 40 moved clock gates, engine 2's forward gate 131 um
from its target as on record 32's trial, and moved 5 root buffers to their
gates; engine 2's training root stood 51 um from its gate, which the stage
does not move. Global route had no overflow (22.34% of the resources
used) and buffered 172 detour nets. On its wires::

    port_registers: routed wires, 167 clk registers on port paths, arrival 2.751 / 3.061 / 3.797 ns (min / mean / max), farthest 0.737 ns from the mean at u_engine0.u_metric_port.pending_data\[5\]$_DFFE_PP_
    port_registers: u_engine0.u_metric_port.pending_data\[5\]$_DFFE_PP_ +0.737 ns from the mean 3.061 ns, own leaf on clknet_5_2_1_clk_regs (driver at 2.751 ns)
    port_registers: u_engine0.u_forward_metric_buffer.entry\[0\]\[14\]$_DFFE_PP_ -0.309 ns from the mean 3.061 ns, own leaf on clknet_leaf_61_u_engine0.forward_clock (driver at 2.749 ns)
    port_registers: after repair, 167 clk registers on port paths, arrival 2.862 / 3.058 / 3.225 ns (min / mean / max), farthest 0.196 ns from the mean at u_engine0.u_forward_metric_buffer.entry\[0\]\[14\]$_DFFE_PP_

An earlier form of the same step, run in the tree stage on the placement
estimate, found every port register within 0.179 ns of the mean there and
changed nothing, which is why the step runs at global route. The same
register, ``pending_data[5]``, was the latest on record 32 at 0.66 ns.

The first repair round found 379 SRAM pins over the new bounds, those
over the Liberty limits among them: 49 outputs over 51.4 fF and 330
inputs over 0.50 ns at slow, 216 of them bit-mask inputs (``A_BM``,
``B_BM``). It buffered all 379 and routed 1,088 nets again; the second
round buffered 17 more. Record 32's rounds, with the Liberty limits
alone, buffered 1 and 51 pins. How many of the 379 pins missed a Liberty
limit was not counted. The loop's three rounds found nothing to mend::

    eco: start, setup WNS 0.191 ns, TNS 0.00 ns, hold WNS 0.041 ns, TNS 0.000 ns, 0 slew violations
    slew_count: loop_3.odb core pins over 0.8 ns 333, over 0.9 ns 4, over 1.0 ns 0, over 1.2 ns 0, worst 1.000 ns

.. image:: route_base_ports.png
   :alt: routed layout of the base of this record

The picture is ``flow/lib/write_picture.sh`` on the final database.
Digests of the final views: ``8_final.odb``
``1f35856bb30ada94880b17541ce626dc``, ``8_final.v``
``480b22eceb686b4556e226b38e7ef806``, ``8_final.def``
``5ecce92fc0e28dbac82eca74b5c67d44``, GDS digest
``c0fc95ea83ac4a4f398826bbe0739648``.

``flow/lib/port_skew.tcl`` on the final database with the flow's
extraction at slow put ``pending_data[5]`` 0.322 ns after the mean of its
167 registers (record 32: 0.609 ns), the latest of them.

Own checks
----------

``make -k own-checks`` on the same database passed every check, each with
its failing run: four-state reset on the RTL and on the netlist,
floorplan, clock check at both corners, scan shift, unit equivalence and
clock-gate rules. The clock check::

    clock clk        slow: 10529 registers, insertion 2.165 / 2.490 / 3.104 ns (min / mean / max), skew 0.940 ns
    sram  advance slow: 0.929 to 1.238 ns over 24 clock pins
    sram  input hold slow: worst slack 0.102 ns at u_engine0.u_alpha_ram.u_macro/A_DIN[26]
    clock clk        fast: 10529 registers, insertion 1.034 / 1.175 / 1.559 ns (min / mean / max), skew 0.525 ns
    sram  advance fast: 0.413 to 0.558 ns over 24 clock pins
    sram  input hold fast: worst slack 0.063 ns at u_engine1.u_alpha_ram.u_macro/A_DIN[26]

The advance lies inside the specification's 0.75 to 1.25 ns at slow.

Sign-off run
------------

A first ``signoff run signoff/dill_det.toml -j 6 --record`` from 03:30
failed its electrical and clock checks only on the two pending rows that
record 32 had left, which nothing failed under any more, and was stopped
after 12 minutes. With the two rows taken out of ``signoff/pending``, the
same command from 03:43::

    PASS  electrical   19 of 19 items passed, 209 s
    PASS  slack        36 of 36 items passed, 210 s
    PASS  clocks       16 of 16 items passed, 365 s
    PASS  lvs          12 of 12 items passed, 928 s
    PASS  gatesim      24 of 24 items passed, 1871 s
    PASS  mutants      2 of 2 items passed, 2126 s
    PASS  drc          3 of 3 items passed, 3102 s
    SIGNOFF PASS dill_det: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The two items of record 32::

    capacitance/func/slow_1p08V_125C: 0 pins over; worst u_engine1.u_metric_port.u_odd.u_macro/A_DOUT[39] 51.11 fF (at most 64)
    port_skew/func/slow_1p08V_125C/clk: 0.39728 ns (at most 0.5), u_engine0.u_metric_port.pending_data[5]$_DFFE_PP_/CLK at 2.954, mean 2.556; 0 of 164 port registers over

Figures of the run: setup slack +0.191 ns (slow), hold slack +0.032 ns
(fast, 0.04 ns of uncertainty), clock-pin slew 65.9 ps at typical, clock
skew 0.983 ns, IR drop 0.91 mV (0.076%), 96,695 placed cells, 104.9 mW, no
DRC marker, 27 of 30 mutants and 17 of 20 in control logic, line and
branch coverage 99.8% and 99.1%. The worst SRAM input was
``u_llr_ram2.u_macro/B_BM[30]`` at 0.527 ns at slow (0.5952 ns allowed)
and 0.411 ns at typical (0.476 ns). The loop's slew count on sign-off's
extraction read a worst core pin of 1.000 ns at slow, 4 pins over 0.9 ns,
under the base's 1.2 ns. ``--record`` wrote the run's 15 figures to the
base's rows of ``runs/signoff.csv``.

ECO revision
------------

``make eco`` on the base's database, in the same checkout, with 4
threads. Its first start at 03:30 was stopped with the first sign-off run
above, during its first round; it ran again from 03:43, taking the stages
that had finished as they were (eco_1 1,399 s, eco_2 681 s, eco_3
678 s)::

    eco: start, setup WNS 0.191 ns, TNS 0.00 ns, hold WNS 0.021 ns, TNS 0.000 ns, 6 slew violations
    eco: 94 cells added or resized for transition
    eco: 1 detour nets buffered, 1 cells added or resized
    eco: 228 nets routed again
    eco: start, setup WNS 0.230 ns, TNS 0.00 ns, hold WNS 0.020 ns, TNS 0.000 ns, 3 slew violations
    eco: 7 cells added or resized for transition
    eco: 20 nets routed again
    eco: start, setup WNS 0.230 ns, TNS 0.00 ns, hold WNS 0.020 ns, TNS 0.000 ns, 0 slew violations
    eco: 1 cells added or resized for transition
    eco: 6 nets routed again

No round added a hold cell, and none reported engine 2's forward clock
net, which every round of record 32 had left over its limit. Digests of
the ECO's final views: ``8_final.odb``
``8598d245213842a059cb3bff9ddc532c``, ``8_final.v``
``ff156f5adb1179367046118684e2749a``, ``8_final.def``
``08b9d51d6171065b614ed312b3f8cfc7``, GDS digest
``a9daf5d28ee9435a367e1a67ae80f2f0``.

``make -k eco-checks eco-checks-fault`` passed, its damaged copy failing
every check::

    eco_check: cells   96695 standard cells in the base, 75 added, 0 removed, 40 resized, 0 moved: 115 touched (0.12%, at most 3867)
    eco_check: hold    1806 hold buffers, 29491.3 um2 of 1566133.8 um2 (1.88%, at most 10%); the ECO added 0, 0.0 um2
    eco_check: macros  16 macros, 0 moved, turned, swapped, added or removed
    eco_check: grid    93645 special shapes in the base (Metal1 501, Metal5 14024, TopMetal1 80), 0 missing, 0 added
    check_eco: passed
    check_eco_fault: every check fails on the damaged copy, as it must

``make -k handoff handoff-check handoff-check-fault REVISION="base eco"``
built the hand-off views of both, and the port check passed on both, its
corrupted copies failing::

    check_ports: PASS, 156 port bits in build/handoff/base
    check_ports: PASS, 156 port bits in build/handoff/eco
    handoff fault: every corrupted copy fails, as it must

``signoff run signoff/dill_det_eco.toml -j 6 --record`` from 04:33,
beside the hand-off views and the ECO checks::

    PASS  electrical   19 of 19 items passed, 242 s
    PASS  slack        36 of 36 items passed, 245 s
    PASS  clocks       16 of 16 items passed, 412 s
    PASS  frozen       6 of 6 items passed, 441 s
    PASS  lvs          12 of 12 items passed, 979 s
    PASS  gatesim      24 of 24 items passed, 1502 s
    PASS  mutants      2 of 2 items passed, 2050 s
    PASS  drc          3 of 3 items passed, 3163 s
    SIGNOFF PASS dill_det_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Figures of the run: setup slack +0.230 ns (slow), hold slack +0.012 ns
(fast, 0.06 ns of uncertainty), worst core pin 0.887 ns at slow against
0.9 ns, worst SRAM output 51.45 fF, worst SRAM input 0.411 ns at typical
(0.476 ns), port skew 0.397 ns, clock-pin slew 65.9 ps at typical, clock
skew 0.982 ns, IR drop 0.92 mV (0.076%), 96,770 placed cells, no DRC
marker, 27 of 30 mutants and 17 of 20 in control logic. ``--record``
wrote the run's 15 figures to the ECO's rows of ``runs/signoff.csv``.

What is open
------------

Both revisions are signed off, and ``signoff/pending`` no longer lists
record 32's three rows. The release runs (``make release``) have not run
on these databases. The hold miss of the base's global-route report at
fast was not traced. The speed grade has not been laid out since the
synchronous sample clear.

The derivative
--------------

The changes of commit 8382fbe are taken only where a block's settings
folder has ``global_route.tcl`` or ``sram_pins.tcl``, which the
derivative's has not; its tree stage sources the tree procedures from
their new file. In a clone of commit 8382fbe, the derivative's tree stage
on its own placement wrote ``5_cts.odb`` with record 33's MD5
(``a3a16f77c04b4ef7978d43a7e4ddef78``). Its later stages were not run
again.
