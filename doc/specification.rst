..
   ==========================================================================
   specification.rst : dill_det detector specification
   ==========================================================================

###############################
dill_det detector specification
###############################

1. Design
=========

``dill_det`` is an iterative soft-output detector for SOQPSK-TG telemetry.
It sits between the receiver front end and the LDPC decoder of one receiver
channel. It correlates the incoming samples against the four branch
waveforms of a 4-state cross-correlated trellis, and runs a windowed
max-log forward-backward recursion whose extrinsic LLRs it exchanges with
the decoder, pass after pass. Codewords are 2,048 coded bits of the
rate-1/2 code. Two codewords are in flight, one in the detector and one in
the decoder, while a third arrives.

The block is hardened flat in IHP SG13G2 as one level, ``dill_det``, with
about 32,000 standard cells and 16 SRAM macros. Its ports, registers and
protocols are given in the interface document, its integration in the
integration notes.

.. table:: Main figures

   ==============================  ==============================================
   Figure                          Value
   ==============================  ==============================================
   core clock ``clk``              115 MHz (8.695 ns)
   sample clock ``sample_clk``     80 MHz (12.5 ns), asynchronous
   scan shift                      25 MHz on both clock pins
   input rate                      40 Mb/s of coded bits, two samples a bit
   passes per codeword P           1 to 15, 8 at the rated throughput
   window length W                 16 to 96, nominal 64
   longest pass                    512 + 96 + 16 = 624 cycles (limit 640)
   throughput at P = 8             40 Mb/s at one pass start per 736 cycles
   ==============================  ==============================================

2. Detection algorithm
======================

This section is bit-exact. The reference model follows it line by line.

2.1 Channel metrics
-------------------

The eight coefficients ``c(0)`` to ``c(7)`` are signed 8-bit. For coded
bit ``k`` with samples ``(i0, q0)`` (sample ``2k``) and ``(i1, q1)``
(sample ``2k+1``), waveform ``w`` (0 to 3) correlates as

``z(w) = c(2w) * (i0 - q1) + c(2w+1) * (q0 + i1)``

in full precision (20 bits signed). The second sample is rotated by a
quarter turn against the first, as in offset QPSK. The branch metric is

``m(w) = sat5(z(w) >>> 12)``

where ``>>>`` is an arithmetic shift (rounding toward minus infinity) and
``sat5`` clamps to -16 to 15. The four metrics of a bit form a 20-bit step
word ``{m(3), m(2), m(1), m(0)}``, ``m(w)`` at bits ``5w+4`` to ``5w``.

2.2 Trellis
-----------

The state ``S`` (0 to 3) before bit ``k`` is the carrier phase in quarter
turns. Input bit ``u`` turns it forward or back:

``S' = next(S, u) = (S + 1) mod 4`` for ``u = 1``, ``(S + 3) mod 4`` for ``u = 0``

along the branch of waveform ``w(S, u) = (S + u) mod 4``. The phase has
unbounded memory, so the windows and the boundary metrics matter, and a bit
sequence and its complement follow different waveforms. The branch metric
of bit ``k`` is

``g(S, u) = m(w(S, u)) + (u ? L : 0)``

where ``L`` is the bit's 6-bit a-priori LLR (0 in a codeword's first pass).
Each state is entered by two branches: from ``S' - 1`` with ``u = 1`` over
waveform ``S'``, and from ``S' + 1`` with ``u = 0`` over waveform
``S' + 1`` (mod 4).

2.3 Recursions
--------------

State metrics are signed 8-bit. State 0 is always 0, so only states 1 to 3
are stored (24 bits, state ``s`` at bits ``8s-1`` to ``8s-8``). Every
update adds, compares and selects in full precision, then normalizes to
state 0 and saturates:

``A'(S') = max[ A(S'-1) + g(S'-1, 1), A(S'+1) + g(S'+1, 0) ]``

``B(S) = max[ g(S, 1) + B'(S+1), g(S, 0) + B'(S-1) ]``

``X_norm(s) = sat8(X(s) - X(0))``, ``sat8`` clamping to -128 to 127.

State arithmetic is mod 4. The forward recursion gives ``A(k+1)`` from
``A(k)`` and bit ``k``. The backward recursions give ``B(k)`` from
``B(k+1)`` and bit ``k``.

2.4 Windows and boundaries
--------------------------

Engine ``e`` works on bits ``512e`` to ``512e + 511`` as local steps 0 to
511. The window length W splits them into ``N = ceil(512 / W)`` windows;
window ``j`` holds steps ``jW`` to ``min(jW + W, 512) - 1``.

- The forward recursion runs over steps 0 to 511 from ``A(0) = A_in``.
- The backward recursion of window ``j`` starts from ``B`` at the window's
  end: ``B_in`` for the last window, otherwise the result of the training
  recursion over window ``j+1``.
- The training recursion over window ``j+1`` starts at that window's end
  from all-zero metrics, or from ``B_in`` if window ``j+1`` is the last,
  and runs backward over it with the same branch metrics.

``A_in`` of engine ``e`` is ``A(512)`` of engine ``e-1`` from the same
codeword's previous pass, and ``B_in`` is ``B(0)`` of engine ``e+1`` from
that pass. Engine 0's ``A_in`` and engine 3's ``B_in`` are always zero, as
are all boundaries in a codeword's first pass.

2.5 Extrinsic LLR
-----------------

For step ``k`` with forward metric ``A(k)`` and backward metric
``B(k+1)`` (the ``B`` that the backward recursion starts the step from),

``V(u) = max over S of [ A(S) + m(w(S, u)) + B(next(S, u)) ]``

``E(k) = sat6(V(1) - V(0))``, ``sat6`` clamping to -32 to 31.

This equals the max-log LLR less the a-priori term. It is written as the
bit's extrinsic LLR.

2.6 Pass and exchange
---------------------

A pass runs all four engines over one codeword and writes its 2,048
extrinsic LLRs. The stream of the pass leaves in interleaved order (the
interface document, section 4.4), and the a-priori stream returns in the
same order. Pass ``n + 1`` of the codeword uses the returned LLRs as
``L``. After P passes the codeword is done.

