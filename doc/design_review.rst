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
         write with a half-cleared address inside              and metric writes are qualified by a        codewords in flight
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

3. Compact derivative
=====================

The derivative's part of the plan, section 8 of the specification, was
reviewed before its design work by a reader who had no part in it, with
release 1.0's documents and records for figures. No requirement was eased.
Release 1.0 keeps the outline rule of 52% starting utilization, and the
derivative's outline is its own locked limit. Each row below gives the
failing case, its severity, the fix that the specification carries and
the run or test that covers it.

.. table:: Compact derivative

   ====  ==========================================  ========  ==========================================  =====================================
   Item  Failing case                                Severity  Fix                                         Covered by
   ====  ==========================================  ========  ==========================================  =====================================
   D1    No outline smaller than release 1.0's can   serious   The 52% rule stays with release 1.0. The    record 21, floorplan and global route
         keep 52% starting utilization. At 52% a               derivative's outline is its own limit of    of the first trial; sign-off's goal
         4.58 mm2 core leaves 0.65 mm2 for cells,              85% of release 1.0's die, built at the      on ``die_area_um2``
         less than the scan flip-flops alone                   largest outline under it: 460 rows, 61.3%
         (0.68 mm2). A die of 80% of release 1.0's             starting utilization, about 53% end fill,
         fills its free rows to about 60% at the               channels of 33 and 29 rows.
         end, with channels of about 24 rows.
   D2    At the flow's 25% margin repair aims at     serious   Repair aims at 0.80 ns, detour nets are     sign-off's electrical check at 0.9 ns;
         0.675 ns and spends area. Release 1.0's               found at 0.8 ns at global route, and the    the slew count before and after the
         rounds aimed at 0.9 ns still left a pin               flow ends with the ECO revision's rounds    final rounds (records 24 and 25)
         at 1.110 ns on a net that detours round               until no core pin is over 0.9 ns.
         an SRAM strip, and a smaller outline does
         not shorten such detours.
   D3    An advance window of 0.75 to 1.25 ns at     serious   Window set at both corners with 0.06 ns     the own clock check at the derived
         slow fails SRAM input hold at 0.06 ns. A              and the 5% derate (0.95 to 1.40 ns slow,    window, with its fault run; SRAM
         tree at 0.75 ns slow gives about 0.33 ns              0.42 to 0.65 ns fast), trimmed on the       input hold slack at fast; loop setup
         at fast, about 0.05 ns short on release               extracted route. Every hold repair keeps    slack before and after each hold
         1.0's worst input, and its hold buffers               its cells out of the loop boxes.            repair (record 25)
         would land in channels beside the
         recursion loops.
   D4    The first overflow remedies do not fit.     serious   Remedies that fit the outline: density      records 21 to 23, placement and
         Four ``llr_ram`` banks on the south edge              set per region, shared units moved toward   global route of the trials
         need 2,761 um of core width against the               the spine centre, channel heights traded
         first draft's 2,716 um, and narrower                  within a group, and each metric port's
         channels remove tracks where the overflow             cells kept in their own channel.
         is.
   D5    Changing shared flow scripts for the        minor     Every changed setting is a per-block        the clean ``make signoff`` record,
         derivative (repair aims, the clock check's            setting, and the derivative has its own     base and ECO DEF and netlist sums
         fixed window) breaks release 1.0's                    SDC at 0.06 ns and 0.9 ns. Section 8        compared with release 1.0's (record 26)
         bit-for-bit rebuild, and the base SDC                 describes release 1.0 as placed.
         fixes 0.04 ns of hold uncertainty. The
         first draft placed release 1.0's shared
         units wrongly.
   ====  ==========================================  ========  ==========================================  =====================================

4. Speed grade
==============

The grade's part of the plan, section 9 of the specification, was read
against release 1.0's and 1.1's records before its design work. No
requirement was eased. Each row below gives the failing case, its
severity, the fix that the specification carries and the run or test that
covers it.

.. table:: Speed grade

   ====  ==========================================  ========  ==========================================  =====================================
   Item  Failing case                                Severity  Fix                                         Covered by
   ====  ==========================================  ========  ==========================================  =====================================
   F1    The loop budget came from the derivative's  serious   Each loop's slack judged at placement,      loop slack per loop at placement,
         records. Release 1.0's worst loop held                global route and sign-off. Repair at        global route and on sign-off's
         +0.798 ns at 8.695 ns, -0.205 ns at                   7.692 ns closes them on release 1.0's RTL   extraction (records 27, 28); the
         7.692 ns, and an earlier build -0.567 ns.             (+0.375 to +0.503 ns). An exact shortening  locked testbench at 7.692 ns
         Modular metrics drop the saturation that              with normalization and saturation kept in
         the model applies, so the extrinsics                  the loop was built and proved but is not
         would differ.                                         needed. Modular metrics ruled out.
   F2    The shared crossing file bounds the Gray    serious   The grade's own crossing file, both         sign-off's crossings and constrained
         pointers at 8.0 ns, longer than the                   pointer bounds at 7.0 ns and the FIFO       checks on the grade; ``test=fifo``
         7.692 ns period, so a pointer could be                words at 7.692 ns; the shared file          (record 29)
         captured mixing two updates.                          unchanged.
   F3    A retiming that adds a stage makes the      serious   No register is added in series. The one     the locked testbench's workload and
         W = 96 pass 625 cycles, and the bench                 RTL change, the FIFO's read pointer         window runs at 7.692 ns:
         fails although the output is bit-exact.               register, changes no port's cycle timing.   ``pass_cycles`` 624
   F4    The advance window's ends were misplaced:   serious   Each macro's window from its own input      own clock check with per-macro
         a low end set at slow gives -0.041 ns of              hold (fast) and read and input setup        windows at both corners and its fault
         hold at fast on engine 0's ``alpha_ram``,             (slow) at 7.692 ns (section 9.5).           run; SRAM input slack in sign-off's
         and the high end is SRAM input setup at                                                           reports (record 27)
         slow, 0.241 ns at 7.692 ns.
   F5    A define in the released RTL changes the    minor     The changed module in ``rtl/fast/``, named  ``make synth-digest`` in CI (the
         sources of releases 1.0 and 1.1, and                  only in ``design_fast.json`` and read by    production netlist's MD5) and its fault run;
         synthesis would merge duplicated control              the grade's synthesis setting. The grade    the clean rebuild of releases 1.0 and
         registers back.                                       duplicates no register.                     1.1
   ====  ==========================================  ========  ==========================================  =====================================

The grade's first bench run found one more case, outside the review: the
FIFO run fails at 7.692 ns on release 1.0's RTL, because the shortest
core clock stop that overflows the FIFO varies by two words with the
restart phase. The grade's FIFO crosses its read pointer one core cycle
later (section 9.2, record 29).

5. After release 1.1
====================

One defect was found in the released designs after release 1.1.

.. table:: After release 1.1

   ====  ==========================================  ========  ==========================================  =====================================
   Item  Failing case                                Severity  Fix                                         Covered by
   ====  ==========================================  ========  ==========================================  =====================================
   S1    A sample reset that falls near a            serious   The sample reset reaches the input          ``make sample-reset`` on both designs
         ``sample_clk`` edge that writes a word                registers and the lost mark as a            and its fault run, in ``make test``;
         clears the FIFO's input registers                     synchronous clear through a two-stage       sign-off's crossings check with the
         asynchronously, so the write pointer and              synchronizer in the sample domain           new synchronizer
         entries, which have no reset, can take                (interface, section 6.1).
         the write in part: words are replayed
         and lost after the release.
   ====  ==========================================  ========  ==========================================  =====================================
