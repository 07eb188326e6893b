make signoff in two parts from clean checkouts: release 1.0 and the derivative
=============================================================================

``make signoff`` now runs ``make signoff-release1`` and then ``make
signoff-compact``, about seven hours one after the other (estimate at the
end of this record). Each part was run
from a clean checkout of its own, both at commit 26cc508, side by side on
the machine's 15 cores. This record holds release 1.0's part and the
sums against record 20; the derivative's part and its sign-off are
record 25.

The run
-------

``git clone`` of the project at commit 26cc508 into a new folder with no
``build/``, an empty HOME, and ``make signoff-release1`` from 19:03:16 to
22:37:34 on 2026-12-25 (214 minutes, exit 0), with ``make
signoff-compact`` running in a second clone beside it. The flow used 8
threads, the ECO 4, each sign-off run 6 cores. Nothing was changed in
the clone during the run.

The clone's parent folder held no lock folder when the base's sign-off
run started, so that run reported the lock check as not applicable; the
folder was made available before the ECO's sign-off run, whose lock check
passed, and the base's lock was compared afterwards in a run of its own
(``signoff run signoff/dill_det.toml --only lock``: ``PASS lock 3 of 3
items passed``).

The base flow's stage lines equal record 20's::

    report: 5_cts slow (placement) setup WNS 0.303 ns TNS 0.00 ns, hold WNS 0.070 ns TNS 0.00 ns
    report: 6_grt slow (global_routing) setup WNS 0.290 ns TNS 0.00 ns, hold WNS 0.084 ns TNS 0.00 ns
    report: 8_final slow (extracted) setup WNS 0.470 ns TNS 0.00 ns, hold WNS 0.114 ns TNS 0.00 ns
    report: 8_final fast (extracted) setup WNS 3.361 ns TNS 0.00 ns, hold WNS 0.029 ns TNS 0.00 ns

and the ECO's rounds print record 20's lines::

    eco: start, setup WNS 0.051 ns, TNS 0.00 ns, hold WNS 0.020 ns, TNS 0.000 ns, 1 slew violations
    eco: 71 cells added or resized for transition
    eco: 1 cells added or resized for hold, 0 placed by the repair and 0 legalized inside a loop box
    eco: 158 nets routed again
    eco: start, setup WNS 0.058 ns, TNS 0.00 ns, hold WNS 0.021 ns, TNS 0.000 ns, 0 slew violations
    eco: 3 cells added or resized for transition
    eco: 6 nets routed again
    eco: start, setup WNS 0.058 ns, TNS 0.00 ns, hold WNS 0.021 ns, TNS 0.000 ns, 0 slew violations
    eco: 0 nets routed again

Bit for bit against release 1.0
-------------------------------

MD5 sums of the final views, against record 20 (the GDS by
``flow/lib/gds_digest.py``, which leaves out the header dates):

=====================  ====================================  =========
View                   this run                              record 20
=====================  ====================================  =========
base ``8_final.def``   ``d9a447798a5f82f980cb6745c7d63948``  equal
base ``8_final.v``     ``157423eb7010861ebc1b8ddce806bc8a``  equal
base ``8_final.odb``   ``10f9f12c9728a4101273992de7795b4e``  equal
base GDS digest        ``d239b3876782ac47885e11a2a496d0e7``  equal
ECO ``8_final.def``    ``962dc80062fd6a624cb8091d9f56ec59``  equal
ECO ``8_final.v``      ``8e4b45dddc0359af261c781f31bc147d``  equal
ECO ``8_final.odb``    ``c993f3c93d62e58eb746130f10839bc7``  equal
ECO GDS digest         ``84f1660efa6102e7b99281efedc5794e``  equal
=====================  ====================================  =========

So the per-block settings of the derivative (records 21 to 25), the row
cut among them, leave release 1.0's databases as they were.

Sign-off
--------

The ECO revision's whole ``signoff run signoff/dill_det_eco.toml``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       6 of 6 items passed, 340 s
    PASS  lvs          12 of 12 items passed, 982 s
    PASS  rtl          7 of 7 items passed, 1952 s
    PASS  gatesim      24 of 24 items passed, 1984 s
    PASS  drc          3 of 3 items passed, 3070 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS dill_det_eco: 31 passed; not applicable: rebuilt, levels, faults

The base revision's whole ``signoff run signoff/dill_det.toml`` (its
lock check not applicable, as above)::

    PASS  lvs          12 of 12 items passed, 1054 s
    PASS  rtl          7 of 7 items passed, 1773 s
    PASS  gatesim      24 of 24 items passed, 2058 s
    PASS  drc          3 of 3 items passed, 3294 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS dill_det: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

With the lock run beside it, the base's checks are record 20's 30. Every
other check passed in both runs (the full lines are in the run's
``build/signoff_base.log`` and console output). The base's figures are
record 20's, with one exception: its mutant check read 29 of 30 caught,
with one surviving mutant (``rtl/metric_unit.sv``, line 203) proved
equivalent, where record 20 read 28 of 30; the ECO's run read 28 of 30,
as before. The RTL and testbench are the same; the cause was not traced.

Own checks, ECO checks and hand-off
-----------------------------------

In the same run, each with its failing run, which failed as it must::

    check_floorplan: build/dill_det/4_place.odb meets the floorplan targets
    sram  advance slow: 0.993 to 1.188 ns over 24 clock pins
    sram  advance fast: 0.434 to 0.529 ns over 24 clock pins
    scan_shift: PASS (build/dill_det/8_final.v)
    reset_x: PASS (build/dill_det/8_final.v)
    clock_gates: PASS
    eco_check: cells   96385 standard cells in the base, 57 added, 0 removed, 25 resized, 0 moved: 82 touched (0.09%, at most 3855)
    eco_check: hold    1770 hold buffers, 28903.4 um2 of 1558460.7 um2 (1.85%, at most 10%); the ECO added 1, 16.3 um2
    check_eco_fault: every check fails on the damaged copy, as it must
    check_ports: PASS, 156 port bits in build/handoff/base
    check_ports: PASS, 156 port bits in build/handoff/eco
    handoff fault: every corrupted copy fails, as it must

The ECO check's fault run moves 4,000 cells, and its moved term now fails
on it (``4000 moved``). The figures equal record 20's.

Time
----

The two parts ran side by side and took 214 minutes (this part) and 178
minutes (record 25, whose sign-off then ran once more after a commit).
One after the other, as ``make signoff`` runs them, the estimate from
records 20 and 25 is about seven hours, well over five, so the README
documents each part's command and release 1.1 was built by the two
parts.
