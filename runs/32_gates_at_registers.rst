Base and ECO revisions with the clock gates at their registers
==============================================================

Record 30's base passed sign-off but not its own SRAM advance check, and
the ECO revision on it failed sign-off's electrical check on the net from
engine 2's forward clock gate to its branch root buffer. Commits d419e31
and 386c7c5 changed the tree stage for that: clock gates go to the centre
of their registers before the trees are built, each gated branch's root
buffer goes beside its gate after them, the base's SRAM branches are built
for 0.95 ns of advance and trimmed in up to three rounds towards 0.90 to
1.00 ns on the estimate (specification, sections 6 and 7.3). This record
is the base and the ECO revision rebuilt with those changes, and a trial
of the tree stage that followed from them. Neither revision is signed off.

The run
-------

The machine had been replaced and its build folders were empty.
``git clone`` of the project at commit 386c7c5 into
``/var/cache/dill-det/r1``, an empty build folder, and ``make final`` from
18:56 on 2026-12-26, beside the derivative's run of record 33 in a second
clone. The flow used 8 threads. Stage times and the flow's own timing::

    stage synth: done in 50 s
    stage gplace: done in 129 s
    stage place: done in 64 s
    stage cts: done in 190 s
    report: 5_cts slow (placement) setup WNS 0.547 ns TNS 0.00 ns, hold WNS 0.017 ns TNS 0.00 ns
    report: 5_cts fast (placement) setup WNS 3.395 ns TNS 0.00 ns, hold WNS 0.027 ns TNS 0.00 ns
    stage grt: done in 815 s
    report: 6_grt slow (global_routing) setup WNS 0.162 ns TNS 0.00 ns, hold WNS 0.147 ns TNS 0.00 ns
    report: 6_grt fast (global_routing) setup WNS 3.324 ns TNS 0.00 ns, hold WNS 0.002 ns TNS 0.00 ns
    stage route: done in 3118 s
    stage repair_1: done in 1274 s
    stage repair: done in 802 s
    report: 8_final slow (extracted) setup WNS 0.632 ns TNS 0.00 ns, hold WNS 0.043 ns TNS 0.00 ns
    report: 8_final fast (extracted) setup WNS 3.510 ns TNS 0.00 ns, hold WNS 0.020 ns TNS 0.00 ns

The synthesized netlist was record 30's (76,992 cells). The tree stage
moved 40 clock gates to the centres of their registers and 5 root buffers
to their gates, and after three trim rounds the estimate put the SRAM
advance at 0.878 to 1.044 ns. Global route had no overflow (22.34% of the
resources used). The routed repair added 1 and then 51 SRAM pin buffers,
and the loop's three rounds found nothing to mend::

    route_repair: repaired, estimated wires, setup WNS 0.329 ns, TNS 0.00 ns, hold WNS 0.040 ns
    eco: start, setup WNS 0.230 ns, TNS 0.00 ns, hold WNS 0.040 ns, TNS 0.000 ns, 0 slew violations
    slew_count: loop_3.odb core pins over 0.8 ns 390, over 0.9 ns 8, over 1.0 ns 4, over 1.2 ns 0, worst 1.060 ns

.. image:: route_base_gates.png
   :alt: routed layout of the base of this record

The picture is ``flow/lib/write_picture.sh`` on the final database.
Digests of the final views: ``8_final.odb``
``556ec604b73d018fe79175cec13d5c4b``, ``8_final.v``
``200065e868ed48370445f318c6e83881``, ``8_final.def``
``c920fcc92cd8c117c77059c59b3f0ab6``, GDS digest
``3da47c575ad33097b0415efaacffb8fb``.

Own checks
----------

``make -k own-checks`` on the same database passed every check, each
with its failing run: four-state reset on the RTL and on the netlist,
floorplan, clock check at both corners, scan shift, unit equivalence and
clock-gate rules. The clock check::

    clock clk        slow: 10529 registers, insertion 2.108 / 2.495 / 3.110 ns (min / mean / max), skew 1.002 ns
    sram  advance slow: 0.888 to 1.180 ns over 24 clock pins
    sram  input hold slow: worst slack 0.043 ns at u_engine0.u_alpha_ram.u_macro/A_DIN[25]
    clock clk        fast: 10529 registers, insertion 0.994 / 1.167 / 1.585 ns (min / mean / max), skew 0.591 ns
    sram  advance fast: 0.363 to 0.526 ns over 24 clock pins

