Repair rounds on sign-off's extraction
======================================

The repair stage of the route repair record was rebuilt and tried on the
first routed database (8_final of the first sign-off record, flow at
commit a5688c6) before it entered the make chain. Each round reads the
SPEF files that sign-off's own parasitics check writes for the routed
database (maximum RC at the slow corner, minimum at the fast one), so the
repair sees exactly the misses that sign-off reports. Every try was judged
by ``signoff run --only parasitics,slack,electrical,clocks`` on its result.

Cause and fix
-------------

The first try stopped in detailed routing with DRT-1010, as before. The
legalizer had moved placed cells under their routed wires, which left
short diagonal segments. Every cell that was placed before the repair and
kept its size is now locked around ``detailed_placement``, so only new and
resized cells move. The router then finished with no violation, and the
repair closed timing at once::

    route_repair: routed, setup WNS -0.069 ns, TNS -0.45 ns, hold WNS -0.220 ns
    [INFO RSZ-0038] Inserted 222 buffers in 321 nets.
    [INFO RSZ-0032] Inserted 205 hold buffers.
    route_repair: 1091 nets routed again
    figures: period_ns=8.695 setup_slack_ns=0.26042 hold_slack_ns=0.027177

The flow's own reading of the extracted database matched sign-off's to the
picosecond (-0.069 ns and -0.220 ns), so the stage repairs against the
sign-off figures themselves.

Slew did not close. Sign-off then showed SRAM inputs far over their own
0.595 ns limit (``u_llr_ram2.u_macro/B_MEN`` at 2.26 ns) and SRAM outputs
over 64 fF. Two causes were found in the database. Synthesis merged the
equal port-B registers of the four LLR banks, so one register drives
banks in both fields across the die. The repair's long-wire buffers were
often ``sg13g2_buf_1``, chosen on estimated wires that were far shorter
than the detours that the router then took (a buf_1 at 460 um from
``u_llr_ram1`` drove 2.1 ns into its pin). The stage now puts a buffer of
its own beside every SRAM pin that misses a limit, keeps buf_1 out of the
slew repair, estimates new nets at 1.3 times the platform's wire RC, and
runs twice, each round on a fresh extraction.

The table below gives sign-off's figures after each try.

=================================  ========  ========  ========  =========
Figure                             routed    round 1   round 1   round 2
                                             (plain)   (pins)    (pins)
=================================  ========  ========  ========  =========
setup WNS, slow (ns)               -0.069    +0.260    +0.274    +0.274
hold WNS, worst corner (ns)        -0.220    +0.027    +0.026    +0.031
slew misses, slow (pins)           426       100       72        20
worst slew, slow (ns)              2.99      2.26      2.34      1.29
capacitance misses, slow (pins)    51        11        4         0
clock slew, typical (ps)           351       356       354       354
=================================  ========  ========  ========  =========

A second round without the pin buffers, on the plain first round, left 72
slew misses (worst 2.10 ns) and the same 11 load misses, so the rounds
alone did not converge.

Open points
-----------

After two rounds 20 pins remain a little over 1.2 ns (worst 1.29 ns, on
long nets into output and placement buffers). The clock slew miss at the typical corner is not
touched by the repair: six clock pins of one leaf net near
``u_engine0.u_metric_port`` stay at 354 ps against 150 ps. The try
databases were scratch copies and were not signed off in full. The rounds
in the make chain run on the frozen netlist's own routed database
(record 10).
