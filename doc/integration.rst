..
   ==========================================================================
   integration.rst : what the chip provides to dill_det
   ==========================================================================

############################
dill_det integration notes
############################

1. Placement in the receiver
============================

One ``dill_det`` serves each receiver channel. It is delivered as a hard
block with GDS, LEF, Liberty, netlist, SPEF and SDC views. The front end
connects to its north-edge pins west of the centre, and the LDPC decoder
to those east of it, in the order of the interface document, section 7.

2. Clocks
=========

The chip provides the two clocks below, each driven at the block's pin by
a buffer no stronger than ``sg13g2_buf_8``.

.. table:: Clocks

   ==============  ============  ==============================================
   Clock           Frequency     Requirement
   ==============  ============  ==============================================
   ``clk``         115 MHz       shared with the decoder's exchange logic
   ``sample_clk``  80 MHz        from the front end, no phase relation to clk
   both            25 MHz        in scan shift, driven by the tester
   ==============  ============  ==============================================

The decoder's exchange registers must be clocked by the same ``clk`` tree
branch budget as the port delays assume: 3.5 ns outside the block in each
direction, counted from the block's mean clock arrival, which the block's
SDC gives.

3. Resets
=========

``rst_n`` and ``sample_rst_n`` are asserted asynchronously and may be
released at any time. Each must be held low for at least 16 ``sample_clk``
cycles (200 ns) with both clocks running, and both must be low at power-up
until the clocks run.

The decoder's exchange logic must share ``rst_n`` with the block. A core
reset abandons every stream in both directions, and only a decoder that is
reset with it starts its next stream from beat 0 with the block.

4. Test
=======

``test_mode`` bypasses the reset synchronizers, so the tester holds both
resets directly. ``scan_en`` selects shift and enables every clock gate.
The block has nine scan chains: ``scan_in[7:0]`` to ``scan_out[7:0]`` in the
``clk`` domain and ``scan_in[8]`` to ``scan_out[8]`` in the ``sample_clk``
domain. The tester budget is 10 ns on each scan port at 25 MHz.

5. Supplies
===========

The block's supply pins are vertical TopMetal1 stripes of ``VDD`` and
``VSS``. The SRAM array supply ``VDDARRAY!`` is joined to ``VDD`` inside
the block. TopMetal2 is left to the chip, which connects the stripes from
above. The static drop inside the block stays within 2% of each rail when
it is fed on every stripe.
