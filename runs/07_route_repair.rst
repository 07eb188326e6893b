Repair on the routed wires
==========================

The first sign-off run on 8_final (started before any repair, so as to
find every other failure early) confirmed what the flow's own extracted
reports showed: routes that detour around the SRAM stacks break the
transition and capacitance limits and hold. Sign-off reads the nominal
extraction scaled by 1.12 at the slow corner and 0.88 at the fast one,
so its figures are worse than the flow's.

::

    FAIL  electrical  slew/func/slow_1p08V_125C: 426 pins over; worst place23672/A 2.989 ns (at most 1.2)
                      capacitance/func/slow_1p08V_125C: 51 pins over; worst ..pending_data[11]../Q 463.5 fF (at most 300)
                      slew/func/fast_1p32V_m40C: 26 pins over; worst u_llr_ram3.u_macro/B_DIN[8] 0.5751 ns (at most 0.38)
    FAIL  slack       setup/func/slow_1p08V_125C: -0.068791 ns; 8 of 23202 endpoints miss
                      hold/func/slow_1p08V_125C: -0.22005 ns; 59 of 23193 endpoints miss
                      hold/func/fast_1p32V_m40C: -0.12404 ns; 115 of 23193 endpoints miss
    FAIL  clocks      slew/func/typ_1p20V_25C: 350.97 ps (at most 150); 7 of 10747 pins over

Cause and fix
-------------

A repair stage (make repair) was written: it extracts the routed wires,
runs repair_design with 20% slew and load margins, setup repair with a
0.1 ns margin and hold repair with 0.06 ns, destroys the wires of every
net whose pins, cells or places changed, and routes again. On the
extracted wires it found 247 slew and 25 load misses and 410 hold
endpoints, inserted 258 buffers and 389 hold buffers and marked 3,022
nets for rerouting::

    route_repair: routed, setup WNS 0.352 ns, hold WNS -0.180 ns
    [INFO RSZ-0038] Inserted 258 buffers in 334 nets.
    [INFO RSZ-0032] Inserted 389 hold buffers.
    route_repair: 3022 nets routed again
    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(3042.34, 1258.87) end=(3043.2, 1257.06),
                     layer Metal2 on net u_engine2.u_metric_port.pending_data\[0\]

Both attempts stopped in the detailed route with DRT-1010 on 93 nets
that the repair had not touched by the list of changed nets (the second
attempt compared every net's pins, masters and places before and after,
with the same 3,022 nets). Something in the session, most likely the
resizer or the legalizer acting on routed nets, leaves short diagonal
segments at SRAM pins. The stage is kept, out of the make chain, and
8_final stays the unrepaired route.

The clock slew misses lie on ``clknet_6_16_0_clk_regs``, whose driver the
tree builder placed in the channel above the alpha_ram stack while its
sinks sit in the channel below it, so the route detours around the
macros.

Open points
-----------

The four failures above stand in signoff/pending. The next attempt
should destroy the wires of every net whose route touches a moved or
new cell's area as well, or run the repair before detailed routing with
extracted global-route wires scaled by 1.12. The tree builder needs the
SRAM stacks as obstacles when it clusters sinks.

The same sign-off run found the DRC deck's well rule broken 163 times
(NW.b1, 1.68 um of PWell where 1.8 um is required) along the inner edges
of the east field's SRAMs, which are mirrored and so bring their NWell to
the 1.92 um keep-out band. The west field, unmirrored, is clean. One pSD.k marker (a pSD area under
0.25 um2) lies at the east core edge beside ``u_engine3.u_alpha_ram``. LVS,
routing, antenna, grid, IR drop, gatesim and equivalence passed.

The stage was reworked later and entered the make chain (record 09).
