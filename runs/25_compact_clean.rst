Compact derivative from a clean checkout, with the row cut
==========================================================

Record 24's sign-off run failed on 58 NW.b1 markers where a mirrored row
met the back edge of engines 0 and 2's even ``cm_ram``. The derivative now
cuts rows 2.40 um from macro tops and bottoms (``row_halo``, commit
527aad6), which was judged at placement only. This record is the whole
flow and sign-off with that cut, run as ``make signoff-compact`` from a
clean checkout.

The run
-------

``git clone`` of the project at commit 26cc508 into a new folder with no
``build/`` (the flow made it as a plain folder), an empty HOME, and
``make signoff-compact`` from 19:03:15 to 22:00:54 on 2026-12-25 (178
minutes; it ended with make's error status, as its sign-off run failed,
below), beside ``make signoff-release1`` in a second clean clone
(record 26) on the same 15 cores. The flow used 8 threads, the loop
stage 8, the sign-off run 6 cores.

The clone's parent folder held no lock folder, so this sign-off run and
the base's of record 26 reported the lock check as not applicable, since
they found no lock folder to compare. The lock was then compared in
runs of their own in both clones, ``signoff run
signoff/dill_det_compact.toml --only lock`` and the same for
``signoff/dill_det.toml``; both passed 3 of 3 items.

Stage times and the flow's own timing::

    stage gplace: done in 126 s
    stage place: done in 56 s
    stage cts: done in 139 s
    report: 5_cts slow (placement) setup WNS 0.923 ns TNS 0.00 ns, hold WNS 0.097 ns TNS 0.00 ns
    report: 5_cts fast (placement) setup WNS 3.171 ns TNS 0.00 ns, hold WNS 0.021 ns TNS 0.00 ns
    stage grt: done in 668 s
    report: 6_grt slow (global_routing) setup WNS 0.128 ns TNS 0.00 ns, hold WNS 0.156 ns TNS 0.00 ns
    report: 6_grt fast (global_routing) setup WNS 2.943 ns TNS 0.00 ns, hold WNS -0.086 ns TNS -0.15 ns
    stage route: done in 2647 s
    stage repair_1: done in 1184 s
    stage repair: done in 784 s
    stage loop_1: done in 463 s
    stage loop_2: done in 107 s
    stage loop_3: done in 114 s
    report: 8_final slow (extracted) setup WNS 0.670 ns TNS 0.00 ns, hold WNS 0.196 ns TNS 0.00 ns
    report: 8_final fast (extracted) setup WNS 3.174 ns TNS 0.00 ns, hold WNS 0.030 ns TNS 0.00 ns

Global route had no overflow on any layer (Metal2 46.7%, Metal3 47.5%
of capacity). Detailed routing ended with no violation.

Routed repair and the final loop
--------------------------------

::

    route_repair: routed, setup WNS 0.379 ns, TNS 0.00 ns, hold WNS -0.096 ns
    route_repair: 99 SRAM pin buffers
    route_repair: 24 hold cells, 2 in a loop box moved out, 0 left inside
    route_repair: 928 nets routed again
    route_repair: routed, setup WNS 0.315 ns, TNS 0.00 ns, hold WNS 0.036 ns
    route_repair: 0 SRAM pin buffers
    route_repair: 1 hold cells, 0 in a loop box moved out, 0 left inside
    route_repair: 61 nets routed again

Hold cells of every repair, and how many each moved out of a loop box
(the lines ``cts:``, ``global_route:`` and ``route_repair:`` of the
stage logs):

