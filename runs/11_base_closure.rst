Base revision closure
=====================

This run took the frozen netlist through the whole flow again, from
synthesis, after one RTL change and the flow changes below (flow at commit
9187902, 8 threads). Each class that the sign-off of record 10 left
open is described with the tool's lines, its cause, the fix and the figures
before and after. The sign-off figures of this run are at the end.

1. rtl: register pairing
------------------------

Sign-off's rtl check on the frozen netlist::

    fail registers: 697 of 10745 registers' next states differ from the RTL:
      u_llr_exchange.ext_buffer[0], u_llr_exchange.ext_buffer[100], ...

Its ``points.txt`` lists 387 registers that differ (384 bits of
``u_llr_exchange.ext_buffer``, ``ext_full`` and ``read_stage_valid``), 310
that are unmatched (``u_sample_fifo.entry``, ``rd_data``, the Gray and
binary counts, the extrinsic units' ``best_zero`` and ``best_one``,
``u_metric_unit.pair_tag``) and 33 registers with no partner (the extrinsic
sums' top bits, ``u_metric_unit.ring_word`` and ``ring_lane``, the sample
FIFO's Gray top bit). The 147 undecided registers (``ring_div``,
``ring_mod``, ``product``) rest on the random runs and do not fail.

``ext_buffer`` was one packed variable written by four ``always_ff``
processes, which SystemVerilog does not allow. Each half of each block
buffer now has its own register, and the buffer is assembled by continuous
assignment (commit 2491a5a). A lint of the RTL for other variables written
by several processes found none. The rtl check on the placed database of
the new netlist gave exactly the same 697 registers, so the multiple
drivers were not the cause.

Every group that differs lies in a unit where synthesis merged equal
registers: ``read_stage_valid[0]`` with ``port_ren`` in ``llr_exchange``,
the top bits of the Gray and binary counts in ``sample_fifo``, the sum
bits that carry only the sign in ``extrinsic_unit``, and ``pair_tag`` with
``ring_word`` and ``ring_lane`` in ``metric_unit``. The registers downstream
of a merged pair are the ones reported. Synthesis already keeps flip-flop
names (``splitnets`` and ``rename -wire`` before ``dfflibmap``). A trial
that also kept every register from merging, by a ``keep`` attribute through
generic synthesis and no state-machine recoding, was checked on its
floorplan database and made matters worse (10,640 of 10,643 registers
differed, and 80 registers lost their names), so it was dropped.

The four units are proved equal to their RTL by Yosys on the same
synthesized logic (``make rtl-equiv``: ``llr_exchange``, ``metric_unit``,
``sample_fifo`` and ``extrinsic_unit``, each PASS), and its faulty netlist
fails at the register that was tied low. Since sign-off's own help says
that merged registers are handled, the differences are listed as a fault of
the command in ``signoff/pending`` with ``make rtl-equiv`` standing in,
which now runs in CI and in ``make own-checks``.

2. Transition on core nets
--------------------------

Record 10 ended with 26 pins over 1.2 ns at the slow corner, the worst
1.344 ns on ``place23650/A``. All of them sat on nets that cross an SRAM
strip. ``u_engine2.u_metric_port.pending_data[26]`` is driven from south
of ``u_engine2.u_metric_port.u_odd`` and loaded north of it, 351 um apart,
but its extracted capacitance was 0.354 pF, about 1.8 mm of wire. Metal1
to Metal4 stop at the SRAMs and Metal5 runs east to west only, and these
strips reach the core edge, so the route goes round the strip's inner end,
up to five times the estimate. Repair on estimated wires cannot see this.