2.7 State metric range
----------------------

Every bit turns the phase by a quarter, so the states of a step form two
classes, {0, 2} and {1, 3}, and every branch leads from one class into the
other. The two metrics of a class are maxima over the same two
predecessors. In the forward recursion

``A'(0) = max[ A(3) + m(0) + L, A(1) + m(1) ]``

``A'(2) = max[ A(1) + m(2) + L, A(3) + m(3) ]``

Comparing the terms that share a predecessor gives

``A'(2) - A'(0) <= max[ m(2) + L - m(1), m(3) - m(0) - L ] <= 63``

``A'(0) - A'(2) <= max[ m(0) + L - m(3), m(1) - m(2) - L ] <= 63``

with ``m`` from -16 to 15 and ``L`` from -32 to 31. The backward
recursion gives the same bound for ``B(2) - B(0)``. The bound holds for any
metrics going into a step, so the metric of state 2 always lies within -63
to 63 and never reaches the ``sat8`` limits.

States 1 and 3 lie in the other class from state 0. The recursions never
compare the two classes, so no bound below the clamp holds for them, and
``sat8`` acts on them in normal operation.

3. Architecture
===============

3.1 Units
---------

The block contains the units below. Cell counts are the planning estimate
and are replaced by the synthesis figures in the run records.

.. table:: Units

   ===================  =========================================================
   Unit                 Function
   ===================  =========================================================
   ``sample_fifo``      8 entries of 22 bits (lost mark, control flag, I, Q),
                        Gray pointers, sample-side input registers
   ``control``          control-word decode, range checks, settings, per-slot
                        snapshots, status flags, receive framing
   ``metric_unit``      8 correlators, quantizer to 4 x 5 bits, word collector
                        with lane masks
   ``engine`` (x4)      forward, backward and training recursions, extrinsic
                        unit, metric stream buffers, LLR access
   ``llr_exchange``     block buffers in both directions, ``ext_*`` and ``apr_*``
                        handshakes, tag checks
   ``pass_sequencer``   slot states, pass order, boundary metrics per slot
   wrappers             ``cm_ram``, ``llr_ram``, ``alpha_ram``, ``clock_gate``,
                        ``sync_cell``, ``reset_sync``
   ===================  =========================================================

3.2 Size
--------

The frozen netlist gave the counts below, with scan flip-flops and the
synthesis buffers (run ``10_frozen_netlist``). The block comes out at about
2.4 times the planned 32,000 cells. Flip-flops take half of the cell area,
mostly in the engines' metric stream buffers and pipeline registers and in
the metric unit's product registers.

.. table:: Cells of the frozen netlist

   ==================  ======  ======  ======
   Unit                Cells   Flops   Plan
   ==================  ======  ======  ======
   ``engine``, each    15,470  2,000   6,200
   ``metric_unit``     7,789   499     3,600
   ``llr_exchange``    2,823   1,046   2,000
   ``pass_sequencer``  1,533   494     600
   ``sample_fifo``     1,525   252     700
   ``control``         1,140   278     700
   total               76,992  10,747  32,000
   ==================  ======  ======  ======

The engine figure is the mean of the four (15,425 to 15,519). The total
holds the 16 macros, ties and the top's glue.

The engines keep three recursions. The two-recursion fallback would seed
the backward recursion at every window boundary from the previous pass,
which needs up to 31 boundaries of 24 bits per in-flight slot in each
engine. ``alpha_ram`` has no free port cycle for them, so they would be held
in about 1,490 flip-flops per engine (31 x 24 x 2). The comparison below is
an estimate from the unit counts of the frozen netlist's synthesis, not a
synthesis of the fallback.

.. table:: Two-recursion fallback per engine (estimate)

   ===============================================  ======
   Item                                             Cells
   ===============================================  ======
   training recursion, its ACS, walker and fetches  2,690
   training metric stream and LLR buffers           1,800
   total removed                                    4,490
   boundary store, flip-flops                       1,490
   boundary store, hold muxes and read multiplexer  about 2,200
   total added                                      about 3,700
   ===============================================  ======

The fallback would save about 800 cells per engine, about 3,200 in all, and
the block would still be about 2.3 times the planned size. The engines
therefore keep the planned three recursions and their training.

3.3 Memories
------------

Every SRAM sits behind a wrapper that ties ``A_DLY`` and ``B_DLY`` to 1
and the BIST inputs to 0. Its read data is captured in a register with no
logic in front of it. All macros read one cycle after the address edge.

.. table:: Memories

   ===============  ================================  =====  ===============================
   Instance         Macro                             Count  Contents
   ===============  ================================  =====  ===============================
   ``cm_ram``       RM_IHPSG13_1P_256x64_c2_bm_bist   8      channel metrics, 3 steps a word
   ``llr_ram``      RM_IHPSG13_2P_512x32_c2_bm_bist   4      a-priori and extrinsic LLRs
   ``alpha_ram``    RM_IHPSG13_2P_256x32_c2_bm_bist   4      forward metrics and a-priori LLR
   ===============  ================================  =====  ===============================

Channel metrics. Each engine has two ``cm_ram`` macros, which together hold
three codeword slots of 512 steps as a ring of 1,536 steps in 512 words.
Step ``s`` of metric slot ``M`` is ring position ``r = 512M + s``, in word
``r div 3``, lane ``r mod 3`` (lane ``l`` at bits ``20l+19`` to ``20l``;
bits 63 to 60 are 0). Even words lie in the first macro, odd words in the
second, at address ``word div 2``. Slot boundaries fall inside words, so
writes are lane-masked.

LLR banks. Bank ``e`` (``llr_ram`` of engine ``e``) holds its engine's 512
bits for both in-flight slots, a-priori and extrinsic, at address
``{slot, kind, word}`` (kind 0 a-priori, 1 extrinsic). Lane ``j`` of a word
(bits ``8j+5`` to ``8j``, bits ``8j+7`` and ``8j+6`` zero) holds bit
``4n + j`` of natural word ``n``, which is stored at word address
``m(n)`` of the interleaver map. The engine reaches a bank on port A, the
exchange on port B.

