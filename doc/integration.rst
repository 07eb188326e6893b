..
   ==========================================================================
   integration.rst : what the chip provides to dill_det
   ==========================================================================

############################
dill_det integration notes
############################

1. Placement in the receiver
============================

One ``dill_det`` serves each receiver channel. It is a hard block of
3,057.60 x 1,912.68 um with its signal pins on the north and west edges and
its supply pins on TopMetal1. The front end connects to the north-edge pins
west of the centre, and the LDPC decoder to those east of it. Release 1.0
is delivered in two revisions (section 9), each as the set of views in
section 2. The compact derivative ``dill_det_compact`` is the same block in
a smaller die (section 10).

2. Hand-off views
=================

``make handoff`` writes the views of each revision from its final routed
database into ``build/handoff/base/`` and ``build/handoff/eco/``, and
``REVISION=base`` or ``REVISION=eco`` selects one. The table below lists
them.

.. table:: Views of one revision

   ==============================  ==========================================  ====================================
   File                            Contents                                    Use at the chip
   ==============================  ==========================================  ====================================
   ``dill_det.gds``                the block's final layout, SRAMs and cells   stream merge, DRC, LVS
   ``dill_det.lef``                abstract: outline, pins, obstructions,      floorplan, placement, routing,
                                   antenna areas of the pins                   antenna check
   ``dill_det_<corner>.lib``       timing model at one corner                  synthesis and timing of the chip
   ``dill_det.v``                  final netlist without supply pins           gate-level simulation, flat timing
   ``dill_det_power.v``            final netlist with ``VDD`` and ``VSS``      LVS of the chip
   ``dill_det_<corner>.spef``      sign-off's extracted parasitics             flat timing with ``dill_det.v``
   ``dill_det_func.sdc``           functional mode constraints                 timing of the block alone, budgets
   ``dill_det_shift.sdc``          scan shift mode constraints                 timing of the block alone, budgets
   ``manifest.txt``                SHA-256 of every view and of the database   traceability
   ==============================  ==========================================  ====================================

The corners are ``slow_1p08V_125C``, ``typ_1p20V_25C`` and
``fast_1p32V_m40C``, with the SRAMs at their own fast corner of -55 C.

The SPEF files are those of sign-off's extraction of the same database,
which the hand-off checks against the database's hash. The SDC files are
the revision's sign-off constraints, read on the extracted layout at the
slow corner and written back by OpenROAD, so they need no script of the
project. Their port delays refer to the register nearest the mean clock
arrival at the slow corner (``-reference_pin``).

Each Liberty model is written by ``write_timing_model`` in a session that
loads only its own corner and its own SPEF, because with several corners
loaded OpenROAD gives the fast model the slow clock-to-output. It is made
from the functional SDC without its driving cells, which the tool would
otherwise count into every arc. Port delays, loads, derates and clock
uncertainty are not part of a model, so the chip applies its own. The
``VDD`` and ``VSS`` pins are ``pg_pin`` groups, and the area is that of the
outline.

The LEF keeps the pins of OpenROAD's abstract. Its obstructions cover
Metal1 to Metal5 over the whole outline and TopMetal1 outside the supply
stripes, each pin keeping one track of its layer clear. Each signal pin
carries the gate and diffusion area of the cells on its net inside the
block, which OpenROAD's abstract omits.

``make handoff-check`` compares the ports of the LEF, the three models and
both netlists with the port list of the interface document, checks the
pin sides and order, and reads the LEF, the models and the netlist back
into OpenROAD. It also requires every output's clock-to-output delay to
fall from slow to typical to fast. ``make handoff-check-fault`` runs the
same check on copies with a renamed pin, a flipped direction, two swapped
pins and a slow model labelled fast, each of which must fail.

3. Clocks
=========

The chip provides the two clocks below, each driven at the block's pin by
a buffer no stronger than ``sg13g2_buf_8``.

