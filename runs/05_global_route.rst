Global route with a clear corridor
==================================

With the corridor beside the SRAM fields kept free of cells, the design
was placed and clocked again and then routed globally on Metal1 to Metal5
with layer adjustments of 0.8, 0.4, 0.3, 0.15 and 0.15. Before routing,
5,504 antenna diodes were placed beside the SRAM inputs and beside the
gates that the SRAMs drive, because the SRAM abstracts carry no antenna
values.

Cause and fix
-------------

The route converged after 12 extra iterations with no overflow::

    Metal1           75465         24068           31.89%             0 /  0 /  0
    Metal2          616044        228031           37.02%             0 /  0 /  0
    Metal3          873736        337246           38.60%             0 /  0 /  0
    Metal4          846337         71827            8.49%             0 /  0 /  0
    Metal5         1106041        122812           11.10%             0 /  0 /  0
    Total          3517623        783984           22.29%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 7489216 um
    [INFO GRT-0015] Inserted 56 diodes.
    global_route: routed wires, setup WNS -0.266 ns, TNS -3.74 ns, hold WNS -0.365 ns
    global_route: after repair, setup WNS 0.046 ns, TNS 0.00 ns, hold WNS -0.109 ns

Antenna repair took three rounds (141, 49 and 2 violations, 57 diodes).
On the routed wires setup missed by 0.27 ns and was repaired
incrementally. The flow's session holds both corners with the test
inputs free, so its hold figure includes scan shift paths. Read at the
fast corner alone in functional mode, four endpoints miss hold: three
scan inputs (SCD) of SRAM capture registers, whose launching flops sit
on gated branches about 0.45 ns earlier than the capture registers'
ungated branch, and the input register of ``apr_llr[9]``.

The table below compares the clocked and the globally routed design,
each corner in its own session.

=========================== ============== ==============
Figure                      clock tree     global route
=========================== ============== ==============
setup WNS, slow             +0.41 ns       +0.046 ns
hold WNS, slow              +0.093 ns      +0.019 ns
hold WNS, fast              -0.003 ns      -0.109 ns
overflow                    n/a            0
placed cells                n/a            95,193
standard-cell area          n/a            1,535,610 um2
=========================== ============== ==============

Open points
-----------

Hold repair at global route inserted only 6 buffers for 440 endpoints
and left the four fast-corner misses above (TNS -0.18 ns). Detailed
routing was started on this database; the misses go to a repair on the
routed design. The corridor blockage cost 0.3 ns of setup after the
tree (+0.89 to +0.41 ns), since the clk trunk cells moved.

.. image:: grt.png
   :width: 600
