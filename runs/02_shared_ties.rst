Shared tie cells
================

Every kit flop has a reset pin, so a flop without a reset holds RESET_B
high through a tie cell. The floorplan split the tie nets one load to a
cell, which left 9,231 tie-high and 2,768 tie-low cells in the placed
design, about 87,000 um2 of cells that drive nothing but a constant.

Cause and fix
-------------

repair_tie_fanout gave each load its own tie. The floorplan now groups
the loads of each tie kind by instance name, eight to a cell (the Liberty
fanout limit), so that the bits of one register share a tie. Once global
placement has placed the loads, the groups are formed again by location:
the die is swept in bands of eight rows, serpentine inside each band, a
group closes at eight pins or at a gap of 120 um, and its tie is placed at
the group's centre for the detailed placer to legalize. A tie that also
drives a scan output port keeps that port, which scan stitching takes
later. Register names are unchanged.

::

    floorplan: 9231 pins on 1154 sg13g2_tiehi cells
    floorplan: 2768 pins on 352 sg13g2_tielo cells
    global_place: 9231 pins on 1262 sg13g2_tiehi cells
    global_place: 2768 pins on 352 sg13g2_tielo cells
    detail_place: setup WNS 0.941 ns, TNS 0.00 ns

The table below compares the placed designs. The RTL changed between the
two runs (clock gates enabled in reset), so timing is not a like-for-like
comparison.

======================== ============== ==============
Figure                   one per load   shared
======================== ============== ==============
tie-high cells           9,231          1,262
tie-low cells            2,768          352
placed cells             95,681         85,095
standard-cell area       1,424,235 um2  1,350,229 um2
setup WNS (slow, ideal)  +1.08 ns       +0.94 ns
detailed placement       4.8 min        1.4 min
======================== ============== ==============

The floorplan check passes on the new placement (utilization 51.99%, nine
chains of 1,316 to 1,317 and 218 flops), and its fault run still fails on a
moved pin.

Open points
-----------

A scan flop with a reset pin would need no tie at all, but the kit has
none without one. The location pass cuts groups at 120 um, so 108 more
tie-high cells remain than the 1,154 of the name grouping.

.. image:: ties_place.png
   :width: 600