.. table:: Clocks

   ==============  ============  ==============================================
   Clock           Frequency     Requirement
   ==============  ============  ==============================================
   ``clk``         115 MHz       shared with the decoder's exchange logic
   ``sample_clk``  80 MHz        from the front end, no phase relation to clk
   both            25 MHz        in scan shift, driven by the tester
   ==============  ============  ==============================================

The port budgets are 3.5 ns outside the block in each direction on the
decoder exchange and 5.6 ns on the sample input, counted from the mean
arrival of the block's clock at its registers. The chip's tree must
therefore clock the decoder's exchange registers and the front end's
output registers close to that arrival. The table below gives it at each
corner from the base sign-off run of the frozen netlist (flow at
``d0fbcb6``, run record 10).

.. table:: Mean clock arrival at the block's registers

   ==============  ===============  ===============  ===============
   Clock           slow (ns)        typical (ns)     fast (ns)
   ==============  ===============  ===============  ===============
   ``clk``         2.582            1.658            1.143
   ``sample_clk``  1.139            0.745            0.524
   ==============  ===============  ===============  ===============

The models carry the tree as ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs, and the input arcs include it. The decoder
inputs of the base models need a hold time of up to 1.57 ns at slow and
0.74 ns at fast after the ``clk`` edge at the pin, which a decoder clocked
at the arrival above meets.

4. Resets
=========

``rst_n`` and ``sample_rst_n`` are asserted asynchronously and may be
released at any time. Each must be held low for at least 16 ``sample_clk``
cycles (200 ns) with both clocks running, and both must be low at power-up
until the clocks run. The chip treats both as asynchronous inputs and does
not time them against the models' arcs.

The decoder's exchange logic must share ``rst_n`` with the block. A core
reset abandons every stream in both directions, and only a decoder that is
reset with it starts its next stream from beat 0 with the block.

5. Pins
=======

Every data port is on the north edge and every clock, reset, test and scan
port on the west edge, in the order of the interface document, section 7.
The table below gives where each group lies. Positions are the lower-left
corners of the first and last pin, from the block's origin.

.. table:: Pin groups

   ======================  ========  =========  ========  ===========================
   Group                   Edge      Layer      Pitch     Span (um)
   ======================  ========  =========  ========  ===========================
   1, front end            north     Metal4     4.80 um   x = 1,393.68 to 1,494.48
   2, status               north     Metal4     4.80 um   x = 1,499.28 to 1,518.48
   3, extrinsic            north     Metal4     4.80 um   x = 1,538.64 to 1,788.24
   4, a-priori             north     Metal4     4.80 um   x = 1,793.04 to 2,037.84
   clocks, resets, scan    west      Metal3     2.52 um   y = 985.11 down to 927.15
   ======================  ========  =========  ========  ===========================

North pins are 0.48 x 2.00 um and west pins 2.00 x 0.42 um, each at the
edge of the outline. The chip reaches them from outside the outline on the
pin's own layer.

6. Test
=======

In ``test_mode`` each reset's synchronizer in its own domain is bypassed,
so the tester's reset pin clears that domain directly (the sample domain
at the next ``sample_clk`` edge). The clears that a reset sends into the
other domain still pass through their synchronizers, so the first two
``sample_clk`` cycles after ``rst_n`` are not taken in ``test_mode``
either. ``scan_en`` selects shift and enables every clock gate.
The block has nine scan chains: ``scan_in[7:0]`` to ``scan_out[7:0]`` in the
``clk`` domain and ``scan_in[8]`` to ``scan_out[8]`` in the ``sample_clk``
domain. The tester budget is 10 ns on each scan port at 25 MHz. Note that
the functional models also carry the scan ports' arcs.

7. Supplies and IR drop
=======================

The block's supply pins are vertical TopMetal1 stripes over the full
height of the core. The SRAM array supply ``VDDARRAY!`` is joined to ``VDD`` inside the
block. The table below lists the stripes.

.. table:: Supply pins

   =======  ===========  =======  ========  ===========  =========================
   Pin      Layer        Count    Width     Pitch        Span
   =======  ===========  =======  ========  ===========  =========================
   ``VDD``  TopMetal1    40       4.00 um   75.60 um     y = 11.12 to 1,901.56 um
   ``VSS``  TopMetal1    40       4.00 um   75.60 um     y = 10.71 to 1,901.97 um
   =======  ===========  =======  ========  ===========  =========================

