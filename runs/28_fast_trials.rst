Speed grade, first trials: clock tree, RTL and the flow at 7.692 ns
===================================================================

Five trials of the grade ran in the production die with the grade's SDC
and settings (``flow/dill_det_fast/``, 8 threads), each from synthesis:

1. ``build/dill_det_fast``, kept as ``build/fast_trial1``: release 1.0's
   RTL and netlist (the grade's synthesis gave release 1.0's netlist, MD5
   4fb086f0, since the ABC script takes no delay target), the release
   tree settings with the grade's SRAM advance (1.10 ns, trimmed to 0.98
   to 1.20 ns).
2. ``build/fast_trial2``: the grade's RTL of commit 4dd7537 (ACS units,
   backward recursion, metric port, stream buffers and sample FIFO of
   ``rtl/fast/``), tree as trial 1.
3. ``build/fast_trial3``: trial 2's RTL with the balanced tree: buffers
   200 um apart and ``flow/lib/clock_balance.tcl`` after the tree (commit
   b5a5935).
4. ``build/fast_trial4``: release 1.0's RTL with the grade's sample FIFO
   (record 29), balanced tree.
5. ``build/dill_det_fast``: the grade as committed in 6a88094, release
   1.0's RTL with the grade's sample FIFO and the tree of trial 1.

Clock tree on release 1.0's placement
-------------------------------------

Before the trials, the tree stage alone ran on release 1.0's placed
database of record 26 (``4_place``, 4 threads), stock and with the
balancing, and ``flow/lib/clock_latency.tcl`` read both at slow on
placement estimates::

    clk, all registers: 10529, late mean 2.703, min 2.277, max 2.994, spread 0.718 ns   (stock)
    clk, all registers: 10529, late mean 2.463, min 2.332, max 2.590, spread 0.258 ns   (balanced)

The balancing delays each early gated branch with sg13g2_buf_8 cells
ahead of its gate, or moves a late gate up one tree net, until every
branch mean lies within 0.06 ns of the ungated registers'. Branch means
came within 2.411 to 2.502 ns (stock 2.336 to 2.892), the register tree
fell from 20 to 15 levels, and the spread at fast from 0.381 to
0.176 ns. The remaining 0.25 ns lies inside the ungated tree itself.
Buffer distances of 250 um and more left gated roots with 10 to 32
loads, over the fanout limit. On release 1.0's paths the worst
``metric_port`` skew fell from -0.684 to -0.346 ns, while the decoder
ports lost 0.16 ns and the SRAM inputs 0.05 ns, since the late
``llr_exchange`` branches that had favoured the ports came to the mean.

Trials
------

Setup WNS at slow at each stage. Placement and the tree stage use
placement estimates, global route its own, and the route and repair rows
sign-off's extraction of the database named. Hold is at fast.

.. table:: Trials at 7.692 ns (ns)

   ================================  ===========  ===========  ===========  ===========  ===========
   Stage                             Trial 1      Trial 2      Trial 3      Trial 4      Trial 5
   ================================  ===========  ===========  ===========  ===========  ===========
   RTL                               release 1.0  grade        grade        FIFO only    FIFO only
   tree                              stock        stock        balanced     balanced     stock
   detailed placement (no tree)      +0.179                                              +0.087
   tree stage, after repair          +0.460       +0.711       +0.629       +0.332       +0.346
   global route, before repair       -0.167       +0.380       +0.400       -0.333       -0.384
   global route, after repair        +0.235       +0.356       +0.129       +0.230       +0.084
   detailed route (``7_route``)      -0.202       +0.382       stopped      stopped      +0.058
   first repair (``7_repair_1``)     +0.037                                              +0.084
   sign-off, setup                   +0.260                                              +0.085
   sign-off, hold (0.06 ns)          +0.041                                              +0.040
   ================================  ===========  ===========  ===========  ===========  ===========

Trial 2's repair stages read their extraction through the grade's
sign-off configuration, whose files name ``build/dill_det_fast``, so in
its own folder they read trial 1's routed database, and its figures after
routing were discarded. Its routed database was extracted again through
a copy of the configuration naming its folder (``--only
parasitics,slack -D final=7_route``): setup +0.382 ns, and hold
-0.027 ns at fast on 5 endpoints before any repair after routing. Trial
2 was not taken further.