The advance lies inside the specification's 0.75 to 1.25 ns at slow (record
30: 1.114 to 1.275 ns). Against the tree stage's estimate each SRAM's
extracted advance came out 0.004 to 0.178 ns higher. The register spread
at slow fell from 1.194 to 1.002 ns.

Sign-off run
------------

``signoff run signoff/dill_det.toml -j 6 --record`` from 21:05::

    FAIL  electrical   17 of 19 items passed, 389 s
    FAIL  clocks       15 of 16 items passed, 598 s
    PASS  drc          3 of 3 items passed, 3980 s
    SIGNOFF FAIL dill_det (not signed off): 27 passed; failed: clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

The 27 other checks passed, among them lock, bench, equiv, slack, corners,
routing, lvs, gatesim, ir, rtl, mutants and DRC (no marker). The failed
items::

    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_engine1.u_metric_port.u_odd.u_macro/A_DOUT[52] 64.68 fF (at most 64)
    fail port_skew/func/slow_1p08V_125C/clk: 0.65553 ns (at most 0.5), u_engine0.u_metric_port.pending_data[5]$_DFFE_PP_/CLK at 3.217, mean 2.562; 1 of 164 port registers over

Figures of the run: setup slack +0.230 ns (slow), hold slack +0.040 ns
(fast, 0.04 ns of uncertainty), clock-pin slew 71.8 ps at typical, clock
skew 1.103 ns, IR drop 0.81 mV (0.067%), 96,507 placed cells, no DRC
marker, 27 of 30 mutants and 17 of 20 in control logic. Since the revision
is not signed off, they do not replace the base's rows of
``runs/signoff.csv``.

The SRAM output. ``A_DOUT[52]`` of engine 1's odd metric-port SRAM drives
a long wire to its capture register. The flow's extraction of the final
database reads 58.1 fF on that net, under the macro's 64 fF, so the
routed repair, which buffers the SRAM pins that miss a limit on the flow's
extraction, left it. Sign-off reads its maximum RC as the nominal
capacitance times 1.12 (a note of its parasitics check), which gives
64.68 fF. The repair's SRAM pin check needs that factor or a margin.

The port register. ``pending_data[5]`` of engine 0's metric port is the
last flop of scan chain 4 and drives ``scan_out[4]``. It sits in the
channel between engine 0's two metric-port SRAMs on the west edge, with
the other metric-port registers there. Their six leaf buffers hang on one
branch net, ``clknet_6_5_0_clk_regs``, whose driver stands at (145, 790)
um, below engine 1's odd metric-port SRAM: the net runs round two SRAMs,
which reach x = 795 um, and carries 0.38 pF of wire. Its leaf buffer
``clkbuf_leaf_62_clk_regs`` takes 0.577 ns at slow. ``make port-skew``
(commit 6601bcd, ``flow/lib/port_skew.tcl``) lists the clk registers on
port paths and their arrival; on this database it names the same register
as the latest, 0.659 ns over the mean of its 167 registers on the global
route's estimate and 0.609 ns over it on the final extraction, so the item
can be judged at global route.

ECO revision
------------

``make eco`` on the base's database, in the same clone from 21:05, with 4
threads::

    eco: start, setup WNS 0.230 ns, TNS 0.00 ns, hold WNS 0.020 ns, TNS 0.000 ns, 10 slew violations
    eco: 97 cells added or resized for transition
    eco: net u_engine2.forward_clock is left as it is: not a signal net with one cell driver
    eco: 233 nets routed again
    eco: start, setup WNS 0.231 ns, TNS 0.00 ns, hold WNS 0.018 ns, TNS 0.000 ns, 8 slew violations
    eco: 7 cells added or resized for hold, 0 placed by the repair and 0 legalized inside a loop box
    eco: 31 nets routed again
    eco: start, setup WNS 0.231 ns, TNS 0.00 ns, hold WNS 0.020 ns, TNS 0.000 ns, 3 slew violations
    eco: 2 nets routed again

