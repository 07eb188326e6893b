Compact derivative, channel trade
=================================

The second trial of the derivative ran the same flow to global route with
the two changes that record 21 decided: each ``cm_ram`` channel took two
rows from the ``llr_ram`` channel of its group (33 and 29 rows), and the
SRAM clock branch aimed at 1.10 ns of advance with the trim at 1.00 to
1.25 ns. The flow was commit 3958788's with these settings, which are
committed with this record (8 threads). Global routing overflowed again,
in the same channel.

Results
-------

The floorplan and the tree::

    floorplan: interface channels 124.74 um (cm_ram) and 109.62 um (llr_ram), corridor 60.48 um
    cts: 881 hold cells, 90 in a loop box moved out, 0 left inside
    report: 5_cts slow (placement) setup WNS 0.674 ns TNS 0.00 ns, hold WNS 0.128 ns TNS 0.00 ns
    report: 5_cts fast (placement) setup WNS 2.994 ns TNS 0.00 ns, hold WNS 0.019 ns TNS 0.00 ns

The SRAM advance on the estimated wires came out at 1.005 to 1.185 ns, and
no SRAM needed a trim. The loops' worst setup slack was 1.23 to 2.23 ns,
the same before and after hold repair. Global routing then ended with 20
overflowing gcells::

    Metal1           40801         15376           37.69%             1 /  0 /  1
    Metal3          684210        331349           48.43%             1 /  0 /  3
    Metal5          871483        128428           14.74%             1 /  0 / 17
    Total          2742637        775948           28.29%             3 /  0 / 21

All 20 lie in engine 1's ``cm_ram`` channel (y 597 to 734 um), in the two
gcell columns under the TopMetal1 straps at x 684 and 763 um.

=================  =======  =======
Ratio              trial 1  trial 2
=================  =======  =======
under 60%          83,276   83,181
60 to 80%          8,362    8,128
80 to 95%          3,196    3,490
95 to 100%         566      585
over 100%          4        20
=================  =======  =======

.. image:: compact_grt_trial2.png
   :width: 600

Cause
-----

The router's report names the nets through the overflowing gcells: 235
without a unit in their name, 40 of engine 1's metric port, and 30 of
engine 0's. Engine 0's ``cm_ram`` macros lie north of the corridor, so
its nets have no business in engine 1's channel. The placed database
shows why. The density report now counts each engine's named cells per
region, and it finds 46 registers of engine 0 in engine 1's ``cm_ram``
channel and 46 of engine 2 in engine 3's (release 1.0's base: 15 and 32)::

    west gap 1 (y 603-730)                  94891        44524    46.9%  0:46 1:344
    east gap 1 (y 603-730)                  94891        43575    45.9%  2:46 3:346

They are ``u_engine0.u_metric_port.pending_data`` bits, lined up at y 707
to 714 um beside engine 1's own ``pending_data`` bits. Each is loaded
through a ``mux2`` whose other input is the metric unit's write word,
which is broadcast to the metric ports of all four engines. The placer
pulls the two ports' registers of a bit together, since they share that
input net, and the word's nets then run from engine 1's channel out
through its mouth, up the spine and into engine 0's channel, where the
``cm_ram`` data pins are. The unit placement picture shows the same
spill, and also ``llr_exchange`` and ``pass_sequencer`` cells beside the
mouth.

.. image:: compact_place_units_trial2.png
   :width: 600

The extra two rows did not help, because the spill, not the channel's
own wiring, fills its mouth. Taller channels alone cannot take 64 more
nets through a mouth that already runs at 95 to 100%.

Fix for the next trial
----------------------

After global placement, each metric port cell that stands in another
engine's ``cm_ram`` channel is mirrored about the corridor into its own
channel, at the same x, with the data mux that drives it
(``flow/dill_det_compact/global_place.tcl``, sourced by the global
placement stage of a block that has it). On this trial's placement the
script moves 184 cells, the 92 registers and their 92 muxes. The channel
trade stays, since the ``cm_ram`` channels take these registers back.
The broadcast nets get longer, and the placed timing of the next trial
shows what that costs.