Trial 2's RTL is that of commit 4dd7537: ACS units that normalize both
candidates of each phase against both of phase 0 beside the compares,
proved equal to the released ones by SAT, a backward recursion that tests
the step first, and a metric port with per-stream return flags and kept
per-lane select copies beside stream buffers that write on push alone,
proved cycle-equivalent at their ports by PDR. In unit timing without
wires the loops were 0.77 to 0.95 ns shorter, for 71,000 um2 more ACS
area, and the metric port's return decode left the stream buffer class
(+3.88 to +5.97 ns before placement). The FIFO-only RTL is release
1.0's with the sample FIFO of record 29.

Trial 1 ran to sign-off's timing checks (``signoff run ... --only
parasitics,slack,clocks,electrical``) on its final database::

    PASS  electrical   19 of 19 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    figures: period_ns=7.692 setup_slack_ns=0.25988 hold_slack_ns=0.040995

Its worst path by class on the same extraction::

    class forward loops          slow slack   0.375 ns
    class backward loops         slow slack   0.454 ns
    class training loops         slow slack   0.503 ns
    class metric stream buffers  slow slack   0.306 ns, u_engine3.u_metric_port.issue_valid[1] -> u_engine3.u_training_metric_buffer.entry[0][28]
    class SRAM read              slow slack   1.206 ns
    class SRAM inputs            slow slack   0.260 ns, u_engine0.u_metric_port.return_stream[0] -> u_engine0.u_alpha_ram.u_macro/B_MEN
    class input ports            slow slack   0.758 ns, ext_ready -> u_llr_exchange.read_block[5]
    class output ports           slow slack   1.793 ns

The own clock check on that extraction passed at both corners with the
per-macro windows: registers at 2.325 to 3.154 ns at slow (0.829 ns of
spread, mean 2.632 ns) and 1.048 to 1.460 ns at fast, SRAM advance 1.079
to 1.362 ns at slow and 0.436 to 0.585 ns at fast, worst SRAM input hold
+0.090 ns at fast. The loop left no core pin over 0.8 ns (7 before it,
worst 0.950 ns).

Calibration
-----------

On trial 1, setup slack fell by 0.63 ns from the tree stage on placement
estimates to global route before repair, and the flow's own final report
(OpenROAD's extraction) read +0.599 ns where sign-off read +0.260 ns on
the same database, 0.339 ns apart (0.348 ns in record 25). The repair
rounds after routing and the final loop read sign-off's extraction, and
the loop's last round started at +0.260 ns, equal to sign-off's figure.
Decisions are therefore taken on sign-off's extraction, or at global
route with 0.6 ns allowed for the tree's estimate.

Balanced tree
-------------

The balancing narrowed the register spread at global route (trial 3
0.848 ns against trial 2's 1.071, trial 4 0.615 ns against trial 1's
0.794 in its first run) but gave no setup slack at global route, and it
cost trial 4 0.17 ns before repair. On trial 4 the own clock check at
global route failed twice: a gate moved up the tree left
``clknet_0_clk_regs`` with 10 loads, over the fanout limit of 8, and
engine 3's ``alpha_ram`` reached 1.427 ns of advance, over its 1.38 ns
window. Trials 3 and 4 were stopped, and the balancing is not used.

Trial 5, the grade as committed, ran through the final loop and fill,
and sign-off's timing, clock and electrical checks read its final
database (``signoff run signoff/dill_det_fast.toml --only
parasitics,slack,clocks,electrical``): setup +0.085 ns, hold +0.040 ns at fast
with 0.06 ns. Its netlist differs from trial 1's by the FIFO's four
pointer registers, and its placement came out 0.15 ns worse at global
route, which the repair rounds on sign-off's extraction held to a smaller
margin than trial 1's. The loop found 10 core pins over 0.8 ns before it
(one over 0.9 ns, worst 0.960 ns) and left 9 over 0.8 ns and none over
0.9 ns (worst 0.900 ns); the nine are not yet named with their causes.
Sign-off's electrical check passed. MD5 of trial 5's ``8_final.odb`` is
d0d9ad3f, of its ``1_synth.v`` ccb6646c.

Decision
--------

Release 1.0's RTL met every path class at 7.692 ns on sign-off's
extraction with the flow's repair alone (trial 1), so the grade takes
none of trial 2's RTL changes, whose files stand in commit 4dd7537. The
grade's only RTL change is the sample FIFO's read pointer register that
the testbench needs (record 29), with the stock tree and the grade's SRAM
advance. The tree's skew that is not deliberate (0.83 ns of register
spread at slow on trial 1) stays, and is listed as open. Trial 5, built
so, passed sign-off's timing, clock and electrical checks at 7.692 ns
with +0.085 ns of setup slack. No full sign-off run, own check or
hand-off of the grade's database has run yet.