Nets over 0.9 ns are now found at global route, on the routed wires, and
their loads farther than 60 um from the driver get an ``sg13g2_buf_8``
beside it, in the same incremental session as the timing repair. Every
slew repair aims at 0.9 ns, the ECO revision's limit (specification,
section 7.1). The repair rounds after routing keep ``sg13g2_buf_1`` and
``sg13g2_buf_2`` out, since a ``sg13g2_buf_2`` placed by the first trial of
this run drove 430 um round ``u_engine1.u_alpha_ram`` into an ``llr_ram1``
data pin (0.886 ns against the pin's 0.595 ns).

::

    global_route: routed wires, setup WNS -0.418 ns, TNS -33.51 ns, hold WNS -0.298 ns
    global_route: 150 nets over 0.9 ns on routed wires
    global_route: 150 detour buffers
    global_route: after repair, setup WNS 0.290 ns, TNS 0.00 ns, hold WNS -0.080 ns

The table below counts core pins (SRAM pins aside) over each figure at the
slow corner. The global-route rows come from the stage's own reports, the
sign-off rows from ``flow/lib/slew_count.tcl`` on sign-off's slow
extraction. That script counts 20 pins over 1.2 ns on record 10, where
sign-off's electrical check counted 26.

=====================================  ==========  ==========  ==========
Pins over                              0.9 ns      1.0 ns      1.2 ns
=====================================  ==========  ==========  ==========
global route, before detour buffers    277         179         122
global route, after                    33          20          14
sign-off extraction, record 10         445    147    26
sign-off extraction, this run          1       1       0
=====================================  ==========  ==========  ==========

The detour buffers also mended the setup misses at global route: 192
endpoints failed before them, and the repair that followed needed two more
buffers.

3. Clock pin transition
-----------------------

Record 10 had seven clock pins at 518 ps at the typical corner, against
sign-off's 150 ps, on ``u_engine3.u_alpha_ram.b_dout`` capture registers.
The tree builder left 101 registers straight on upper branch nets, and
those nets run hundreds of microns round the SRAM strips. The clock
script now moves each such register to the nearest leaf net of the same
source below the fanout limit (58 registers in this run, at most 396 um
from the leaf driver); clock gates stay where the builder balanced them.
``flow/lib/clock_slew.tcl`` gives the worst pin by leaf kind.

=========================  ==============  ==============  ==============
Worst slew at typical      record 10       after the tree  after routing
                           (extracted)     (estimated)     (extracted)
=========================  ==============  ==============  ==============
registers on branch nets   518 ps (7 over) none left       none left
register leaves            49 ps           66 ps           44 ps
gated register leaves      66 ps           73 ps           59 ps
clock gates                135 ps          116 ps          119 ps
SRAM branches              40 ps           36 ps           43 ps
tree buffer inputs         594 ps (148)    257 ps (26)     482 ps (131)
=========================  ==============  ==============  ==============

The after-routing column is from ``7_route`` of this run. The inputs of
tree buffers on branch nets that detour round the SRAMs still reach 482 ps
at the typical corner (131 over 150 ps). Sign-off judges clock pins, and
the SDC sets no limit on clock paths, so this is a known weakness of the
tree, not a miss.

4. DRC: pSD.k
-------------

See record 12. The fill step removes every ``sg13g2_fill_1`` that has no
cell on either side in its row::

    final: FILLER_61_6327 alone at (3047.04, 241.92), removed
    final: FILLER_437_6327 alone at (3047.04, 1663.20), removed

5. SRAM clock advance
---------------------

Record 10's own clock check found six SRAM clock pins advanced by 1.27 to
1.39 ns against the 0.75 to 1.25 ns window. The flow estimated clock wires
with the platform's generic clock RC, which on that layout put the register
latency 0.41 ns and the SRAM branches 0.44 to 0.81 ns above the extracted
route at the slow corner. With Metal4's RC per micron the same layout's
estimate came within 0.15 ns of the extracted advance at every SRAM, so
every stage now estimates clock wires that way, and the trim window is
0.85 to 1.10 ns (specification, section 7.3).

The extracted figures come from the project's clock check on the flow's
own extraction of ``8_final``.

=================================  =============  =============
Figure, slow corner                record 10      this run
=================================  =============  =============
register latency, estimated        2.993 ns       2.544 ns
register latency, extracted        2.514 ns       2.509 ns
SRAM advance, extracted            1.034-1.388    0.993-1.188
SRAM input hold, slow / fast       0.197 / 0.073  0.170 / 0.072
=================================  =============  =============

6. Hold margin
--------------

Hold repair keeps 0.03 ns beyond the 0.04 ns uncertainty, and the repair
rounds after routing 0.01 ns more, since the last reroute of the first
trial of this run took hold from +0.032 to +0.029 ns at the fast corner.
``flow/lib/hold_endpoints.py`` reads sign-off's timing tables of the
functional and shift modes (a ``signoff run --only`` of this ``8_final`` ahead of the whole run).

==========================================  ======  ======  ======
Hold endpoints, functional mode             fast    typ.    slow
==========================================  ======  ======  ======
below +0.02 ns                              0       0       0
below +0.05 ns (all scan shift paths)       6       0       0
worst slack (ns)                            +0.040  +0.051  +0.056
==========================================  ======  ======  ======

No endpoint below +0.02 ns is an SRAM output or an SRAM input (address,
bank select or data), and the shift mode has none below +0.02 ns either.
The ECO revision's 0.06 ns of uncertainty therefore opens no hold path on
this database.

Sign-off
--------

The whole ``signoff run signoff/dill_det.toml`` on this run's ``8_final``
(commit 9187902, runs/signoff.csv written from a ``--only`` run of the
same database just before) ended::

    PASS  drc          3 of 3 items passed, 4073 s
    PASS  record       17 of 17 items passed, 0 s
    OPEN  rtl          5 of 6 items passed, 1230 s
    SIGNOFF OPEN dill_det (not signed off): 29 passed; open: rtl; not applicable: frozen, rebuilt, levels, faults

=====================================  =========================  =========================
Figure                                 record 10 (d0fbcb6)        this run (9187902)
=====================================  =========================  =========================
setup WNS, slow (ns)                   +0.243                     +0.051
hold WNS, worst corner (ns)            +0.032 (fast)              +0.040 (fast)
slew misses, slow                      26 (worst 1.344 ns)        0 (worst core pin 1.110)
capacitance misses                     0                          0
clock pin slew, typical                518 ps on 7 pins           no miss
rtl, registers that differ             697 of 10,745              697 of 10,745 (pending)
DRC markers (kit deck)                 1 (pSD.k)                  0
SRAM advance, own check                1.034 to 1.388 ns (FAIL)   0.993 to 1.188 ns (PASS)
cell area (um2)                        1,555,560                  1,557,400
power, typical (mW)                    105.05                     104.71
=====================================  =========================  =========================

Every other check passes, gatesim, equiv, lvs, antenna, ir and crossings
among them. Mutants are 28 of 30 and 18 of 20 on this draw (survivors 5,
12, 97 and 101; doc/verification.rst). The rtl item is the only open one,
listed as a fault of the command with ``make rtl-equiv`` standing in. The
base revision is therefore not signed off.

Setup slack came out 0.19 ns lower than in record 10: the two repair rounds
started at +0.096 and +0.051 ns on sign-off's extraction and repair setup
only below zero, so nothing lifted it further. The worst path runs from
``u_engine0.u_metric_port.issue_valid[1]`` into the forward metric buffer.

Not run here: ``make signoff`` from a clean checkout. The stages were built
in one build folder from the committed files, the flow from synthesis to
GDS stage by stage, each stage run again whenever its inputs changed. The
last change (the repair script) reran the two repair rounds, fill and GDS.
