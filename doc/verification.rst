..
   ==========================================================================
   verification.rst : testbench runs, coverage, mutants and known gaps
   ==========================================================================

###########################
dill_det verification plan
###########################

1. Approach
===========

The reference model (``model/dill_det_model.py``) follows the
specification's detection algorithm bit for bit. ``model/gen_cases.py``
generates the cases in ``tests/cases/``: the sample stream with its control
words, and the expected extrinsic beats of every pass of every codeword,
with the decoder's a-priori LLRs given by ``sat6(x + (x >>> 1))`` of the
extrinsic LLR at the same position. ``model/test_model.py`` checks the model
against an exhaustive enumeration of short trellis paths and against a
full-length forward-backward recursion.

The testbench (``tb/dill_det_tb.sv`` with ``tb/decoder_model.sv``) was
written from the interface document and drives and observes the ports
only, as sign-off requires of a bench. Every run checks each extrinsic beat
against the case, the framing flags, the hold of a waiting beat, the order
and count of codewords, the status flags against the bench's own model of
the control-word rules, and the length of every pass (``status_pass`` high for exactly 512 + W + 16
cycles, which shows that no recursion stalled). The engine also asserts in
the RTL that no recursion ever stalls.

2. Runs
=======

The testbench has the twelve runs below. All of them pass on the RTL
(``signoff run --only lock,design,bench,coverage,mutants``, run folder
``build/tb_work/ports``, 6.5 s of simulation in total).

.. table:: Testbench runs

   ======================  ===========================================================
   Run                     Checks
   ======================  ===========================================================
   ``test=workload``       five back-to-back codewords at 80 MHz, P = 8, W = 96,
                           decoder turnaround exactly 300 cycles, no drop, a decoder
                           that holds two codewords and fails on a third stream;
                           prints ``pass_cycles`` and ``throughput_mbps`` (S1, R7)
   ``test=windows``        W = 16, 64 and 96 with exact pass lengths, W = 15 and 97
                           and other bad words rejected, and one codeword sent three
                           times at W = 22 while the decoder holds, so that it runs
                           in every metric slot with equal beats (R1, R3)
   ``test=channels``       two codewords with different settings, interleaved, in
                           both orders (R2)
   ``test=fifo``           clock stops that bring the FIFO within two words of
                           overflow, back-to-back reads, and one overflow with its
                           flag and dropped codeword (R4)
   ``test=sample_reset``   24 sample resets swept over a metric-word write with two
                           codewords in flight, then the cut codeword re-sent (R5)
   ``test=core_reset``     core reset at beat 100 of each direction, with a stale
                           beat and a sample word at the first edge after release (R6)
   ``test=random``         random segments, gaps, backpressure, turnaround, control
                           words inside codewords and cuts (seed 7)
   ``test=resets``         random start state, both resets at exactly 200 ns, each
                           reset alone in mid-traffic, 16-offset sweeps over a word
                           crossing, the word at the third edge after release
   ``test=backpressure``   ``ext_ready`` patterns, late a-priori data, wrong-tag beats,
                           ``apr_last`` early and missing (S2)
   ``test=drop``           every slot busy, a frame start inside a codeword,
                           clear-status against a flag in the same cycle
   ``test=config``         every range boundary, reserved bits and opcodes, changes
                           inside codewords
   ``test=order``          codewords take slots in arrival order, and the tie rule
                           for two ready slots
   ======================  ===========================================================

Beside the testbench, ``make sample-reset`` (part of ``make test``)
simulates the Yosys-flattened RTL of both the production design and the
speed grade in Icarus (``tests/sample_reset``). Six sample resets fall
during traffic, 0.1 to 12.4 ns before a ``sample_clk`` edge, are held for
16 cycles and are released at six phases. A seventh comes while a lost
mark is pending: the core clock stops until the full FIFO loses words,
the front end pauses, and the core clock runs again before the reset.
The run asserts that the FIFO's write side (input registers, lost mark
and write enable) changes only at ``sample_clk`` edges, and that the core
takes the words from the third edge after each release in order, with no
lost mark and ``status_overflow`` low. On the RTL of commit 0c896b4,
before the synchronous clear, it failed on each design: its six-reset
form with twelve changes of the write side between edges, and its
present form with 13 errors, of which it prints the first ten, all such
changes. ``make sample-reset-fault`` fails on a copy of the RTL in which
the pin clears those registers asynchronously again.

Two measurements, which are not checks, give figures of the interface on
the same RTL. ``tests/fifo_stop/run.sh`` stops the core clock 1,600 times
at the full input rate and counts, for each number of words that arrive
during a stop, the stops that lost a word: at 115 MHz none of up to four
words, 174 of 200 at five and all from six on; at 130 MHz none of up to
three words, 75 of 200 at four and all from five on (interface, section
3.1). Its stops begin at the first ``clk`` edge after a ``sample_clk``
edge, so at 130 MHz no stop begins with a ``sample_clk`` edge less than
4.8 ns after the last ``clk`` edge, and its "all from five on" is not the
figure for every phase. ``tests/pass_latency/run.sh`` binds a monitor into the testbench and
prints the port latencies of each pass start in the workload, order and
random runs (specification, section 3.5).