Forward metrics. ``alpha_ram`` of engine ``e`` holds at address
``{j mod 2, step - jW}`` the word ``{L(k), A(k)}`` (bits 29 to 24 the
a-priori LLR, bits 23 to 0 the metrics) of every step ``k`` of window
``j``. The forward recursion writes it on port A, the backward recursion
reads the other half on port B.

3.4 Engine schedule
-------------------

A pass is split into window slots of W cycles. In slot ``j`` the forward
recursion runs over window ``j``, the training recursion over window
``j+1`` and the backward recursion over window ``j-1``, each one step a
cycle. The last backward window ends ``512 + W`` cycles after the first
forward step. With the pipeline latency of 16 cycles, from the pass start
to the last extrinsic word written, a pass takes ``512 + W + 16`` cycles,
624 at W = 96. The recursions never stall: the channel-metric streams are
served on demand from both macros, from three-word stream buffers, and the
LLR accesses from small buffers on port A.

The add-compare-select-normalize update of each recursion is one cycle and
cannot be pipelined. Branch metrics, the extrinsic unit, address generation
and memory access are pipelined around it.

3.5 Slots and pass order
------------------------

A codeword holds a metric slot from its frame start until its final pass
ends, and an in-flight slot (the tag) from its first pass until its final
stream has left. Its settings and boundary metrics belong to these slots.

The pass sequencer starts a pass when the engines are idle and a slot is
ready: its codeword fully received for the first pass, or its a-priori
stream complete for the others. With two ready slots it takes the one that
did not run last. A received codeword takes a free in-flight slot in order
of arrival, and its boundary metrics are zeroed then.

At the ports, with the engines idle, ``status_pass`` rises at the sixth
rising edge of ``clk`` after the edge that transfers a slot's 256th
a-priori beat. It rises one edge later for each cycle in between in which
an extrinsic stream reads the LLR memories while a-priori words of that
slot wait to be written, since the reads have the memories' port first; a
stream reads in at most four cycles in a row when it starts and then in
at most two of every four. For a received codeword that waits for an
in-flight slot, ``status_pass`` rises at the third edge after the edge
that transfers the last beat of the final stream that frees the slot. A slot is ready one
edge before ``status_pass`` rises, so two slots that these latencies make
ready in the same cycle are ordered by the rule above. In the testbench's
workload, order and random runs, 22 such starts took six edges, 14 took
seven with extrinsic reads in between, and the one waiting codeword took
three (``tests/pass_latency/run.sh``).

4. Throughput
=============

At 40 Mb/s a codeword arrives every 2,048 / 40 Mb/s = 51.2 us, which is
5,888 cycles of ``clk``. At P = 8 a pass must start every 736 cycles on
average, so one codeword's loop, from a pass start to its next, may take
1,472 cycles. The two codewords' passes need not alternate evenly, and the
testbench's ``throughput_mbps`` is therefore taken from the longest loop
that no first pass enters: 2,048 x 115 MHz / (8 x loop / 2).
The loop holds the longest pass (624 cycles), both streams (512 beats),
the exchange pipeline and the decoder's turnaround, at most 300 cycles.
The testbench's workload run, with a turnaround of exactly 300 cycles,
measures 1,453 cycles, 19 to spare (bench check of the sign-off runs of
records 30 and 31). A loop into which the next codeword's first pass
enters waits for that pass and can be up to one pass longer. That happens
once for each codeword, and at 40 Mb/s the passes still start every 736
cycles on average. The decoder accepts the other codeword's stream while
it returns this one, as the interface requires.

A codeword's metric slot is freed when its final pass ends, about 300
cycles before the codeword that reuses it begins to arrive.

5. Floorplan
============

5.1 Outline
-----------

The outline is a rectangle of 1.6:1, long side north. The core is sized so
that the standard cells after scan insertion, before the clock tree and
repair, plus the macros fill 52% of it:

``core area = (cell area + macro area) / 0.52``,
``core height = sqrt(core area / 1.6)``, ``core width = 1.6 x core height``

The heights are rounded down to whole rows of 3.78 um, and the die width to
the macro grid of 3.36 um. The core is 10.08 um inside the die at east and
west and 11.34 um at north and south.

The 16 macros take 1.733 mm2 (eight ``cm_ram`` of 784.48 x 118.78 um, four
``llr_ram`` of 685.49 x 219.77 um, four ``alpha_ram`` of 702.83 x 136.97
um). The frozen netlist (section 3.2) gives 1.248 mm2 of cells after scan
insertion, which sets the outline in the table below (run
``10_frozen_netlist``).

=================  ============  ============  ===============
Outline            Width (um)    Height (um)   Area (um2)
=================  ============  ============  ===============
Die                3,057.60      1,912.68      5,848,210
Core               3,037.44      1,890.00      5,740,762
=================  ============  ============  ===============

The core area from the formula is 5,733,427 um2. Rounding the height down
to 500 rows and the die width to the grid leaves a starting utilization of
51.9%.

5.2 Macro fields
----------------

Every signal pin of the macros lies on one long edge, so the macros stay
unrotated (R0, MX and their mirrors) and form face-to-face pairs with an
interface channel between the pin edges. The west field holds engine 0
above engine 1, the east field engine 2 above engine 3, each engine's group
mirrored about a corridor of about 60 um at mid-height. From the core edge
to the corridor a group stacks ``llr_ram`` over ``alpha_ram``, then the two
``cm_ram``. The channel height follows from the core height less the
corridor and the macro stack, split over two channels per group:

``channel = (core height / 2 - corridor / 2 - 594.3 um) / 2``

which gives about 150 um. The channels hold the SRAM capture and input
registers and any hold buffers.

5.3 Spine and north band
------------------------

