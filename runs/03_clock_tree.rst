Clock tree and repair at both corners
=====================================

The clock tree became a make stage (5_cts.odb). One tree is built for each
clock with leaves of at most 8 sinks. The SRAM clock pins are taken off
the clock nets before the tree is built, and each SRAM is then hung,
through a buffer of its own at its clock pins, on the ungated clk net
whose arrival puts the pins about 1.0 ns ahead of the registers' mean
latency at the slow corner. The SDC is then read again with the tree
built, so that the port budgets count from the mean register latency,
and setup and hold are repaired with the slow and fast Liberty sets
loaded together. Hold repair keeps 0.03 ns beyond the 0.04 ns hold
uncertainty.

Cause and fix
-------------

The first runs of the stage stopped with EST-0104 (inconsistent
parasitics) in insert_buffer, because the SRAM clock pins had been
connected by odb calls between two buffer insertions. Every SRAM now
gets its tree net first, the parasitics are estimated once, and the
branch buffers are inserted after. A net is only chosen while it drives
fewer than 8 pins, so the branch keeps the Liberty fanout limit. A
trial that moved each branch again by its measured error did not
converge, because the branch wire changes with the net, and was dropped.

::

    clock: 667 ungated clk tree nets, target arrival 1.581 ns
    cts: before repair, setup WNS 0.259 ns, hold WNS -0.513 ns
    [INFO RSZ-0046] Found 901 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 982 hold buffers.
    report: 5_cts slow (placement) setup WNS 0.889 ns TNS 0.00 ns, hold WNS 0.085 ns TNS 0.00 ns
    report: 5_cts fast (placement) setup WNS 3.264 ns TNS 0.00 ns, hold WNS 0.018 ns TNS 0.00 ns
    clock nets: 2925, largest fanout 8
    sram  advance slow: 0.910 to 1.200 ns over 24 clock pins
    sram  input hold slow: worst slack 0.171 ns at u_engine2.u_alpha_ram.u_macro/A_DIN[25]
    sram  input hold fast: worst slack 0.027 ns at u_llr_ram1.u_macro/A_DIN[29]

Each corner is reported in its own session in functional mode, with
parasitics estimated from placement. The table below compares the
placed and the clocked design.

========================== ============== ==============
Figure                     placed         clock tree
========================== ============== ==============
setup WNS, slow            +0.94 ns       +0.89 ns
hold WNS, slow / fast      n/a            +0.085 / +0.018 ns
clk insertion, slow        ideal          2.63 to 3.53 ns (mean 2.94)
clk insertion, fast        ideal          1.45 to 2.10 ns (mean 1.61)
sample_clk insertion, slow ideal          1.25 to 1.48 ns
SRAM clock advance, slow   n/a            0.91 to 1.20 ns
SRAM clock advance, fast   n/a            0.28 to 0.59 ns
hold buffers               0              982 (dlygate4sd3)
placed cells               85,095         89,718
standard-cell area         1,350,229 um2  1,509,071 um2
========================== ============== ==============

Open points
-----------

The tree builder chose sg13g2_buf_16 for 3,008 of its buffers, about
135,000 um2, which is most of the 12% area growth; a list of smaller
buffers was not tried. The clk registers spread by 0.9 ns at the slow
corner, since the gated branches are balanced coarsely. Fast-corner hold
ends at +0.018 ns, short of the 0.03 ns margin asked of the repair. The
tree levels leave the SRAM advance between 0.91 and 1.20 ns rather than
at 1.0 ns.

.. image:: cts.png
   :width: 600
