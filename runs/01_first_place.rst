First placement
===============

The first full-size run took the synthesized netlist (77,153 cells with
mapping buffers, 10,747 scan flops, 16 SRAMs) through the floorplan,
global placement with scan stitching, and detailed placement with
electrical and setup repair. Clocks are ideal at this stage. Timing is
read at the slow corner (1.08 V, 125 C) with 5% OCV and 0.26 ns setup
uncertainty.

Cause and fix
-------------

Placed without timing awareness, the run missed setup by 0.57 ns (TNS
-16.8 ns). Global placement was made timing-driven and repair_timing was
asked to work down the total negative slack. Synthesis ties every scan
pin low, and the resulting constant net with 24,000 loads slowed both
placement and repair. Those ties are now released at the floorplan and
reconnected by the scan stitching. With that, placement took 2.4 minutes
instead of 13 and the floorplan 7 s instead of 3.5 minutes.

The table below compares the two runs.

======================== ============== ==============
Figure                   first run      timing-driven
======================== ============== ==============
setup WNS (slow, ideal)  -0.57 ns       +1.08 ns
setup TNS                -16.8 ns       0
slew, cap, fanout        not recorded   0 violations
placed cells             not recorded   95,681
standard-cell area       not recorded   1,424,235 um2
tie-high cells           not recorded   9,231
======================== ============== ==============

The worst placed path runs from ``u_engine2.u_metric_port.issue_valid[1]``
through the stream buffer's select logic to
``u_engine2.u_training_metric_buffer.entry[0][7]``::

    worst slack max 1.08
    tns max 0.00
    6.99   data arrival time
    8.43   clock uncertainty  (8.695 ns period less 0.26 ns)

The units are listed below, as synthesized from the RTL of the next run (cells
with mapping buffers, and scan flops).

==================== ======== =======
Unit                 cells    flops
==================== ======== =======
four engines         62,097   7,978
``u_metric_unit``    7,791    499
``u_llr_exchange``   2,806    1,046
``u_pass_sequencer`` 1,533    494
``u_sample_fifo``    1,525    252
``u_control``        1,153    278
SRAM wrappers        196      192
resets, sync         16       8
==================== ======== =======

Open points
-----------

Only the timing-driven run's report was kept, so the first run's figures
come from its summary. Every flop without a reset had a tie cell of its
own (9,231 tie-high cells, about 67,000 um2). Clock tree, hold and the
fast corner were not yet checked.

.. image:: first_place.png
   :width: 600