The central spine, between the two fields, holds each engine's recursions
next to its own macros. The shared units lie in a north band under the data
pins: ``sample_fifo``, ``control`` and ``metric_unit`` west of the centre
under the front-end pins, ``llr_exchange`` east of it under the decoder
pins, and ``pass_sequencer`` between them. West-edge pins enter through the
corridor, which also carries the clock and reset trunks.

5.4 Layers and power
--------------------

Signals route on Metal1 to Metal5. The grid uses Metal1 rails, Metal5
horizontal stripes across the macros, which cross their vertical Metal4
supply pins, and TopMetal1 vertical stripes, which are the block's supply
pins. ``VDDARRAY!`` joins ``VDD``. TopMetal2 is left to the chip.

6. Clocking
===========

Each clock has its own tree. The ``clk`` root enters through the west
corridor. The SRAM clock pins hang on an early branch so that they are
clocked about 1.0 ns ahead of the registers at the slow corner. The advance
is set from the SRAM Liberty tables: 1.08 ns of data hold at the slow
corner, plus 0.06 ns of uncertainty and variation, less 0.32 ns of flop
clock-to-output, asks for about 0.82 ns, and 1.0 ns leaves margin. It also
lengthens the read path, where the ``llr_ram`` clock-to-output of 6.6 to
6.9 ns (7.2 ns with 5% derate) must fit in 8.43 ns with the capture
register at the pins. On the extracted route the advance must lie between
0.75 and 1.25 ns at the slow corner, a window as wide as one level of the
register tree on which the branches hang, and SRAM input hold is checked
on its own at both corners.

Integrated clock gates (``sg13g2_slgcp_1``, test enable on ``scan_en``)
gate each recursion, the extrinsic unit, the metric unit, the block buffers
and the configuration registers. Leaf clusters have at most eight sinks,
because the library limits every net to a fanout of eight. A register that
the tree builder leaves on an upper branch net is moved to the nearest leaf
net of the same source, since branch nets run hundreds of microns and
detour round the SRAM strips.

The kit's clock gate comes in one drive strength, so each gate drives a
short wire. Before the trees are built, a gate that stands more than
50 um from the centre of its registers' box is moved there (or to the
nearest free site); after them, a gated branch's root buffer that stands
more than 50 um from its gate is moved beside it. Without this, engine 2's
forward gate on the base of record 30 drove 290 um of wire to its root
buffer, across an SRAM field. On sign-off's extraction that net reached
1.08 ns of slew at slow, against 0.41 ns on the placement estimate that
the tree builder balances with, and its 428 registers came 0.6 ns after
the register mean. The legalization after such a move can still carry a
cell far off in a full region: on record 32's base it left that gate and
its root 283 um apart, on either side of two SRAMs. The base therefore
puts each moved cell at the nearest point of a row with room for it and
holds it there while the cells around it are legalized; on record 32's
trial tree the gate and its root stood 28.6 um apart.

Sign-off's port skew item allows each ``clk`` register on a port path
0.5 ns from their mean clock arrival at slow, in functional mode. The tree
builder balances its leaves on the placement estimate, which draws a
branch net straight across an SRAM. On record 32's base the last flop of
scan chain 4, in the channel between engine 0's two metric-port SRAMs,
hung on a branch that is routed round both SRAMs, and it came 0.656 ns
after the mean on sign-off's extraction and 0.66 ns after it on the global
route's estimate; on record 34's first tree stage the placement estimate
put every port register within 0.18 ns of the mean. The base therefore
checks the port registers at global route, on the routed wires: each one
more than 0.30 ns from their mean gets an ``sg13g2_buf_8`` of its own
beside it, fed from the net of its own tree (clock port or clock gate)
whose arrival, plus 0.25 ns for the new leaf, comes nearest the mean,
less 1 ns for every 3 mm from the register (``flow/lib/port_registers.tcl``).
The speed grade, in the same die with the same ports and bound, takes the
same step (section 9.4).

Every flip-flop is a scan flip-flop. There are eight chains in the ``clk``
domain of near-equal length and one in the ``sample_clk`` domain, so no
chain crosses a clock domain, and no chain ends on the first stage of a
synchronizer. The chains are stitched by placement after global placement.

Timing is signed off flat, since the block has one level and no hierarchy.


7. Implementation margins
=========================

7.1 Transition
--------------

The base revision limits transition on core nets to 1.2 ns at the slow
corner and the ECO revision to 0.9 ns. The ECO may add, resize or move at
most 4% of the standard-cell instances, about 3,300 of the base's. Every
slew repair of the base therefore aims at 0.9 ns, a margin of 25% on its own
limit, so that the ECO only has to mend the nets that the last detailed
route lengthened, well within its budget.

Metal1 to Metal4 stop at the SRAMs and Metal5 runs east to west only, so a
net with loads on both sides of an SRAM strip is routed round the strip's
inner end, up to five times longer than its placement estimate. Such nets
are found at global route, where their wires are known, and the loads
farther than 60 um from the driver get an ``sg13g2_buf_8`` beside it. The
two repair rounds after detailed routing read sign-off's extraction and
also aim at 0.9 ns.

The repair rounds after detailed routing give every SRAM pin that misses
its Liberty limit on sign-off's extraction a buffer of its own beside the
pin. Sign-off times the slow corner at maximum RC, 1.12 times the
capacitance of the extraction that the rounds read, and it also times the
typical corner, which the rounds do not load, where the SRAM inputs allow
0.476 ns against 0.5952 ns at slow. On record 32's base an SRAM output
drove 64.68 fF at sign-off against its 64 fF, and in the ECO revision a
BIST input of ``u_llr_ram0`` came 0.478 ns at typical. The base's rounds
therefore also buffer each SRAM output over 51.4 fF (64 fF / 1.12, less
10%) and each SRAM input over 0.50 ns at slow, about 0.39 ns at typical
(``flow/dill_det/sram_pins.tcl``). The speed grade's rounds take the same
bounds (``flow/dill_det_fast/sram_pins.tcl``).

7.2 Hold
--------

