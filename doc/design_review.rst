..
   ==========================================================================
   design_review.rst : review findings on the plan and their cover
   ==========================================================================

############################
dill_det design review table
############################

1. Findings
===========

The plan was reviewed before design work by reviewers who had no part in
it and worked concrete cases through it. Each row below gives the failing
case, its severity, the fix that the specification carries and the test or
run that covers it. Testbench runs are named by their plusargs.

.. table:: Review findings

   ====  ==========================================  ========  ==========================================  =====================================
   Item  Failing case                                Severity  Fix                                         Covered by
   ====  ==========================================  ========  ==========================================  =====================================
   R1    A fixed one-in-three rotation of metric     serious   Reads served on demand from both            ``test=windows``: each pass exactly
         reads starves the descending recursions               ``cm_ram`` macros through three-word        512 + W + 16 cycles at W = 16, 64, 96;
         by 11 to 13 cycles a pass at W = 64, more             stream buffers, writes only in free         ``test=workload``: ``pass_cycles``;
         at W = 16, and the pass exceeds 640 at                cycles. A window costs (W+2)/3 words        the engine's no-stall assertion
         large W.                                              per stream.
   R2    Boundary metrics from "the previous pass"   serious   Boundary metrics held per in-flight slot    ``test=channels``: two interleaved
         come from the other codeword, since passes            and zeroed when a codeword takes the        codewords with different settings,
         alternate between two codewords.                      slot.                                       bit-exact against the model
   R3    A window range of 16 to 128 breaks the      serious   W limited to 16 to 96, other values         ``test=windows`` (W = 97 rejected),
         640-cycle pass (512 + 128 + 16 = 656).                rejected with ``status_cfg_err``.           ``test=config`` (every boundary)
   R4    Crossing constraints wrong and              serious   ``set_max_delay -ignore_clock_latency``     sign-off crossings and constrained
         incomplete: the read pointer bounded at               with ``set_false_path -hold``, pointers     checks; ``test=fifo``: back-to-back
         12.5 ns can be captured between two                   at 8.0 ns, FIFO words at one core           reads near full
         updates and overwrite an unread entry.                period.
   R5    A sample reset clearing core-side write     serious   In the core domain the sample reset is a    ``test=sample_reset``: reset in each
         flops asynchronously can leave a valid                synchronous clear from its synchronizer,    cycle of a metric write with two
         write with a half-cleared address inside             and metric writes are qualified by a        codewords in flight
         a codeword in flight.                                 registered receive enable.
   R6    A core reset in mid-stream misframes the    serious   The decoder shares ``rst_n``; no transfer   ``test=core_reset``: reset at beat 100
         decoder, and stale a-priori beats are                 during reset; stale or wrong-tag beats      of each direction, access in the
         accepted after release.                               are discarded and flagged.                  first cycle after release
   R7    Decoder turnaround and slot release         serious   Metric slot freed at the end of the final   ``test=workload`` with the decoder at
         budgeted with no margin drop a frame at               pass; decoder turnaround at most 300        300 cycles: no drop, throughput at
         the longest pass.                                     cycles.                                     least 40 Mb/s
   R8    A 0.6 ns SRAM clock advance leaves about    serious   SRAM clock pins advanced about 1.0 ns at    routed timing: SRAM input hold slack
         1,056 SRAM inputs needing hold buffers                the slow corner, set from the Liberty       at slow and fast, ECO counts
         and spends most of the ECO's allowance.               hold tables.
   ====  ==========================================  ========  ==========================================  =====================================

2. Second review
================

A second reading of the plan against the requirements raised the cases
below.

.. table:: Second review

   ====  ==========================================  ========  ==========================================  =====================================
   Item  Failing case                                Severity  Fix                                         Covered by
   ====  ==========================================  ========  ==========================================  =====================================
   S1    A decoder that holds one codeword meets     serious   The interface requires the decoder to       ``test=workload``: its decoder model
         the 300-cycle turnaround but is busy 812              accept the next codeword's extrinsic        holds two codewords and flags a third
         cycles a pass (256 in, 300, 256 out)                  stream while it returns the current one.    stream; ``throughput_mbps``
         against 736, so passes start every 812
         cycles (36.3 Mb/s) and slots overflow.
   S2    ``apr_ready`` high only for the awaited     serious   ``apr_ready`` from registered state only,   ``test=backpressure``: a beat with the
         tag blocks the discard of a wrong-tag                 high while a slot awaits beats and the      wrong tag is discarded and flagged,
         beat, so the exchange hangs, and its                  buffer has room. Wrong-tag beats are        and the stream then completes
         same-cycle dependence on ``apr_tag``                  taken, discarded and flagged.
         leaves 1.4 ns from pin to pin.
   ====  ==========================================  ========  ==========================================  =====================================
