Compact derivative rebuilt with the synchronous sample clear
============================================================

The derivative takes the base's synthesized netlist, so the synchronous
sample clear (commit ca8162a, design review S1) reaches it through a new
netlist. This record is its whole flow, sign-off, own checks and hand-off
on that netlist, with the derivative's flow as of release 1.1.

The run
-------

``git clone`` of the project at commit ca8162a into
``/var/cache/dill-det/compact``, an empty build folder, and ``make
signoff-compact
COMPACT_SIGNOFF="signoff run signoff/dill_det_compact.toml --record"``
from 11:57 on 2026-12-26, beside the base's run of record 30 in a second
clone. The flow used 8 threads, the loop stage 8, the sign-off run 6 cores.
The synthesized netlist (76,992 cells by sign-off's count) has MD5
``e28b79829b0a434796d364fb6aea5046``, the same in both clones and in the
working tree.

Stage times and the flow's own timing::

    stage gplace: done in 188 s
    stage place: done in 77 s
    stage cts: done in 208 s
    report: 5_cts slow (placement) setup WNS 0.872 ns TNS 0.00 ns, hold WNS 0.074 ns TNS 0.00 ns
    report: 5_cts fast (placement) setup WNS 3.332 ns TNS 0.00 ns, hold WNS 0.013 ns TNS 0.00 ns
    stage grt: done in 853 s
    report: 6_grt slow (global_routing) setup WNS -0.647 ns TNS -7.10 ns, hold WNS 0.218 ns TNS 0.00 ns
    report: 6_grt fast (global_routing) setup WNS 2.968 ns TNS 0.00 ns, hold WNS -0.013 ns TNS -0.01 ns
    stage route: done in 3414 s
    stage repair_1: done in 1047 s
    stage repair: done in 1056 s
    stage loop_1: done in 136 s
    stage loop_2: done in 155 s
    stage loop_3: done in 149 s
    report: 8_final slow (extracted) setup WNS 0.404 ns TNS 0.00 ns, hold WNS 0.174 ns TNS 0.00 ns
    report: 8_final fast (extracted) setup WNS 3.130 ns TNS 0.00 ns, hold WNS 0.030 ns TNS 0.00 ns

Global route had no overflow (28.1% of the routing resources used).

Global route and the routed repair
----------------------------------

Setup at global route fell to -0.647 ns, against +0.128 ns in record 25.
The worst path runs from ``u_engine2.u_forward_metric_buffer.level[0]``
to ``u_engine2.u_training_fetch.base_lane[1]`` through four hold cells
(``sg13g2_dlygate4sd3_1``, about 0.8 ns each at slow) that the tree
stage's hold repair put right after the launching flop, ahead of the
point where the net splits into this path and the paths into engine 2's
metric-port SRAM inputs (``A_REN``, ``A_ADDR``), which are the ones that
needed the hold delay. The repair judged their setup cost on placement
wires (+0.872 ns at the tree stage). The routed repair mended it::

    route_repair: routed, setup WNS -0.639 ns, TNS -9.78 ns, hold WNS -0.030 ns
    route_repair: 102 SRAM pin buffers
    route_repair: 17 hold cells, 5 in a loop box moved out, 0 left inside
    route_repair: repaired, estimated wires, setup WNS 0.034 ns, TNS 0.00 ns, hold WNS 0.040 ns
    route_repair: routed, setup WNS 0.075 ns, TNS 0.00 ns, hold WNS 0.040 ns

The loop found nothing to mend in its three rounds (``eco: start, setup
WNS 0.077 ns, ... hold WNS 0.040 ns, ... 0 slew violations``), and counted
7 core pins over 0.8 ns and none over 0.9 ns before and after it (worst
0.890 ns). These 7 pins were not traced to their causes.

Sign-off
--------

The sign-off run of the make target::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 19 s
    PASS  structure    6 of 6 items passed, 44 s
    PASS  bench        16 of 16 items passed, 89 s
    PASS  placement    3 of 3 items passed, 104 s
    PASS  equiv        6 of 6 items passed, 135 s
    PASS  crossings    7 of 7 items passed, 140 s
    PASS  coverage     3 of 3 items passed, 238 s
    PASS  antenna      1 of 1 items passed, 248 s
    PASS  parasitics   3 of 3 items passed, 261 s
    PASS  electrical   19 of 19 items passed, 262 s
    PASS  corners      12 of 12 items passed, 264 s
    PASS  slack        36 of 36 items passed, 264 s
    PASS  constrained  19 of 19 items passed, 404 s
    FAIL  clocks       15 of 16 items passed, 404 s
    PASS  exceptions   3 of 3 items passed, 404 s
    PASS  sdc          23 of 23 items passed, 404 s
    PASS  grid         7 of 7 items passed, 478 s
    PASS  power        4 of 4 items passed, 747 s
    PASS  routing      6 of 6 items passed, 839 s
    PASS  macros       15 of 15 items passed, 1014 s
    PASS  lvs          12 of 12 items passed, 1073 s
    PASS  ir           2 of 2 items passed, 1432 s
    PASS  gatesim      24 of 24 items passed, 1864 s
    Killed

The run was then ended by the kernel's out-of-memory killer (``Out of
memory: Killed process ... (python3) ... anon-rss:7971536kB``), with the
base's sign-off run, an ECO round and two trial runs of a chain-end edit script (not kept)
beside it on the 47 GiB machine. Its DRC, rtl, mutants and record checks
gave no verdict, and no report.json was written. They were not run
again in this record.