Hold repair keeps 0.03 ns of slack beyond the base's 0.04 ns of
uncertainty at the fast and slow corners, and 0.07 ns more at global route
for the change that detailed routing brings. The ECO revision's 0.06 ns
takes 0.02 ns of this margin, so a path that the base meets with it also
meets in the ECO revision.

7.3 Clock estimates
-------------------

Clock wires are estimated with Metal4's resistance and capacitance per
micron, the layer that carries most of the routed tree. With the
platform's generic clock values the estimate put the register latency
0.41 ns, and the SRAM branches up to 0.81 ns, above their extracted route
at the slow corner, so the SRAM advance came out 0.44 ns larger than
trimmed. With Metal4's values the extracted advance lies above the
estimate: by up to 0.15 ns on release 1.0, by 0.12 to 0.22 ns on record
30, where five clock pins passed the window's high end, and by 0.004 to
0.178 ns on record 32. The tree stage therefore builds the SRAM branches
for 0.95 ns of advance on estimated wires and trims them, in up to three
rounds, towards 0.90 to 1.00 ns. On record 32 the estimate read 0.878 to
1.044 ns after the trim, and the extracted route 0.888 to 1.180 ns,
inside the window of section 6.

8. Compact derivative
=====================

``dill_det_compact`` is the same detector in a smaller outline, for
receivers that pay die area per channel. It takes the base revision's
synthesized netlist unchanged and is built in its own flow to the targets
of the ECO revision, 0.06 ns of hold uncertainty and 0.9 ns of transition
on every core net at the slow corner, with no separate ECO revision. Its
outline is set by the derivative's outline limit, a die of at most
4,970,000 um2 (85% of release 1.0's 5,848,210 um2) of about 1.6:1 with the
long side north. Release 1.0 keeps the outline rule of section 5.1, and
every other target of this specification holds for the derivative
unchanged.

8.1 What stays and what changes
-------------------------------

The table below compares the derivative with release 1.0.

.. table:: Derivative against release 1.0

   ==================================  ===============================  ===============================
   Item                                Release 1.0                      Derivative
   ==================================  ===============================  ===============================
   RTL, testbench, netlist function    frozen                           the same
   ports and pin order                 interface document               the same
   clocks, modes, port budgets         section 1, integration notes     the same
   scan chains, clock gating           section 6                        the same
   macros                              16 in two fields, section 5.2    the same, in a shorter core
   layers, static IR drop              section 5.4, 2% per rail         the same
   outline rule                        52% starting utilization         die at most 4,970,000 um2
   hold uncertainty                    0.04 ns base, 0.06 ns ECO        0.06 ns
   transition on core nets             1.2 ns base, 0.9 ns ECO          0.9 ns
   ECO revision                        script on the base's database    none, the flow ends with its
                                                                        rounds
   hold buffers                        at most 10% in the ECO           at most 10%
   SDC                                 ``constraints/``,                ``constraints/compact/``
                                       ``constraints/eco/``
   flow settings                       ``flow/dill_det/``               ``flow/dill_det_compact/``
   sign-off configuration              ``dill_det``, ``dill_det_eco``   ``dill_det_compact``
   ==================================  ===============================  ===============================

Flow scripts shared with release 1.0 take every setting that the
derivative changes from the block's settings file, so that the base and
ECO databases of release 1.0 still rebuild bit for bit.

8.2 Outline
-----------

The core is a whole number of 3.78 um rows. The die adds the margins of
section 5.1, and its width is 1.6 times its height, rounded down to the
3.36 um macro grid:

``die height = rows x 3.78 um + 22.68 um``,
``die width = floor(1.6 x die height / 3.36 um) x 3.36 um``

At 460 rows the die is 4,959,763 um2, 84.8% of release 1.0's. At 461 rows
it would be 2,822.40 x 1,765.26 um (4,982,270 um2), over the limit, so the
derivative is built at the largest outline that its limit allows. The
table below gives the outline of the first trial's floorplan (record 21).

=================  ============  ============  ===============
Outline            Width (um)    Height (um)   Area (um2)
=================  ============  ============  ===============
Die                2,815.68      1,761.48      4,959,763
Core               2,795.52      1,738.80      4,860,850
=================  ============  ============  ===============

With the frozen netlist's 1,248,158 um2 of cells after scan insertion and
1,733,111 um2 of macros, the starting utilization is 61.3%. At 52% this
core would leave 794,531 um2 for cells, well below the netlist's, so the
rule of section 5.1 cannot hold in an outline smaller than release 1.0's.

8.3 Area and fill
-----------------

Cells are placed only in the rows that the macros, their keep-out bands,
the corridor and the pin-side keep-outs leave free. The table below
divides each core, measured on the floorplan databases of record 21 and of
release 1.0. Each area is counted once, in the order of the table, and the
keep-out bands only inside the core. The fourth row holds the rows that a
pin-side keep-out band covers in part and the rounding of the macro
heights to whole rows.

.. table:: Core area by use (um2)

   =====================================  ============  ============
   Use                                    Derivative    Release 1.0
   =====================================  ============  ============
   macros                                 1,733,111     1,733,111
   keep-out bands                         74,651        77,297
   corridor beside the macro fields       92,262        92,262
   part-covered rows and row rounding     36,458        39,027
   free rows                              2,924,367     3,799,064
   core                                   4,860,850     5,740,762
   =====================================  ============  ============

The derivative's own cell areas are known only as its stages run.
Release 1.0's standard cells, taken from its base databases without fill
cells, give the fill of the free rows below.

.. table:: Fill of the free rows with release 1.0's cells

   ====================================  ===============  ============  ==========  ===========
   Stage                                 Base database    Cells (um2)   Derivative  Release 1.0
   ====================================  ===============  ============  ==========  ===========
   floorplan, scan flip-flops and ties   ``2_floorplan``  1,259,081     43.1%       33.1%
   placement, with its buffering         ``4_place``      1,346,229     46.0%       35.4%
   end, after clock tree and repair      ``8_final``      1,557,365     53.3%       41.0%
   ====================================  ===============  ============  ==========  ===========

The end figure comes before the derivative's added repair for 0.06 ns of
hold uncertainty and its 0.80 ns transition aim (sections 8.5 and 8.7).

8.4 Macro fields, channels and spine
------------------------------------

The first trial keeps release 1.0's arrangement and floorplan script in
the smaller core. Each group stacks, from the core edge to the corridor,
``llr_ram`` over ``alpha_ram`` and the two ``cm_ram``, 160 rows of macros
in all. Half the core less half the corridor leaves 222 rows, 62 rows for
the two interface channels of a group, and ``llr_ram`` sits at the core
edge. Split evenly, each channel gets 31 rows. The ``cm_ram`` channel
carries both metric ports' data along the widest macros (784.5 um), and on
the first trials its inner end was the region that overflowed at global
route (records 21 and 22), so it takes two rows from the ``llr_ram``
channel of its group, which ran at the lower density. The table below
gives the fields in rows of 3.78 um, from the floorplan databases.

.. table:: Fields and channels in rows

   ======================================  ============  ============
   Item                                    Derivative    Release 1.0
   ======================================  ============  ============
   core height                             460           500
   macro stack of a group                  160           160
   corridor                                16            16
   ``cm_ram`` channel                      33            40
   ``llr_ram`` channel                     29            40
   rows of a channel that hold cells       30 and 26     37
   ======================================  ============  ============

The pin-side keep-out bands cover the outer rows of every channel, which
leaves 30 and 26 rows for the capture and input registers and any hold
buffers. Rows are cut 2.40 um from the tops and bottoms of the macros, as
from their sides. With release 1.0's 1.92 um, the row above the back edge
of engines 0 and 2's even ``cm_ram``, where the narrower ``alpha_ram``
leaves a notch, is a mirrored row whose NWell faces the SRAM across less
than the 1.8 um of PWell that the kit's NW.b1 rule asks (record 24). With
2.40 um that row is gone, and the kit's deck left no marker on the routed
derivative (record 25).

The spine between the two fields is 1,224.80 um wide beside the
``cm_ram`` macros (release 1.0: 1,466.72 um), 1,387.09 um beside
``alpha_ram`` and 1,421.23 um beside ``llr_ram``. Metal1 to Metal4 stop at
the macros and only Metal5 crosses them, running east to west. Wires
running north and south therefore stay in the spine, and wires to the
channels enter them at their mouths on the spine, on Metal2 to Metal5.

As placed in release 1.0 (its unit report of ``4_place``), the engines lie
beside their own fields, ``metric_unit``, ``control`` and
``pass_sequencer`` in the spine centre, ``sample_fifo`` under the
front-end pins, and ``llr_exchange`` in strips beside the corner
``llr_ram`` banks. The derivative keeps this. It is judged at placement
by density per region and at global route by overflow per region. The
remedies that fit this outline are placement density set per region,
shared units moved toward the spine centre and channel heights traded
between the two channels of a group.

The metric unit broadcasts each write word to the ``pending_data``
registers of all four metric ports, and the placer pulls the registers of
the engine beside the corridor into the other engine's ``cm_ram``
channel, whose mouth the word's nets then cross twice (record 22). After
global placement, each metric port cell in another engine's ``cm_ram``
channel is therefore mirrored about the corridor into its own channel,
with the data mux that drives it (record 23).

8.5 Transition
--------------

The derivative's SDC limits transition on every core net to 0.9 ns at the
slow corner. Every slew repair aims at 0.80 ns, 11% inside the limit. The
base's margin of 25% would aim at 0.675 ns and spend area on nets that the
limit does not need. At global route, nets over 0.8 ns on the routed wires
are taken as nets that detour round the SRAM strips, and their loads
farther than 60 um from the driver get an ``sg13g2_buf_8`` beside it, as
in section 7.1.

After the two repair rounds on the routed wires, the flow ends with
three rounds of the ECO revision's script, each on sign-off's extraction
of the database before it and with the derivative's SDC. A round repairs
transition and hold, buffers the detour nets and routes the changed nets
again, and a round that finds nothing to mend keeps its wires. The rounds
must leave no core pin over 0.9 ns.

8.6 SRAM clock advance
----------------------

The SRAM clock pins hang on an early branch as in section 6. The
derivative holds the advance to a window at both corners on the extracted
route, with 0.06 ns of hold uncertainty and the 5% derate of the SDC on
the clock paths after they diverge. The table below gives the figures of
release 1.0's routed layout from its own clock check, with 0.04 ns of hold
uncertainty and the same derate.

.. table:: SRAM clock advance of release 1.0

   ======  ===================  ===========================================
   Corner  Advance (ns)         Worst SRAM input hold slack (ns)
   ======  ===================  ===========================================
   slow    0.993 to 1.188       0.170
   fast    0.434 to 0.529       0.072 (``u_engine0.u_alpha_ram``, ``A_DIN``)
   ======  ===================  ===========================================

The fast corner sets the low end. At 0.06 ns of uncertainty the worst
input keeps 0.052 ns. An advance smaller by ``d`` clocks the SRAM later by
``d`` on a path that the late derate lengthens by 5%, so it costs
``1.05 d`` of hold slack, and the advance may fall by 0.050 ns. The worst
input's own SRAM (engine 0's ``alpha_ram``) was advanced 0.464 ns at fast,
which gives 0.42 ns. Release 1.0's advance at slow was 2.2 to 2.4 times
its advance at fast, so 0.42 ns at fast is about 0.95 ns at slow. The
advance takes the same time from the paths into the SRAM inputs, whose
worst setup slack on release 1.0's ECO layout was 1.244 ns at slow
(``alpha_ram`` ``B_MEN``, record 21). A high end of 1.40 ns at slow keeps
about 1 ns of that slack, and 0.65 ns is its counterpart at fast. SRAM
input hold is also checked on its own at both corners, so a macro whose
inputs need more advance than the low end fails that check.

