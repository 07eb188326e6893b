Global route overflow at the corridor
=====================================

The first global routes of the clocked design (5_cts) did not converge.
With layer adjustments of 0.8, 0.65, 0.5, 0.15 and 0.15 on Metal1 to
Metal5 the router was still removing overflow after 37 of 100 extra
iterations and was stopped. With 0.8, 0.4, 0.3, 0.15 and 0.15 and 30
iterations it ended congested::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal1           75197         20922           27.82%             1 /  0 / 55
    Metal2          616044        221786           36.00%             0 /  2 / 1446
    Metal3          873736        352787           40.38%             2 /  0 / 153
    Metal4          846337         74542            8.81%             0 /  1 / 836
    Metal5         1106041        130044           11.76%             2 /  0 / 49
    Total          3517355        800081           22.75%             5 /  3 / 2539
    [WARNING GRT-0115] Global routing finished with congestion.

Cause and fix
-------------

Usage was low overall, so the overflow was local. Of 2,517 congested
gcells, 2,265 were vertical crossings of gcells with no capacity, and they
lay over the two cm_ram macros of each field that flank the corridor
(y 805 to 924 um and 986 to 1105 um), along their whole length. The
placer had filled the corridor between the backs of those macros with
cells, and every net from there to a channel had to cross an SRAM, which
leaves no vertical track. The corridor beside the macro fields now gets
a placement blockage at the floorplan, so it carries only the west pins'
wires and the trunks, as planned. The global route stage now fails when
any gcell is congested and keeps that database for inspection.

The table below gives the overflow by place, both fields together.

============================== ==========
Place                          overflow
============================== ==========
over the cm_ram north of it    2,019
over the cm_ram south of it    494
elsewhere                      26
============================== ==========

Open points
-----------

The run was stopped at global route, so no detailed route, DRC or
extracted timing exists for it. The placement that caused it is the one
of the clock tree record (cts.png).