``VDD`` and ``VSS`` stripes alternate 37.80 um apart. The chip connects
every stripe from TopMetal2 along its length.

The specification limits the static drop to 2% of each rail, counted from
the chip's supply to the cells, so the limit is shared between the chip
and the block. Sign-off's static analysis of the base revision (frozen
netlist, flow at ``d0fbcb6``, run record 10) fed each rail over its 40
stripes as ideal sources, at 105 mW from the testbench's workload at the
typical corner, and found the drops below.

.. table:: Static drop inside the block

   =======  ==========  ==========  =====================================
   Rail     Drop (mV)   Drop (%)    Worst point
   =======  ==========  ==========  =====================================
   ``VDD``  1.17        0.098       ``sram_diode_2142`` (2332.08, 1496.88)
   ``VSS``  0.83        0.069       ``clkbuf_6_40_0_clk_regs`` (2646.96, 706.47)
   =======  ==========  ==========  =====================================

The block is given 0.2% of each rail, twice its measured drop, which also
covers the ECO revision's added buffers, whose drop was not analysed. The
chip's grid and package must therefore keep the drop at every stripe
within 1.8% of each rail.

8. Routing layers and metal fill
================================

The table below gives the use of each layer over the block.

.. table:: Layers over the outline

   ======================  =================================  ===================================
   Layer                   Block                              Chip
   ======================  =================================  ===================================
   Metal1 to Metal4        signals                            none (obstructed)
   Metal5                  signals and the power grid         none (obstructed)
   TopMetal1               supply stripes (the supply pins)   vias onto the stripes only
   TopMetal2               none                               free, for signals and the grid
   ======================  =================================  ===================================

The base revision of release 1.0 carries no metal fill. Its final stage
closes the rows with filler cells (``sg13g2_fill_1`` to ``sg13g2_fill_8``)
and streams the layout without fill shapes on any layer. The ECO revision
fills its rows again in the same way after its edits and carries no metal
fill either. The derivative uses the same final stage and carries
filler cells only, with no metal fill (record 25).

None of the sign-off configurations checks metal density, so the chip's
density check and fill cover the block's outline. The chip's fill may
place shapes inside the outline on every layer, at the kit's fill rules
and clear of the block's shapes. The block's extraction, SPEF files and
models hold no fill, so the chip times the block flat with ``dill_det.v``
and its own extraction of the filled layout.

9. Revisions
============

Release 1.0 is signed off in both its revisions. The base revision ships in
the engineering samples. The ECO revision is the production revision of
release 1.0, a script on the base's final routed database with the RTL
unchanged. The derivative is for receivers that pay die area per channel.
It is built in its own flow to the ECO revision's targets and is signed
off in release 1.1 (record 25). The table below lists how the three
differ.

.. table:: Revisions

   ===============================  ======================  ======================  ==========================
   Item                             1.0 base                1.0 ECO                 Derivative
   ===============================  ======================  ======================  ==========================
   State                            signed off (1.0)        signed off (1.0)        signed off (1.1)
   Serves                           engineering samples     production              receivers that pay die
                                                                                    area per channel
   Hold uncertainty                 0.04 ns                 0.06 ns                 0.06 ns
   Maximum transition, core nets    1.2 ns                  0.9 ns                  0.9 ns
   Cells added, resized or moved    \-                      at most 4% of standard  \-, built in its own flow
                                                            cells
   Hold-buffer area                 no limit                at most 10% of          at most 10% of
                                                            cell area               cell area
   Macros, pins, grid, clock tree   as placed and routed    frozen, as in the base  own, same pin order
   ===============================  ======================  ======================  ==========================