.. table:: SRAM clock advance window of the derivative

   ======  ============  ============
   Corner  Low (ns)      High (ns)
   ======  ============  ============
   slow    0.95          1.40
   fast    0.42          0.65
   ======  ============  ============

The tree is built for 1.10 ns of advance at slow. After the tree, each
SRAM is trimmed to 1.00 to 1.25 ns on estimated wires, 0.05 ns inside the
low end and 0.15 ns inside the high end, because on release 1.0 the
extracted advance came out up to 0.15 ns above the estimate (section
7.3).

The derivative also delays its gated branches to the ungated registers
(``gated_lag`` in its clock settings, ``flow/lib/gated_lag.tcl``). After
the trees are built, buffers go in one at a time between a clock gate and
its branch's root buffer until the branch's mean arrival on estimated
wires comes within 0.03 ns of the ungated registers' mean, or passes it.
Sign-off's port skew item allows each register on a port path 0.5 ns
from the mean clock arrival at slow, in functional mode, and the first
flops of the scan chains, which the scan input ports feed, are among
those registers. Without the delay, the 8,160 gated registers came
0.46 ns before the 2,369 ungated ones on the estimate of record 31's tree
stage, so the mean lay among the gated registers, and on that record's
extraction the first flop of scan chain 6
(``u_engine2.u_alpha_ram.b_dout[9]``, an ungated register) came 0.654 ns
after the mean. On record 33's tree stage, 94 buffers put the 44 gated
branches' means at 2.684 to 2.780 ns against the 2,369 ungated registers'
2.712 ns.

