Compact derivative, first trial to global route
===============================================

The derivative ``dill_det_compact`` was built from the base's synthesized
netlist to global route in its own flow (``make compact-grt``, commit
3958788 with the flow library of d2ce740, 8 threads). Its outline is the
largest that the derivative's outline limit allows: 460 rows, a core of
2,795.52 x 1,738.80 um and a die of 2,815.68 x 1,761.48 um (4,959,763 um2,
84.8% of release 1.0's die). The macro fields, corridor, pins and grid are
drawn by the base's floorplan script in this outline, so each of the eight
interface channels has 31 rows (117.18 um) against 40 in release 1.0. The
run stopped at global route on four congested gcells.

Placement
---------

The floorplan and placement logs::

    floorplan: cells 1248158 um2, macros 1733111 um2, core 2795.52 x 1738.80 um, utilization 61.3%
    floorplan: interface channels 117.18 um, corridor 60.48 um
    detail_place: setup WNS 1.147 ns, TNS 0.00 ns

The density report of ``flow/lib/density.tcl`` on ``4_place`` counts each
standard cell at its centre against the free rows of a region. A gap is
the space between two macros of a field, counted from the south edge: gaps
0 and 4 are the ``llr_ram`` channels, gaps 1 and 3 the ``cm_ram``
channels and gap 2 the corridor, whose rows are blocked. The spine is the
core between the two fields, 1,224.8 um wide beside the ``cm_ram`` macros,
in quarters from north to south.

==============================  =============  =============
Region                          ``4_place``    ``5_cts``
==============================  =============  =============
west gaps 0, 1, 3, 4            43 to 47%      48 to 53%
east gaps 0, 1, 3, 4            44 to 46%      49 to 54%
spine, north quarter            45.1%          50.4%
spine, upper middle             47.0%          53.5%
spine, lower middle             49.8%          55.2%
spine, south quarter            41.3%          45.5%
whole core (free rows)          44.2%          49.4%
==============================  =============  =============

No region stands out. The ``cm_ram`` channels run one to four points above
the ``llr_ram`` channels, and the highest bin of 233 x 217 um reached 67%
after the clock tree, in the spine beside the east field's north half.

Clock tree and placed timing
----------------------------

The tree was built with the SRAM branch aimed at 1.05 ns of advance at
slow and trimmed to 0.95 to 1.15 ns on the estimated wires; three SRAMs
were moved by the trim and the estimate ended at 0.99 to 1.14 ns. Hold
repair at 0.06 ns of uncertainty plus 0.03 ns of margin inserted 977
cells, more than the base's 360 at 0.04 ns, and moved those that landed
in a recursion loop's box out of it::

    cts: 977 hold cells, 80 in a loop box moved out, 0 left inside
    cts: setup WNS 0.717 ns, TNS 0.00 ns, hold WNS 0.021 ns
    report: 5_cts slow (placement) setup WNS 0.910 ns TNS 0.00 ns, hold WNS 0.046 ns TNS 0.00 ns
    report: 5_cts fast (placement) setup WNS 3.278 ns TNS 0.00 ns, hold WNS 0.021 ns TNS 0.00 ns

The report lines are read in functional mode with scan flip-flops, clock
gates, the 5% derate and 0.06 ns of hold uncertainty, one corner a
session, on placement parasitics. Every loop's worst setup slack was the
same before and after hold repair, between 1.28 and 2.00 ns (``cts.log``,
lines ``cts: loop``). Setup is 0.6 ns better than the base's at the same
stage (+0.303 ns), since the shorter core shortens the spine's wires.

Global route
------------

Global routing with the base's layer adjustments ended with four
overflowing gcells::

    Metal1           40881         15308           37.45%             0 /  0 /  0
    Metal2          483377        215777           44.64%             0 /  0 /  0
    Metal3          684350        333715           48.76%             1 /  0 /  2
    Metal4          663076         84468           12.74%             0 /  0 /  0
    Metal5          871610        127014           14.57%             1 /  0 /  2
    Total          2743294        776282           28.30%             2 /  0 /  4
    Error: global_route.tcl, 81 global_route: 4 congested gcells, see build/dill_det_compact/reports/congestion.rpt

Every one of the four lies at x 763 to 770 um, y 605 to 705 um, on the
horizontal layers, which is the inner end of engine 1's ``cm_ram``
channel in the west field, where it opens onto the spine. Each is one
track over a capacity of 5 to 24. The nets through them are the metric
ports' ``pending_data`` and ``dout`` buses of engines 0 and 1,
``llr_b_din`` bits, and clock nets of ``clk`` and of engine 1's
``training_clock``. The ``cm_ram`` macros are the widest (784.5 um), so
their channel carries both metric ports' data the furthest, and only
Metal5 crosses the macros to reach the other channels. The usage of the
whole core was 28.3% (release 1.0: 22.3%), with Metal3 at 48.8%.

Decision
--------

The overflow is local to one channel mouth and small, so the outline
(which cannot grow: 461 rows would be 4,982,270 um2, over the limit) and
the placement density stay. Of the remedies that fit this outline, the
trade of channel heights within a group addresses the cause: the next
trial moves two rows from each ``llr_ram`` channel (31 to 29 rows) to the
``cm_ram`` channel of the same group (31 to 33 rows) by the derivative's
``channel_trade`` setting. The ``llr_ram`` channels ran at the lower
density, and 29 rows still hold their capture registers at about 48%
after the clock tree.

The same run also moves the SRAM advance window. Worked out again from
the base's worst SRAM input (engine 0's ``alpha_ram``, advanced 0.464 ns
at fast), 0.06 ns of uncertainty needs 0.42 ns at fast, about 0.95 ns at
slow. The base's worst SRAM input setup slack at slow was 1.244 ns
(``alpha_ram`` ``B_MEN``, on the signed-off ECO layout with sign-off's
extraction, read in an OpenROAD session that reported the worst setup
paths into each SRAM master's inputs), so the high end
goes from 1.25 to 1.40 ns at slow (0.65 ns at fast), the tree aims at
1.10 ns and the trim at 1.00 to 1.25 ns.

The transition budget of the final loop is counted on release 1.0's base
database with sign-off's extraction (``flow/lib/slew_count.tcl``)::

    slew_count: 8_final.odb core pins over 0.8 ns 270, over 0.9 ns 1, over 1.0 ns 1, over 1.2 ns 0, worst 1.110 ns

The picture below is drawn by ``flow/lib/congestion_picture.py`` from the
router's own gcell record and the route guides of the congested database
(``flow/lib/congestion_map.tcl``). Each gcell shows the larger of its
horizontal and vertical usage over the free tracks. The ``cm_ram``
channels are the hot regions in both fields, hotter towards their inner
ends, while the spine stays under 60% almost everywhere. In the red
channels, upright stripes 75.6 um apart mark the TopMetal1 supply straps,
whose via stacks down to every Metal1 rail take Metal3 and Metal5 tracks:
the four overflowing gcells lie under the strap at x 764.08 to 768.08 um,
where Metal5 keeps 23 free tracks against 26 elsewhere.

=================  =======
Ratio              gcells
=================  =======
under 60%          83,276
60 to 80%          8,362
80 to 95%          3,196
95 to 100%         566
over 100%          4
=================  =======

.. image:: compact_grt_trial1.png
   :width: 600

=============================  ==============  ==============
Figure                         release 1.0     this trial
=============================  ==============  ==============
die area                       5,848,210 um2   4,959,763 um2
channel rows                   40              31
setup WNS at the tree, slow    +0.303 ns       +0.910 ns
hold WNS at the tree, fast     +0.018 ns       +0.021 ns
hold cells at the tree         360             977
cell area at the tree          n/a             1,511,566 um2
global route usage             22.29%          28.30%
overflow                       0               4
=============================  ==============  ==============