The ECO adds hold buffers and resizes cells, so its GDS, netlists, SPEF
files and models differ from the base's. Its SDC files differ in the hold
uncertainty and the transition limit. Its LEF has the same outline, pins
and obstructions, and its antenna areas change only where a buffer was
added on a port's net. Since the models carry no clock uncertainty, the
chip times the ECO revision and the derivative with 0.06 ns of hold
uncertainty on both clocks.

10. Compact derivative
======================

The derivative has the ports, pin order, clocks, port budgets, resets,
test access and layers of release 1.0, so sections 4, 6 and 8 hold for it
unchanged. Section 3 holds as well, except its clock arrivals and input
hold times, which belong to release 1.0's tree. The derivative's clock
arrivals and hand-off views come from its own final database, signed off
in release 1.1 (record 25). Its outline, pin positions and supply
stripes differ from release 1.0's. They are taken from the floorplan
database of its first trial (record 21), and the later trials kept them.

10.1 Outline
------------

The die is 2,815.68 x 1,761.48 um (4,959,763 um2, 84.8% of release 1.0's),
within the derivative's outline limit of 4,970,000 um2. The core is
2,795.52 x 1,738.80 um, 10.08 um inside the die at east and west and
11.34 um at north and south, as on release 1.0.

10.2 Pins
---------

The pins keep release 1.0's order, sides, layers, pitch and sizes. Each
north group lies 120.96 um west of its place on release 1.0, half the
difference of the die widths, so every group keeps its offset from the
die's centre line. The west pins lie 75.60 um lower, centred on the
corridor as on release 1.0. The table below gives the positions, as the
lower-left corners of the first and last pin of each group.

.. table:: Pin groups of the derivative

   ======================  ========  =========  ========  ===========================
   Group                   Edge      Layer      Pitch     Span (um)
   ======================  ========  =========  ========  ===========================
   1, front end            north     Metal4     4.80 um   x = 1,272.72 to 1,373.52
   2, status               north     Metal4     4.80 um   x = 1,378.32 to 1,397.52
   3, extrinsic            north     Metal4     4.80 um   x = 1,417.68 to 1,667.28
   4, a-priori             north     Metal4     4.80 um   x = 1,672.08 to 1,916.88
   clocks, resets, scan    west      Metal3     2.52 um   y = 909.51 down to 851.55
   ======================  ========  =========  ========  ===========================

10.3 Supplies and IR drop
-------------------------

The supply pins are vertical TopMetal1 stripes at release 1.0's width,
pitch and offsets from the die's west edge, over the full height of the
shorter core. The table below lists them.

.. table:: Supply pins of the derivative

   =======  ===========  =======  ========  ===========  ===========================
   Pin      Layer        Count    Width     Pitch        Position (um)
   =======  ===========  =======  ========  ===========  ===========================
   ``VDD``  TopMetal1    36       4.00 um   75.60 um     x = 83.68 to 2,729.68,
                                                         y = 11.12 to 1,750.36
   ``VSS``  TopMetal1    37       4.00 um   75.60 um     x = 45.88 to 2,767.48,
                                                         y = 10.71 to 1,750.77
   =======  ===========  =======  ========  ===========  ===========================

The x positions are the west edges of the first and last stripe. The 18
``VSS`` stripes over the macro fields span y = 11.12 to 1,750.36 um, like
the ``VDD`` stripes. The chip connects every stripe from TopMetal2 along
its length, as for release 1.0.

Sign-off's static analysis of the derivative's final database (record
25), fed from its TopMetal1 pins, gives the drop below. The derivative
carries the same logic through 73 stripes instead of 80.

.. table:: Static drop inside the derivative

   =======  ==========  ==========  ===============================================
   Rail     Drop (mV)   Drop (%)    Worst point
   =======  ==========  ==========  ===============================================
   ``VDD``  1.46        0.122       ``clkbuf_leaf_98_clk_regs`` (723.12, 1414.23)
   ``VSS``  0.99        0.082       ``sram_diode_2400`` (2296.56, 1145.34)
   =======  ==========  ==========  ===============================================

The block is given 0.25% of each rail, about twice its measured drop, so
the chip's grid and package must keep the drop at every stripe within
1.75% of each rail.