8.7 Hold buffers
----------------

Hold repair keeps 0.03 ns of slack beyond the SDC's 0.06 ns, and 0.07 ns
more at global route, as section 7.2 gives for the base. Hold buffers may
take at most 10% of the standard-cell area, counted as the ECO revision's
own budget check counts them. Against release 1.0's final cell area of
1,557,365 um2 that is about 155,700 um2. Release 1.0's ECO revision holds
28,903 um2 of hold buffers (1.85%).

The recursion loops share the interface channels with the SRAM paths that
need hold buffers. Every hold repair of the derivative, after the clock
tree, at global route, after routing and in the final rounds, therefore
moves its new cells out of the loop boxes, the boxes of the cells on each
recursion's paths into its state register widened by 5 um, as the ECO
revision does. Each of these repairs reports every loop's setup slack
before and after.

9. 130 MHz speed grade
======================

``dill_det_fast`` is the same detector with its core clock at 130 MHz
(7.692 ns), so that nine passes carry the full 40 Mb/s of the 80 MHz front
end. It is a drop-in for the production revision: the same die of
3,057.60 x 1,912.68 um, the same pins in the same order, the same supply
pins and layers. It is built to the production targets, 0.06 ns of hold
uncertainty at slow and fast and 0.9 ns of transition on every core net at
slow, in its own flow with no separate ECO revision. The sample clock
stays at 80 MHz with its 5.6 ns input budget, the decoder exchange keeps
3.5 ns each way, scan shift runs at 25 MHz, and every other target of this
specification holds unchanged.

9.1 Throughput
--------------

At 40 Mb/s a codeword arrives every 51.2 us, which is 6,656 cycles of
``clk`` at 130 MHz. At P = 9 a pass must start every 739.6 cycles on
average, so one codeword's loop may take 1,479 cycles against the 1,453
cycles measured in section 4, except the loop into which the next
codeword's first pass enters, which can be up to one pass longer. That
happens once for each codeword, and at 40 Mb/s the passes still start
every 739.6 cycles on average. The testbench states its throughput at
115 MHz and eight passes. At nine passes and 130 MHz the same pass
interval carries that figure times 130/115 times 8/9: the bench's
40.52 Mb/s gives 40.72 Mb/s.

9.2 What stays and what changes
-------------------------------

The table below compares the grade with release 1.0's production (ECO)
revision.

.. table:: Speed grade against release 1.0

   ==================================  ===============================  ===============================
   Item                                Release 1.0                      Speed grade
   ==================================  ===============================  ===============================
   core clock                          8.695 ns                         7.692 ns
   function, ports, cycle timing       testbench, interface document    the same
   die, pins, supplies, layers         section 5                        the same
   sample clock, port budgets          section 1, integration notes     the same
   hold uncertainty, transition        0.06 ns, 0.9 ns (ECO)            0.06 ns, 0.9 ns
   crossing bounds                     pointers 8.0 ns, words 8.695 ns  pointers 7.0 ns, words 7.692 ns
   SRAM advance window                 one window, section 6            per macro, section 9.5
   RTL                                 ``rtl/``                         ``rtl/`` with
                                                                        ``rtl/fast/sample_fifo.sv`` in
                                                                        its place
   design file                         ``design.json``                  ``design_fast.json``
   SDC                                 ``constraints/``                 ``constraints/fast/``
   flow settings                       ``flow/dill_det/``               ``flow/dill_det_fast/``
   sign-off configuration              ``dill_det``, ``dill_det_eco``   ``dill_det_fast``
   ==================================  ===============================  ===============================

The grade changes one module. Changed modules keep their names and ports
and live in ``rtl/fast/``, named only in ``design_fast.json``. The grade's
synthesis reads that file through its own settings, so release 1.0's
netlist keeps its digest. The grade's synthesis uses release 1.0's
recipe unchanged: its ABC script maps for delay and takes no delay target,
so the period does not change the mapping, and repair after placement
sizes the cells for 7.692 ns.

The sample FIFO of the grade passes its read pointer to the sample side
through one more core register. With a direct copy, the shortest core
clock stop that overflows the FIFO varies by two words with the phase of
the restart at 7.692 ns, against one word at 8.695 ns: the write side sees
a freed entry up to one sample edge earlier when the core's second edge
after a restart falls before the next sample edge. The testbench's FIFO
run then overflows on about one restart in ten (record 29). The added
register holds the variation to one word. It changes no port's cycle
timing, since the read side, its data and its flags are unchanged, and
the Gray pointer still changes one bit at a time.

9.3 Timing budget
-----------------