The clocks check's failing item, from a run of that check alone
(``signoff run signoff/dill_det_compact.toml --only clocks -v --out
build/so_clocks``, same database)::

    fail port_skew/func/slow_1p08V_125C/clk: 0.65444 ns (at most 0.5), u_engine2.u_alpha_ram.b_dout[9]$_DFF_P_/CLK at 3.159, mean 2.505; 1 of 163 port registers over

The other corners pass (0.455 ns typical, 0.349 ns fast), and so does
shift mode at its 1.2 ns bound. The register is the first flop of scan
chain 6: ``scan_in[6]`` reaches its ``SCD`` pin through a hold cell, an
input buffer and three wire buffers, and sign-off counts it among the
registers on port paths in functional mode. The chains are stitched by
placement before the tree is built (``flow/lib/scan.tcl``), so nothing
keeps a chain's first or last flop off a late branch of the tree; in
record 25 no chain end lay on one. Clock-pin slew at typical was
77.988 ps (no pin over 150 ps).

Own checks and hand-off
-----------------------

In the same make target, each with its failing run, which failed as it
must::

    check_floorplan: build/dill_det_compact/4_place.odb meets the floorplan targets
    sram  advance slow: 1.097 to 1.318 ns over 24 clock pins
    sram  advance fast: 0.489 to 0.582 ns over 24 clock pins
    check_clocks: slow passed
    check_clocks: fast passed
    scan_shift: PASS (build/dill_det_compact/8_final.v)
    reset_x: PASS (build/dill_det_compact/8_final.v)
    hold_check: 2603 hold buffers, 42505.9 um2 of 1575354.6 um2 (2.70%, at most 10%)
    check_ports: PASS, 156 port bits in build/handoff/compact
    handoff fault: every corrupted copy fails, as it must

.. image:: route_compact_sample_clear.png
   :alt: routed layout of the derivative

The picture is ``flow/lib/write_picture.sh`` on the final database.

Digests of the final views (the GDS by ``flow/lib/gds_digest.py``):
``8_final.odb`` ``905da77d4512682b2bf421de37b25fd5``, ``8_final.v``
``88e7ccefb8a0fbc29e4e3ac0c33627d4``, ``8_final.def``
``88dc9a73be34c2ce1aeef579015de168``, GDS digest
``1f3f50b5c8e0ca04f13c2ecf5fdf1083``.

This database was built at commit ca8162a. Two later commits change
inputs of its stages: ``doc/interface.rst`` (445c6c8), read by the
floorplan stage, and ``flow/lib/eco_round.tcl`` (b6ecc6c, the base's
``ECO_SDC``), read by the loop rounds. Neither stage was run again for
the derivative. The base's floorplan stage, run again after the first,
wrote the same database; the loop rounds read ``ECO_SDC`` only when it is
set, which the derivative's flow does not do.

The derivative with the synchronous sample clear is therefore not signed
off: the clocks item above fails, and the DRC, rtl, mutants and record
checks have not given a verdict on this database.