3. Coverage and mutants
=======================

The figures below are from the base revision's sign-off run of record 30,
on the RTL with the synchronous sample clear. Before that clear, on the
RTL of releases 1.0 and 1.1, the same checks read 1,205 of 1,207 lines,
458 of 461 branches, 28 of 30 mutants and 18 of 20 in control logic.

.. table:: Coverage and mutants

   ==========================  ==================  ==========
   Figure                      Result              Bar
   ==========================  ==================  ==========
   lines                       1,204 of 1,206      90%
   branches                    458 of 462          90%
   mutants, all modules        27 of 30            26 of 30
   mutants, control logic      17 of 20            14 of 20
   ==========================  ==================  ==========

The verdict on mutant 5 varies between runs of the same RTL and
testbench. Sign-off counts a mutant whose proof is still undecided after
about a minute as a survivor. Two runs of the mutant check alone on the
base configuration, one on a lightly loaded machine (load average 1.2 to
1.6 on 15 cores) and one under load (rising to 16.7, beside two layout
runs), gave the same verdict on every draw: mutant 5 undecided and
counted as a survivor, 28 of 30 (``mutants/mutants.csv`` of both runs
equal). The base's run of record 26 proved mutant 5 equivalent and drew
a replacement, which gave 29 of 30, and the ECO revision's run of the
same record gave 28 of 30 with mutant 5 a survivor. Load did not decide
the verdict in these runs. The lower figure was the one quoted.

The uncovered points are the metric unit's second write-queue entry
(``metric_unit.sv``, the skid path, reachable only when the head write
waits longer than the gap to the next word, which no run produced), the
sequencer's branch for two streams waiting on an idle exchange, and the
``test_mode`` bypasses of the core's reset synchronizer and of the sample
domain's clear, which the testbench holds at 0.

A stream buffer passes a word on in the cycle it arrives when it holds
none. Only the backward metric buffer does so, once a pass, and only at
some window lengths in some metric slots (W = 22 in slot 0 is one). No case
of ``tests/cases`` used such a window, so the mutant that breaks this
bypass survived until the W = 22 part of ``test=windows`` was added. That
part compares the three copies with each other, not with the model, because
no generated case has W = 22.

On the RTL with the synchronous sample clear, sign-off's draw leaves six
survivors: the four of the earlier RTL, drawn now as 5, 13, 98 and 102,
and two in the new clear, 11 and 92. The four change no output in any
run, and sign-off proved none of them equivalent within its time limit.
Each is listed below with the reason that no port can show it.

.. table:: Surviving mutants

   =====  ==============================================  ==================================================
   Draw   Mutant                                          Why no port shows it
   =====  ==============================================  ==================================================
   5      ``metric_unit.sv``: held value of ``metric``    ``metric`` is read only while ``metric_valid`` is
          bit 0 stuck at 0                                high, in the cycle after it was loaded, so its
                                                          held value is never used
   13     ``window_walker.sv``: backward ``last`` stuck   the branch is reached only at the last step of a
          at 0                                            short final window (W not dividing 512). The
                                                          entry enable drops in that cycle, so the walker
                                                          keeps ``in_window`` set and its step one lower,
                                                          but nothing uses them until the next pass
                                                          reloads it
   98     ``extrinsic_unit.sv``: lane-0 compare stuck     lane 0 of the merged data takes every LLR, while
          at 1 in the data path only                      the write mask is unchanged. The lane-0 mask bit
                                                          is set only by the lane-0 LLR, which always
                                                          completes the word, so lane 0 is written only
                                                          with its own LLR. A word cut by a window end is
                                                          written with lane 0 masked off
   102    ``engine.sv``: ``~rst_n`` inverted in the       the extrinsic clock then runs between passes and
          extrinsic gate enable                           stops in reset. The unit's valid flags are reset
                                                          asynchronously and stay low between passes, so
                                                          only power changes
   =====  ==============================================  ==================================================

Words cut by a window end, whose masks exclude some lanes, are written at
every W that is not a multiple of 4. The ``config`` case runs W = 17, and
every lane written there is compared with the model, so the masked lanes of
mutant 98 are covered as far as the ports allow.

The two survivors in the sample clear are caught by ``make sample-reset``,
whose runs on copies of the RTL with each mutant's edit failed, but not by
the testbench, which sign-off's mutant check runs:

- Mutant 11 (``sample_fifo.sv``: the input valid register set, not
  cleared, in the clear) writes a word of zeros at each of the last two
  ``sample_clk`` edges of a sample reset. The core takes them as data
  samples after its receive-path clear ends, and discards them, since no
  codeword is being received after a sample reset, so no port shows them.
  The own check sees them where the core takes words (``word 0 taken where
  word 1 was due``).
- Mutant 92 (``dill_det.sv``: the sample domain's clear stuck inactive
  outside test mode) leaves a pending lost mark through a sample reset.
  The ports show it: the first word stored after the release carries the
  mark, which sets ``status_overflow`` and drops the codeword being
  received. The testbench has no run in which a sample reset comes while a
  lost mark is pending; the own check's seventh reset is such a case
  (``word 1501 taken with lost mark 1``, ``status_overflow is 1``).

