First detailed route
====================

The globally routed design was routed in detail on Metal1 to Metal5 with
8 threads. The router converged in five iterations, and two rounds of
antenna repair followed, each with its own detailed route. Fill cells
without decap closed the rows, and the DEF, netlist and GDS were written
as 8_final. Timing was then read in one session per corner with wires
extracted by OpenRCX from the platform's rules.

Cause and fix
-------------

::

    [INFO DRT-0199]   Number of violations = 42848.   (iteration 0)
    [INFO DRT-0199]   Number of violations = 10443.
    [INFO DRT-0199]   Number of violations = 8934.
    [INFO DRT-0199]   Number of violations = 298.
    [INFO DRT-0199]   Number of violations = 3.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 39 net violations.           (round 1: 57 diodes)
    [INFO ANT-0002] Found 1 net violations.            (round 2: 1 diode)
    [INFO ANT-0002] Found 0 net violations.
    stage route: done in 2917 s
    report: 8_final slow (extracted) setup WNS 0.352 ns TNS 0.00 ns, hold WNS -0.159 ns TNS -0.64 ns
    report: 8_final fast (extracted) setup WNS 3.197 ns TNS 0.00 ns, hold WNS -0.180 ns TNS -7.09 ns

The route is clean, but the extracted wires broke the electrical limits
and hold. At the slow corner 261 pins exceed the 1.2 ns transition limit,
by up to 1.48 ns. Most lie on nets from the engines' metric ports and
forward recursion to the SRAMs of the far field (``pending_data`` of
``u_engine2.u_metric_port`` drives 0.41 pF against a limit of 0.30 pF),
whose routes detour around the macro stacks. Hold misses by up to 0.27 ns
at the fast corner on port B of ``u_llr_ram3`` (address and data from the
exchange). A repair stage was added after detailed routing: it extracts
the routed wires, repairs slew, capacitance and hold on them, reroutes
the nets of every new, resized or moved cell, and routes again in detail.
The fanout misses of 9 and 16 in the same report are the SRAM-edge
antenna diodes on the mask and data nets, which sign-off leaves aside.

The table below compares global and detailed route.

=========================== ============== ==============
Figure                      global route   detailed route
=========================== ============== ==============
setup WNS, slow             +0.046 ns      +0.352 ns
hold WNS, slow              +0.019 ns      -0.159 ns
hold WNS, fast              -0.109 ns      -0.180 ns
transition misses, slow     0              261
router violations           n/a            0
antenna violations          0              0
wire length                 7,489,216 um   5,764,863 um
vias                        n/a            664,731
standard-cell area          1,535,610 um2  1,535,926 um2
=========================== ============== ==============

Open points
-----------

The full sign-off run was started on this 8_final before the repair, to
find every other failure early; its timing and electrical items stand for
this database only.

.. image:: route.png
   :width: 600