The rounds again left ``u_engine2.forward_clock``. In the base the gate
stands at (2485, 1531) um and the branch's root buffer at (2473, 1247)
um, 283 um apart, with engine 2's alpha and even metric-port SRAMs
between them, though the tree stage had printed ``root
clkbuf_0_u_engine2.forward_clock moved 136 um to its gate``: the root was
set down on the gate's place, and after the legalization that followed
the two stood on either side of the SRAMs. The ECO's fill and GDS
followed. Its full
sign-off run was stopped as it started, since the frozen tree keeps that
net; ``signoff run signoff/dill_det_eco.toml --only electrical,clocks``
ran instead, with its own output folder::

    FAIL  electrical   11 of 19 items passed, 167 s
    FAIL  clocks       15 of 16 items passed, 282 s

    fail slew/func/slow_1p08V_125C: 3 pins over; worst clkbuf_0_u_engine2.forward_clock/A 1.058 ns (at most 0.9), u_engine2.u_forward_gate.u_cell/GCLK 1.054 ns (at most 0.9)
    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_engine1.u_metric_port.u_odd.u_macro/A_DOUT[52] 64.7 fF (at most 64)
    fail slew/func/typ_1p20V_25C: 1 pins over; worst u_llr_ram0.u_macro/A_BIST_BM[1] 0.4778 ns (at most 0.476)
    fail slew/func/fast_1p32V_m40C: 1 pins over; worst u_llr_ram0.u_macro/A_BIST_BM[1] 0.3928 ns (at most 0.38)
    fail port_skew/func/slow_1p08V_125C/clk: 0.65223 ns (at most 0.5), u_engine0.u_metric_port.pending_data[5]$_DFFE_PP_/CLK at 3.213, mean 2.561; 1 of 164 port registers over

The shift mode failed the same slew and capacitance items. The BIST pin
of ``u_llr_ram0`` is over its limit at typical and fast in the ECO. In the
base's run it was already the worst pin at slow and typical, under its
limits (0.5924 ns against 0.5952 ns at slow, 0.4641 ns against 0.476 ns at
typical); what the ECO's rounds changed on its net was not traced. The ECO's budget checks passed,
with their failing run failing on every check::

    eco_check: cells   96507 standard cells in the base, 93 added, 0 removed, 32 resized, 0 moved: 125 touched (0.13%, at most 3860)
    eco_check: hold    1854 hold buffers, 30275.1 um2 of 1563971.1 um2 (1.94%, at most 10%); the ECO added 7, 114.3 um2
    check_eco: passed
    check_eco_fault: every check fails on the damaged copy, as it must

``make -k handoff handoff-check handoff-check-fault REVISION="base eco"``
built the hand-off views of both, and the port check passed on both, its
corrupted copies failing::

    check_ports: PASS, 156 port bits in build/handoff/base
    check_ports: PASS, 156 port bits in build/handoff/eco
    handoff fault: every corrupted copy fails, as it must

Trial: moved cells held in place
--------------------------------

Commit d223edd lets a block hold its moved gates and root buffers: each
goes to the nearest point of a row with room for it and stays FIRM while
``detailed_placement`` moves the cells around it; the base sets it. In a
third clone with this record's placement (stages up to ``place`` copied,
their hashes equal), the tree and global route stages ran again (246 s and
782 s)::

    report: 5_cts slow (placement) setup WNS 0.491 ns TNS 0.00 ns, hold WNS 0.003 ns TNS 0.00 ns
    report: 6_grt slow (global_routing) setup WNS 0.164 ns TNS 0.00 ns, hold WNS 0.104 ns TNS 0.00 ns
    report: 6_grt fast (global_routing) setup WNS 3.341 ns TNS 0.00 ns, hold WNS -0.002 ns TNS -0.00 ns

Engine 2's forward gate was held 131 um from its target (the centre of its
registers' box lies on engine 2's alpha SRAM), and its root buffer stood
28.6 um from it after the tree stage. Every root stood within 50 um of its gate except
engine 2's training root at 51 um, which the stage does not move. On the
global route's estimate the gate's output slew at slow was 0.158 ns,
against 0.674 ns on this record's base at the same stage (0.95 ns on the
base's final extraction). Global route had no overflow. The own clock
check on the global route's estimate read an SRAM advance of 1.042 to
1.319 ns at slow, against 0.995 to 1.264 ns for this record's base at the
same stage, whose extracted advance came out 0.888 to 1.180 ns. ``make
port-skew`` on the trial named the same register, 0.737 ns over the mean:
holding the gates does not move it. The trial was not routed.

What is open
------------

Neither revision is signed off, and ``signoff/pending`` lists the base's
two items and the ECO's net. The base needs three changes before its next
layout: the routed repair's SRAM pin check with sign-off's 1.12 factor on
capacitance, a clock feed for the west channel between engine 0's two
metric-port SRAMs that does not run round them (or another way to bring
scan chain 4's last flop to the port registers' mean), judged at global
route with ``make port-skew``, and the held gates of commit d223edd. The
ECO revision then runs again on the new base.