The table below gives, for each path class, release 1.0's production
layout judged at 7.692 ns with the grade's SDC (record 27) and the grade's
first trial, release 1.0's netlist built by the grade's flow at 7.692 ns
(record 28), both on sign-off's extraction at the slow corner.

.. table:: Worst setup slack by path class at 7.692 ns (ns)

   ===============================  ===============  ===============
   Path class                       Release 1.0      Grade, trial 1
   ===============================  ===============  ===============
   ``metric_port`` into stream      -0.945           +0.306
   buffers
   backward recursion loops         -0.204           +0.454
   forward recursion loops          +0.215           +0.375
   training recursion loops         +0.385           +0.503
   SRAM inputs                      +0.241           +0.260
   SRAM read                        +1.217           +1.206
   decoder input ports              -0.086           +0.758
   output ports                     +1.738           +1.793
   crossing bounds (7.0 ns)         +5.961           +5.934
   ===============================  ===============  ===============

Repair at the shorter period, on sign-off's extraction after routing,
closes every class without a change to the RTL's timing. An exact
shortening of the recursion loops and a metric port with per-stream
return flags and kept per-lane select copies were built and proved
equivalent to the released modules, and lifted setup slack after routing
from -0.202 to +0.382 ns (record 28), but the grade does not need them
and does not use them.

Decoder ports leave 7.692 - 3.5 - 0.26 = 3.93 ns inside the block. The
``llr_ram`` read of 6.6 to 6.9 ns (7.2 ns with the late derate) meets its
capture register only with the SRAM advance. Scan shift at 40 ns has no
path near its limit.

9.4 Clock tree
--------------

Each clock keeps its own tree and leaf clusters of eight sinks at most.
The SRAM clock pins stay on an early branch, the one planned skew of the
design, at 1.10 ns at slow. On release 1.0's base the clk registers
spread from 2.246 to 3.508 ns at slow (record 27). Of the 0.70 ns of
skew against the worst path class, 0.51 ns is the imbalance between the
gated branches, whose means span 2.33 to 3.22 ns, and the ungated
registers at 2.91 ns, and the rest is the 5% derate on the tree that
launch and capture do not share. None of it is deliberate.

The grade builds its tree with release 1.0's settings in the base's tree
stage, which puts clock gates at the centre of their registers and root
buffers beside their gates (section 6). It does not hold the moved cells
during legalization as the base does; on record 36's tree no root buffer
stood more than 50 um from its gate after legalization. At global route it
gives each far port register a leaf of its own, as the base does. Its
first trial, before the gate and root moves, spread the registers over
0.829 ns at slow on sign-off's extraction, with a mean insertion of 2.632
ns (record 28); the grade's layout of record 36 spreads them over 0.762
ns, with a mean of 2.531 ns. Delaying the early gated branches to the
ungated registers' mean narrowed the spread at global route, but gave no
setup slack there and broke the clock fanout limit of eight, so the grade
does not use it. The spread remains an open item.

9.5 SRAM clock advance
----------------------

Each macro has its own advance window at each corner, on the extracted
route with the grade's SDC. An advance larger by ``d`` clocks the macro
earlier by ``d`` and costs its input setup slack about ``1.05 d``, the late
derate on the diverging clock path. An advance smaller by ``d`` costs its
input hold and read setup slack the same. The window's high end is where
the worst input setup slack reaches zero, and its low end where the worst
input hold or read setup slack does. The table below gives the windows
from release 1.0's production layout (record 27), as
``flow/lib/sram_windows.py`` derives them from the own clock check.

.. table:: SRAM advance windows (ns)

   ========================================  ============  ============
   Macro                                     Slow          Fast
   ========================================  ============  ============
   ``u_engine0.u_alpha_ram``                 0.96 - 2.47   0.42 - 5.31
   ``u_engine1.u_alpha_ram``                 0.66 - 2.50   0.30 - 5.30
   ``u_engine2.u_alpha_ram``                 0.97 - 1.90   0.43 - 5.12
   ``u_engine3.u_alpha_ram``                 0.31 - 1.38   0.18 - 4.98
   ``u_engine0.u_metric_port.u_even``        0.27 - 3.50   0.13 - 5.70
   ``u_engine0.u_metric_port.u_odd``         0.27 - 3.97   0.13 - 5.86
   ``u_engine1.u_metric_port.u_even``        0.52 - 2.89   0.25 - 5.48
   ``u_engine1.u_metric_port.u_odd``         0.49 - 3.52   0.24 - 5.64
   ``u_engine2.u_metric_port.u_even``        0.29 - 3.22   0.16 - 5.62
   ``u_engine2.u_metric_port.u_odd``         0.30 - 4.01   0.17 - 5.88
   ``u_engine3.u_metric_port.u_even``        0.59 - 2.78   0.29 - 5.46
   ``u_engine3.u_metric_port.u_odd``         0.63 - 2.84   0.29 - 5.41
   ``u_llr_ram0``                            0.87 - 3.08   0.38 - 5.49
   ``u_llr_ram1``                            0.36 - 2.84   0.18 - 5.36
   ``u_llr_ram2``                            0.81 - 3.76   0.36 - 5.76
   ``u_llr_ram3``                            0.25 - 3.43   0.14 - 5.54
   ========================================  ============  ============

Every window at slow holds 0.98 to 1.38 ns. The tree is built for 1.10 ns
of advance at slow, and each SRAM is trimmed to 0.98 to 1.20 ns on
estimated wires, since the extracted advance came out up to 0.15 ns above
the estimate on release 1.0 (section 7.3). The windows rest on release
1.0's path delays, and the own clock check also reports each macro's
input setup, input hold and read slack on the grade's own layout.

9.6 Power
---------

Release 1.0's production revision takes 104.74 mW in the testbench's
workload (its sign-off). Dynamic power scales with the clock, which gives
about 118 mW at 130 MHz before the cells that the shorter period adds to
repair. The grid's static drop of 0.12% on release 1.0 leaves ample room
under the 2% limit.
