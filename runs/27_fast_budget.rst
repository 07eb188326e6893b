Speed grade, release 1.0's layout at 7.692 ns
=============================================

Before the grade's own runs, release 1.0's routed databases of record 26
(the clean rebuild, equal to record 20's) were read again on sign-off's
extraction: the base for the clock tree's latencies
(``flow/lib/clock_latency.tcl``, one session a corner, the base's SDC at
8.695 ns), and the ECO revision for the path classes and the SRAM windows
at 7.692 ns (``flow/lib/path_classes.tcl`` and the own clock check, with
the grade's SDC and settings). Nothing was built.

Clock latency by register group
-------------------------------

Rising clock arrival at the register clock pins at slow, late as at
launch. The gated branches spread from 2.33 to 3.22 ns by branch mean,
while the ungated registers sit late, at 2.91 ns.

.. table:: clk latency of release 1.0's base at slow (ns)

   ====================================  =========  ============  ==============  ================
   Group                                 Registers  Mean          Range           Largest branch
                                                                                  spread
   ====================================  =========  ============  ==============  ================
   ungated, 20 levels of sg13g2_buf_16   2,369      2.906         2.740 - 3.262   0.522
   ``u_forward_gate`` of four engines    1,644      2.33 - 3.22   2.246 - 3.508   0.382 (engine 3)
   ``u_training_gate`` of four engines   1,986      2.46 - 2.81                   0.433 (engine 3)
   ``u_backward_gate``,                  1,848,     2.56 - 2.79                   0.114
   ``u_extrinsic_gate``                  652
   ``llr_exchange`` gates (13)           864        2.54 - 2.75                   0.061
   ``pass_sequencer`` gates (13)         457        2.55 - 2.77                   0.065
   ``metric_unit``, ``control`` gates    709        2.56 - 2.57                   0.042
   all clk registers                     10,529     2.704         2.246 - 3.508   spread 1.262
   ``sample_clk``                        218        1.180         1.156 - 1.246   0.090
   ====================================  =========  ============  ==============  ================

At fast the clk registers spread from 1.002 to 1.567 ns (0.565 ns). The
SRAM clock pins arrive at 1.43 to 1.65 ns at slow, an advance of 1.00 to
1.21 ns on the mean (0.43 to 0.52 ns at fast). Each gate's clock pin sees
1.09 to 2.23 ns of insertion through 6 to 17 tree cells, and 2 to 9 more
lie below it. The tree holds 2,945 sg13g2_buf_16 (2,766 placed by the tree
builder, 58 delay buffers, 119 dummy loads), 116 sg13g2_buf_8 (16 SRAM
branch buffers, 100 dummy loads) and 480 dummy inverters.

Skew on the worst paths
-----------------------

Skew is the capture arrival (early, with the shared path's pessimism
given back) less the launch arrival (late). The worst path,
``u_engine0.u_metric_port.issue_valid[1]`` into
``u_engine0.u_forward_metric_buffer.entry[0][31]``, is launched at
2.768 ns and captured at 2.039 ns, with 7.342 ns of data path.

.. table:: Skew by path class at slow, base at 8.695 ns (ns)

   ==============================  =====  ======  ===================  ===========
   Class                           Paths  Mean    Mean without derate  Worst slack
   ==============================  =====  ======  ===================  ===========
   ``metric_port`` into stream     100    -0.701  -0.508               0.051
   buffers (the 100 worst paths)
   SRAM read                       20     +1.087  +1.320               2.219
   SRAM inputs                     20     -1.558  -1.482               1.250
   ports                           20     -0.146  +0.123               0.768
   recursion loops                 20     -0.072  -0.020               0.798
   other                           20     -0.145  -0.018               0.565
   ==============================  =====  ======  ===================  ===========

Only the SRAM advance is deliberate. It gives the SRAM reads 1.09 ns and
takes 1.56 ns from the SRAM inputs, whose worst slack was still 1.25 ns.
Of the 0.70 ns against the worst class, 0.51 ns is the imbalance between
the gated branches and the ungated registers, and 0.19 ns is the 5% derate
on about 2.3 ns of tree that launch and capture do not share. Some routed
tree wires are also slow for their span: ``clknet_6_43_0_clk_regs`` took
0.284 ns against 0.094 ns estimated at placement, and engine 3's forward
branch arrives 0.48 ns later after routing than at placement.

Path classes at 7.692 ns
------------------------

The ECO revision's layout with the grade's SDC, worst setup slack at slow
on sign-off's extraction::

    class forward loops          slow slack   0.215 ns, u_engine0.u_forward.alpha_data[3] -> u_engine0.u_forward.alpha_data[1]
    class backward loops         slow slack  -0.204 ns, u_engine2.u_backward.out_beta[2] -> u_engine2.u_backward.out_beta[1]
    class training loops         slow slack   0.385 ns, u_engine3.u_training.state[18] -> u_engine3.u_training.state[6]
    class metric stream buffers  slow slack  -0.945 ns, u_engine0.u_metric_port.issue_valid[1] -> u_engine0.u_forward_metric_buffer.entry[0][31]
    class SRAM read              slow slack   1.217 ns, u_llr_ram1.u_macro/A_DOUT[29] -> u_llr_ram1.a_dout[29]
    class SRAM inputs            slow slack   0.241 ns, u_engine3.u_metric_port.issue_valid[1] -> u_engine3.u_alpha_ram.u_macro/B_MEN
    class input ports            slow slack  -0.086 ns, ext_ready -> u_llr_exchange.ext_llr[17]
    class output ports           slow slack   1.738 ns, u_llr_exchange.ext_llr[38] -> ext_llr[38]
    class crossing bounds        slow slack   5.961 ns, u_sample_fifo.rd_gray[0] -> u_sample_fifo.u_rd_gray_sync.stage1[0]

(Register names are shortened by their cell suffix.) The layout falls
1.003 ns short of the grade on the stream buffer class, 0.2 ns on the
backward loops and 0.09 ns on the decoder's ``ext_ready``.

SRAM windows
------------

The own clock check on the same layout at both corners gave each macro's
advance, worst input setup, input hold and read setup slack, and
``flow/lib/sram_windows.py`` turned them into the windows of section 9.5
of the specification. The narrowest ends::

    u_engine2.u_alpha_ram.u_macro  slow  advance 1.120  setup 0.825  hold 0.158  read 1.910  window 0.97-1.90
    u_engine3.u_alpha_ram.u_macro  slow  advance 1.156  setup 0.241  hold 0.896  read 2.376  window 0.31-1.38
    u_engine0.u_alpha_ram.u_macro  fast  advance 0.460  setup 5.099  hold 0.045  read 5.501  window 0.42-5.31

Every window at slow contains 0.98 to 1.38 ns, which set the grade's tree
target (1.10 ns) and its trim (0.98 to 1.20 ns on estimated wires).
