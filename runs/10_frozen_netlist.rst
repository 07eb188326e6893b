Frozen netlist to routed GDS and sign-off
=========================================

The RTL was frozen at commit 7f1381c, and the whole flow was run from
synthesis to GDS at the flow of commit d0fbcb6 (8 threads), then the
whole ``signoff run signoff/dill_det.toml`` and the project's own checks
on 8_final. The outline that 52% starting utilization gives on this
netlist is derived in the specification (section 5.1): die 3,057.60 x
1,912.68 um (5,848,210 um2), core 3,037.44 x 1,890.00 um (5,740,762 um2),
51.9% starting utilization.

Changes from the first routed run
---------------------------------

- RTL: the branch sums, products, FIFO words and extrinsic block buffers
  are packed arrays, so that Yosys no longer folds them into memories.
- Floorplan: the keep-out beside every SRAM is 2.40 um, against the 163
  NW.b1 markers at 1.92 um.
- Clock tree: an SRAM branch whose advance falls outside 0.85 to 1.15 ns
  is moved to a better tree net (``clock: trim`` lines in cts.log).
- Global route: timing repair only. repair_design on global-routing
  parasitics legalized after every move, about 20 buffers a minute, and
  that run was stopped after 25 minutes.
- Repair stage: two rounds on sign-off's own extraction, with SRAM pin
  buffers (record 09).

The flow's lines at each stage::

    report: 5_cts slow (placement) setup WNS 0.548 ns TNS 0.00 ns, hold WNS 0.045 ns TNS 0.00 ns
    global_route: routed wires, setup WNS 0.152 ns, TNS 0.00 ns, hold WNS -0.181 ns
    [INFO RSZ-0032] Inserted 175 hold buffers.
    global_route: after repair, setup WNS 0.152 ns, TNS 0.00 ns, hold WNS 0.049 ns
    stage route: done in 2615 s
    route_repair: routed, setup WNS 0.100 ns, TNS 0.00 ns, hold WNS -0.032 ns       (round 1)
    route_repair: 110 SRAM pin buffers
    [INFO RSZ-0038] Inserted 205 buffers in 233 nets.
    route_repair: routed, setup WNS 0.242 ns, TNS 0.00 ns, hold WNS 0.032 ns        (round 2)
    [INFO RSZ-0034] Found 30 slew violations.
    report: 8_final slow (extracted) setup WNS 0.632 ns TNS 0.00 ns, hold WNS 0.134 ns TNS 0.00 ns
    report: 8_final fast (extracted) setup WNS 3.319 ns TNS 0.00 ns, hold WNS 0.003 ns TNS 0.00 ns

The route_repair lines are read with sign-off's extraction and the 8_final
report lines with the flow's own nominal extraction.

Sign-off
--------

The table below compares the first routed sign-off (record 08) with this
run.

=====================================  =========================  =========================
Figure                                 first routed (a5688c6)     frozen netlist (d0fbcb6)
=====================================  =========================  =========================
setup WNS, slow (ns)                   -0.069 (8 endpoints)       +0.243
hold WNS, worst corner (ns)            -0.220                     +0.032 (fast)
slew misses, slow                      426 (worst 2.99 ns)        26 (worst 1.344 ns)
capacitance misses, slow               51                         0
clock slew, typical                    351 ps on 7 pins           518 ps on 7 pins
rtl, registers that differ             762 of 10,702              697 of 10,745
DRC markers (kit deck)                 164                        1 (pSD.k)
=====================================  =========================  =========================

The whole run ended in SIGNOFF FAIL (24 passed; failed: drc, slack,
electrical, record; open: rtl, clocks). Slack and electrical failed only
on pending rows of the first run that nothing failed under any more (setup,
hold, capacitance), drc on one pSD.k marker and on the NW.b1 row, which
the wider keep-out cleared, and record on ``runs/signoff.csv``, which still
held the first run's figures. The rows were removed, the pSD.k row
updated, the CSV rewritten with this run's figures, and ``signoff run
--only record,slack,electrical,clocks`` on the same database then gave
record and slack PASS and electrical and clocks OPEN. The whole run was
not repeated.

The DRC marker::

    fail rule/pSD.k: 1 of 'Min. pSD area (µm²) = 0.25' at (3047.28, 1666.98) in dill_det

lies on FILLER_437_6327, a fill_1 on the last site of a row at the east
core edge, just under the keep-out of ``u_llr_ram2``. The first run's
marker was on a fill_1 in the same kind of place beside
``u_engine3.u_alpha_ram``. A lone fill_1 at such a row end most likely
leaves a pSD area under the minimum. It is not fixed.

Every other check passes: lock, design, bench, coverage, mutants,
gatesim, size, equiv, structure, crossings, placement, macros, grid,
routing, antenna, parasitics, corners, power, ir, lvs, sdc, constrained,
exceptions and goals.

::

    FAIL  electrical   slew/func/slow_1p08V_125C: 26 pins over; worst place23650/A 1.344 ns (at most 1.2)
    OPEN  clocks       slew/func/typ_1p20V_25C: 517.92 ps (at most 150), u_engine3.u_alpha_ram.b_dout[2]$_DFF_P_/CLK; 7 of 10747 pins over
    OPEN  rtl          registers: 697 of 10745 registers' next states differ from the RTL: u_llr_exchange.ext_buffer[0], ...

The remaining slew misses are at most 0.144 ns over the limit, on the
engines' ``pending_data`` nets and on placement buffers. The repair's 10%
slew margin, taken on estimated wires, did not cover their rerouted
length, and a third round or a wider margin was not tried. The clock miss is one leaf
of capture registers beside ``u_engine3.u_alpha_ram``, which the repair
stage does not touch. In the rtl check the packed arrays paired the branch
sums again, but the extrinsic block buffer still differs in all 384 bits
and the sample FIFO's registers stay unmatched. The RTL has registers
there that synthesis merged (the sign bits of bounded sums, the top bits
of the Gray and binary counts), and sign-off reports the registers fed by
them as unmatched. The cause of the block buffer's difference is not
traced. Equiv (final netlist against synthesis) and gate-level simulation
of all twelve bench runs on both netlists pass.

Own checks
----------

Scan shift through all nine chains passes on the final netlist, and its
cut-chain run fails as it must. The four-state reset check passes on the
RTL and on the final netlist, and fails without a reset. The floorplan
check passes (51.95% utilization, outline ratio 1.599), and fails on a
moved pin. The clock check fails at the slow corner::

    clock clk        slow: 10529 registers, insertion 2.017 / 2.514 / 3.163 ns (min / mean / max), skew 1.146 ns
    sram  advance slow: 1.034 to 1.388 ns over 24 clock pins
    sram  input hold slow: worst slack 0.197 ns at u_engine2.u_alpha_ram.u_macro/A_DIN[25]
    check_clocks: 6 failures
    sram  advance fast: 0.445 to 0.592 ns over 24 clock pins
    sram  input hold fast: worst slack 0.073 ns at u_engine2.u_alpha_ram.u_macro/A_DIN[25]
    check_clocks: fast passed

The trim had brought every advance into 0.86 to 1.14 ns on estimated wires,
but the routed register tree came out 0.44 ns faster than its estimate
(mean 2.514 ns against 2.950 ns), so six SRAM pins of engines 1 and 3 are
early by up to 1.388 ns. SRAM input hold is met at both corners. The fast
corner was run by hand, since the make target stops at the first failing
corner.

Not run or not checked
----------------------

The stricter antenna deck of the kit was not run. No third repair round
was tried.

.. image:: route_frozen.png
   :width: 600