The activity of a clock gate is not visible at the ports, and sign-off's
design check fails a bench that reaches inside the design
(``bench/inside``). Gate activity is therefore checked by an own check
(``tests/clock_gates/run.sh``) outside sign-off. It builds the testbench
unchanged in Verilator with a monitor bound to each of the 44 clock-gate
cells, replays all twelve runs, and fails when a gate ticks outside its
rule in the table below. A tick is judged at the next falling edge of
``clk`` against the ports as they were at the falling edge before it. Every
gate may tick in core reset and for two edges after it, so that its
registers load their reset values.

.. table:: Clock-gate rules

   ===================================  =====  =============================================
   Gates                                Count  May tick while
   ===================================  =====  =============================================
   engines, all four gates of each      16     a pass runs (``status_pass`` high)
   sequencer command                    1      a pass starts
   sequencer boundary metrics           12     a pass runs, a data sample arrived within 32
                                               cycles, or a final stream ended within 8
   control settings                     1      a control word arrived within 32 cycles
   metric unit                          1      a data sample arrived within 32 cycles
   exchange a-priori buffers            8      an a-priori beat was taken at the edge before
   exchange a-priori port data          1      an a-priori beat was taken within 16 cycles
   exchange extrinsic buffers           4      an extrinsic stream is owed to the decoder
   ===================================  =====  =============================================

The check also fails when it cannot run: a missing tool, a compile error,
a gate count other than the table's, a rule whose gates never tick, no
cycle out of reset, or a run that does not end with the testbench's pass.
It then exits with 2, and with 1 when a rule is broken. Its fault run
(``--fault``) inverts the reset term of the extrinsic gate enable in a copy
of ``engine.sv``, which is the edit of mutant 102, and must exit with 1.

On this revision the normal run passed all twelve testbench runs in 77 s
on two cores, 73 s of which is the Verilator build. The fault run failed
all twelve, each on an engine's extrinsic gate ticking with no pass
running. Scratch copies without Verilator, with a syntax error, with the
monitor bound to no cell, and with a clock too slow to leave reset all
exited with 2. The behaviour of mutant 102 is thus caught, but only by
this check, so sign-off's mutant figure above still counts it as a
survivor. The check runs on the RTL with a functional model of the gate
cell in place of the kit's, whose UDP latch Verilator cannot simulate. It
was not run on the netlist.

4. State metric clamp
=====================

The specification (section 2.7) bounds the metric of state 2 to the range
-63 to 63 and leaves states 1 and 3 to the clamp. The testbench sees no state metric,
so that bound is not asserted by any run. Over the first two codewords of
each case, the reference model's largest distance from state 0 before the
clamp is 63 for state 2, reached in the ``workload`` case, and 182 for
states 1 and 3.

Every case drives states 1 and 3 into both limits of ``sat8``. The table
below gives, for the first codeword of each case, how often the model's
forward, training and backward updates clamp at each limit over all
passes, and how many of the codeword's extrinsic beats differ from a
recursion without the clamp.

.. table:: Clamp activity, first codeword of each case

   ============  ==  ==  ==========  ==========  ==================
   Case          P   W   Above 127   Below -128  Beats that differ
   ============  ==  ==  ==========  ==========  ==================
   ``workload``  8   96  16,017      11,460      1,957 of 2,048
   ``windows``   2   16  1,046       834         292 of 512
   ``channels``  3   48  3,061       2,238       556 of 768
   ``short``     2   64  1,811       1,336       308 of 512
   ``config``    1   40  207         234         102 of 256
   ============  ==  ==  ==========  ==========  ==================

Sign-off's coverage counts both limits of ``sat8`` as reached in
``forward_acs.sv`` and ``backward_acs.sv``. Four copies of the RTL, each
with one limit of one of the two units removed, all fail ``test=channels``
on beats of a first pass (run folders ``build/tb_work/clamp_*``), so the
beat checks depend on each limit.

5. Known gaps
=============

The following were found and are not covered by a test:

- Clock-gate activity is not seen by sign-off's testbench and is not
  checked on the netlist. The own check of section 3 covers it on the RTL
  only, so mutant 102 still survives in sign-off's figure.
- The bound on the metric of state 2 is not asserted in simulation. It
  rests on the derivation in the specification and on the model's figures
  above.
- The metric unit's skid path (above) has no test. It needs three metric
  words within a few cycles, which happens only at the end of a quarter in
  metric slot 1 with samples arriving every cycle. Trial runs of the workload
  case with one- and two-word clock stops before each quarter end, which are
  not kept in the testbench, left the queue head waiting at most 3 cycles,
  and the skid entry was never used.
- The sample reset check is a zero-delay simulation. It shows that the
  FIFO's write side changes only at ``sample_clk`` edges, which removes
  the cause of a torn write pointer; a torn pointer itself, which needs
  the flops' timing, is not simulated.
- The W = 22 part of ``test=windows`` is a relative check. An error common
  to all three metric slots at that window length would pass it.