===================  ===========================  =====================
Repair               hold cells (line's figure)   moved out of a box
===================  ===========================  =====================
after the tree       892                          57
global route         1,592                        119
first routed round   24                           2
second routed round  1                            0
final loop           0                            0
===================  ===========================  =====================

The twelve loops' worst setup slack, printed before and after each hold
repair, did not move: 1.143 to 2.013 ns after the tree, 0.425 to 1.555 ns
at global route, 0.284 to 1.839 ns and 0.705 to 1.840 ns in the two
routed rounds.

The pins over 0.8 ns before the loop, counted on sign-off's extraction of
``loop_0`` (the repaired database), and after it::

    slew_count: loop_0.odb core pins over 0.8 ns 4, over 0.9 ns 0, over 1.0 ns 0, over 1.2 ns 0, worst 0.890 ns
    slew_count: loop_3.odb core pins over 0.8 ns 4, over 0.9 ns 0, over 1.0 ns 0, over 1.2 ns 0, worst 0.890 ns

The routed repairs at 0.80 ns left no pin over 0.9 ns this time, so the
loop found no violation in any of its three rounds. Its first round
resized one cell for transition and routed two nets again; the second
and third changed nothing::

    eco: start, setup WNS 0.322 ns, TNS 0.00 ns, hold WNS 0.038 ns, TNS 0.000 ns, 0 slew violations
    eco: 1 cells added or resized for transition
    eco: 0 detour nets buffered, 0 cells added or resized
    eco: 2 nets routed again

Sign-off in the clean run
-------------------------

The sign-off run of ``make signoff-compact`` (21:03 to about 21:55)::

    PASS  electrical   19 of 19 items passed, 224 s
    PASS  slack        36 of 36 items passed, 227 s
    PASS  clocks       16 of 16 items passed, 455 s
    PASS  ir           2 of 2 items passed, 739 s
    PASS  lvs          12 of 12 items passed, 849 s
    PASS  gatesim      24 of 24 items passed, 1850 s
    PASS  rtl          7 of 7 items passed, 1936 s
    FAIL  drc          3 of 4 items passed, 2866 s
            fail pending/rule/NW.b1: nothing fails under the pending row dill_det_compact:drc:rule/NW.b1: remove the row
    FAIL  record       16 of 17 items passed, 0 s
            fail excepted_endpoints: 136, recorded as 138 (within 0.02)
    SIGNOFF FAIL dill_det_compact (not signed off): 27 passed; failed: drc, record; not applicable: lock, frozen, rebuilt, levels, faults

The kit's deck (862 rules, its extra rules among them) left no marker:
the row cut removed the NW.b1 item, and the run failed only because the
pending row still stood and because one recorded figure came from record
24's database. That database counted 48,332 timed endpoints and 138
excepted ones; this one counts 48,331 and 136, as the base does. The
other 14 figures lay within the record check's 2% of record 24's.

The two endpoints were traced later from the two runs' functional
reports at slow (``timing/func/slow_1p08V_125C/audit.tsv``): every
exception covers the same endpoints in both except the reset ports'
bound and its hold false path (``constraints/dill_det_func.sdc``), which
cover 9 endpoints in record 24 and 8 here. The endpoints reached from
``rst_n`` and ``sample_rst_n`` were then listed on both routed databases
with the derivative's SDC. Record 24's database had an antenna diode,
``ANTENNA_73``, on the ``sample_rst_n`` net, whose input pin is a timing
endpoint that both exceptions cover. Antenna repair on this run's
database, whose rows differ by the 2.40 um cut, placed no diode on that
net. The one pin counted under two exceptions makes the difference of
two, and the timed endpoints differ by the same pin.

Two steps followed, each in the same clone:

1. ``signoff run signoff/dill_det_compact.toml --record -j 6 --out
   build/signoff_record`` (22:03 to about 22:45), with the lock folder now
   beside the clone. It ended SIGNOFF FAIL on the pending row alone (28
   passed, lock among them; the record check does not apply to a
   recording run) and wrote the derivative's 15 figures to
   ``runs/signoff.csv``: setup +0.321716 ns, hold +0.037695 ns, cell area
   1.57812e+06 um2, power 105.811 mW, 48,331 timed and 136 excepted
   endpoints. Commit 7e37366 took that file and emptied
   ``signoff/pending``.

2. ``git pull --ff-only`` to 7e37366 in the clone, and ``make
   signoff-compact`` again from 22:46:22 to 23:35:05 (exit 0). No flow
   stage reads the two changed files, and every stage reported itself up
   to date; ``8_final.odb`` kept its MD5 sum
   (``f9c78e950c3eabfcb240f6d24d4e1674``). The sign-off run, the own
   checks and the hand-off ran again in full::

       PASS  lock         3 of 3 items passed, 0 s
       PASS  electrical   19 of 19 items passed, 361 s
       PASS  slack        36 of 36 items passed, 366 s
       PASS  clocks       16 of 16 items passed, 586 s
       PASS  lvs          12 of 12 items passed, 894 s
       PASS  gatesim      24 of 24 items passed, 1446 s
       PASS  ir           2 of 2 items passed, 1799 s
       PASS  rtl          7 of 7 items passed, 1936 s
       PASS  drc          3 of 3 items passed, 2600 s
       PASS  goals        3 of 3 items passed, 0 s
       PASS  record       17 of 17 items passed, 0 s
       SIGNOFF PASS dill_det_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults

   Every other check passed as well (design, size, structure, placement,
   antenna, equiv, grid, crossings, bench, coverage, parasitics, corners,
   constrained, exceptions, sdc, routing, macros, power, mutants).

3. ``make release-compact``, ``signoff run signoff/dill_det_compact.toml
   --release`` on the same database beside step 2 (about 23 minutes)::

       PASS  drc          3 of 3 items passed, 938 s
               note: the kit's extra rules were not run: this is a release of over 10,000 cells
       SIGNOFF PASS dill_det_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults

   The normal run of step 2 ran the extra rules.

Figures of the signed-off database (sign-off's items):

=============================  ==============================================
Figure                         value
=============================  ==============================================
setup WNS, slow                +0.3217 ns (functional mode)
hold WNS, fast, 0.06 ns        +0.0377 ns (shift and functional mode)
worst core transition, slow    0.8934 ns at ``wire28269/A`` (at most 0.9)
clock pin slew, typical        73.0 ps (at most 150)
static IR drop                 0.122% VDD (1.46 mV), 0.082% VSS (0.99 mV)
power                          105.81 mW
cell area                      1,578,120 um2
placed cells                   98,111 (fillers and macros left out)
DRC markers, kit deck          0 (862 rules)
mutants, all and control       29 of 30 (one proved equivalent), 18 of 20
=============================  ==============================================

The mutant check proved one surviving mutant (``rtl/metric_unit.sv``, line
203) equivalent in this database's three runs; record 24's run and
release 1.0's record 20 left it a survivor (28 of 30). The RTL and
testbench are the same; the cause was not traced.

MD5 sums of the final views, for later rebuilds: ``8_final.def``
``5281fd94709ba6bc8a6a30211a1fca92``, ``8_final.v``
``093bb61745d7fd7a9093e5e520877a1d``, GDS digest without header dates
(``flow/lib/gds_digest.py``) ``ca791ffd1e5d56a0d31c8eaa196df664``.

The own checks and the hand-off of step 2 printed the lines of the next
section again, each failing run failing as it must.

Own checks and hand-off
-----------------------

The own checks of ``make signoff-compact`` on the same database, in its
first run and again in step 2, each
with its failing run, which failed as it must::

    check_floorplan: core 460 rows (set 460), die 4959764 um2 (at most 4970000)
    check_floorplan: outline 2815.68 x 1761.48 um, ratio 1.598
    check_floorplan: 132 north pins and 24 west pins checked
    check_floorplan: build/dill_det_compact/4_place.odb meets the floorplan targets
    sram  advance slow: 1.142 to 1.331 ns over 24 clock pins
    sram  input hold slow: worst slack 0.416 ns at u_llr_ram2.u_macro/B_DIN[24]
    sram  advance fast: 0.525 to 0.608 ns over 24 clock pins
    sram  input hold fast: worst slack 0.172 ns at u_llr_ram2.u_macro/B_DIN[24]
    scan_shift: PASS (build/dill_det_compact/8_final.v)
    reset_x: PASS (build/dill_det_compact/8_final.v)
    hold_check: 2509 hold buffers, 41014.5 um2 of 1578119.8 um2 (2.60%, at most 10%)

The SRAM advance lies inside the derived window at both corners (0.95 to
1.40 ns at slow, 0.42 to 0.65 ns at fast). The failing runs: a moved pin
and a wider die (floorplan), the placed database without a tree (clocks),
a cut chain (scan shift), the RTL without a reset (four-state) and 20,000
added delay cells (hold share).

``make handoff REVISION=compact`` in the same run wrote 12 views (GDS,
LEF, Liberty at slow, typical and fast, netlists with and without supply
pins, SPEF per corner, SDC per mode), and the port check passed on them,
its four corrupted copies failing::

    handoff_model: slow_1p08V_125C setup WNS 0.322 ns, hold WNS 0.210 ns
    handoff_model: typ_1p20V_25C setup WNS 2.097 ns, hold WNS 0.123 ns
    handoff_model: fast_1p32V_m40C setup WNS 3.087 ns, hold WNS 0.038 ns
    check_ports: PASS, 156 port bits in build/handoff/compact
    handoff fault: every corrupted copy fails, as it must

Before and after the row cut
----------------------------

=============================  ======================  ======================
Figure                         record 24 (0caec65)     this record (26cc508)
=============================  ======================  ======================
DRC markers, kit deck          58 (NW.b1)              0
setup WNS, slow                +0.336 ns               +0.322 ns
hold WNS, fast (0.06 ns)       +0.0445 ns              +0.0377 ns
worst core transition, slow    0.860 ns (slew count)   0.893 ns (sign-off)
pins over 0.8 ns before loop   3                       4
clock pin slew, typical        87.2 ps                 73.0 ps
static IR drop                 0.115%                  0.122% (VDD)
power                          105.97 mW               105.81 mW
cell area                      1,570,996 um2           1,578,120 um2
hold buffers                   2.10%                   2.60%
SRAM advance, slow             1.102 to 1.336 ns       1.142 to 1.331 ns
SRAM advance, fast             0.497 to 0.583 ns       0.525 to 0.608 ns
=============================  ======================  ======================
