Compact derivative, metric ports in their own channels
======================================================

The third trial ran the derivative's flow to global route with the fix
of record 22: after global placement, each metric port cell found in
another engine's ``cm_ram`` channel is mirrored about the corridor into
its own channel (``flow/dill_det_compact/global_place.tcl``). The channel
trade (33 and 29 rows) and the SRAM advance settings of record 22 stayed.
The flow was that of commit 64129f0 (8 threads). Global routing ended
with no overflow, and detailed routing was started on this database.

Placement
---------

The fix moved the same 184 cells as on record 22's placement::

    global_place: 184 metric port cells mirrored into their own cm_ram channel

The density report now finds every engine's named cells in its own
channels, and the ``cm_ram`` channels that took the registers back rose to
51% while those that lost them fell to 42 to 43%::

    west gap 1 (y 603-730)                  94891        40675    42.9%  1:344
    west gap 3 (y 1030-1157)                94891        48728    51.4%  0:414
    east gap 1 (y 603-730)                  94891        39755    41.9%  3:346
    east gap 3 (y 1030-1157)                94891        48312    50.9%  2:407

The whole core's free rows hold 44.2% at ``4_place``, 49.4% after the
clock tree and 51.1% at global route.

Timing
------

Each line is read in functional mode, one corner a session, with 0.06 ns
of hold uncertainty and the 5% derate::

    report: 5_cts slow (placement) setup WNS 0.875 ns TNS 0.00 ns, hold WNS 0.070 ns TNS 0.00 ns
    report: 5_cts fast (placement) setup WNS 3.278 ns TNS 0.00 ns, hold WNS 0.005 ns TNS 0.00 ns
    report: 6_grt slow (global_routing) setup WNS 0.207 ns TNS 0.00 ns, hold WNS 0.129 ns TNS 0.00 ns
    report: 6_grt fast (global_routing) setup WNS 2.968 ns TNS 0.00 ns, hold WNS -0.009 ns TNS -0.01 ns

The longer broadcast nets cost nothing visible at the tree: setup at slow
is +0.875 ns against +0.674 ns on record 22. Hold repair after the tree
inserted 871 cells and moved the 89 that landed in a loop box out of it.
At global route the flow buffered 76 nets that were over 0.8 ns on their
routed wires and inserted 1,121 more hold cells, 57 of them moved out of
a loop box. Every loop's worst setup slack was the same before and after
each hold repair: 1.23 to 2.20 ns after the tree, and 0.555 to 1.616 ns
on the routed wires of global route (``grt.log``, lines
``global_route: loop``). The fast corner's -0.009 ns and 16 pins over
0.8 ns are left to the repair rounds on the extracted route, as in the
base flow.

Global route
------------

::

    Metal1           40994         18908           46.12%             0 /  0 /  0
    Metal2          483382        224729           46.49%             0 /  0 /  0
    Metal3          684210        322667           47.16%             0 /  0 /  0
    Metal4          662761         81153           12.24%             0 /  0 /  0
    Metal5          871483        127077           14.58%             0 /  0 /  0
    Total          2742830        774534           28.24%             0 /  0 /  0

Antenna repair inserted 94 diodes on top of the 5,504 beside the SRAM
edges. Engine 1's ``cm_ram`` channel is still the warmest region, but no
gcell is over its free tracks.

=================  =======  =======  =======
Ratio              trial 1  trial 2  trial 3
=================  =======  =======  =======
under 60%          83,276   83,181   83,723
60 to 80%          8,362    8,128    7,878
80 to 95%          3,196    3,490    3,352
95 to 100%         566      585      451
over 100%          4        20       0
=================  =======  =======  =======

.. image:: compact_grt.png
   :width: 600

The placement by unit:

.. image:: compact_place_units.png
   :width: 600

=============================  ==============  ==============  ==============
Figure                         trial 1         trial 2         trial 3
=============================  ==============  ==============  ==============
setup WNS at the tree, slow    +0.910 ns       +0.674 ns       +0.875 ns
hold WNS at the tree, fast     +0.021 ns       +0.019 ns       +0.005 ns
hold cells at the tree         977             881             871
setup WNS at global route      n/a             n/a             +0.207 ns
hold WNS, global route, fast   n/a             n/a             -0.009 ns
overflow                       4               21              0
=============================  ==============  ==============  ==============
