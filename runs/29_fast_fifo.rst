Speed grade, the testbench's FIFO run at 7.692 ns
=================================================

The grade's first bench run (``signoff run signoff/dill_det_fast.toml
--only lock,design,bench``) took release 1.0's RTL unchanged, through the
grade's design file at a 7.692 ns core clock. Eleven of the
twelve runs passed. The FIFO run failed::

    note: a core clock stop of 6 sample words overflows the FIFO (cycle 1019)
    error: status_overflow is 1, expected 0 (cycle 1369, 10875335)
    BENCH FAIL fifo: detector stopped

At 8.695 ns the same run finds a limit of 4 words and then passes 49
stops of 2 words.

Diagnosis
---------

The run stops the core clock for a growing number of sample edges until a
word is lost, then repeats stops two words shorter than that limit and
expects no loss. The bench was rebuilt unchanged with Verilator beside a
bound probe that logged every clock edge, and reproduced the failure
exactly. The sweeps below ran the bench binary directly with other
``+seed`` and ``+period_ns`` values. Between stops the FIFO holds one or
two words, and no core cycle leaves a visible word unread, so the core's
read rate does not change with the period.

The count that the write side sees during a stop is the stop's length
plus two to four words, depending on where the core restarts. When the
core's second edge after a restart falls before the next sample edge,
the first read reaches the write side one sample edge early, and the
count is one word lower. That can happen only below 8.33 ns. At 7.692 ns
the limit found in the first phase is therefore 4, 5 or 6 with the phase
of the restarts, and after a limit of 6 the stops of 4 words overflow on
about one restart in ten. At 8.695 ns it is 4 or 5. Runs of the bench
with other seeds and periods (the released RTL, the fifo run alone):

.. table:: FIFO run failures with the released RTL

   ================  ============  ========================
   Core period (ns)  Seed 1        Seeds 1 to 20 or 1 to 30
   ================  ============  ========================
   8.695             pass (4)      none in 100
   8.4 to 8.0        pass (5)      none
   7.8               pass (5)      1 in 20, 1 in 30
   7.692             fail (6)      5 in 30, 8 in 100
   7.6, 7.4          pass (5)      1 in 20, 1 in 30
   7.2               pass (5)      1 in 20
   ================  ============  ========================

Every failure followed a first phase that found a limit of 6.

Fix
---

The grade's ``sample_fifo`` (``rtl/fast/sample_fifo.sv``) copies the Gray
read pointer into one more core register before its synchronizer. The
sample side then sees a freed entry one core cycle later, the limit is 4
or 5 words at 7.692 ns for every restart phase, and the variation is one
word, as at 8.695 ns. The read side, the output register and every port
keep their cycle timing, and the pointer still changes one bit at a time.
The crossing constraints name the synchronizer's pins and the sign-off
crossing entry matches ``rd_gray*``, so both cover the new register.

With the new file the bench passed all twelve runs at 7.692 ns, the FIFO
run finding a limit of 5 and then passing 49 stops of 3 words, and
passed 100 seeds with no failure. Release 1.0 keeps the direct copy: at
8.695 ns the delayed copy failed 11 of 100 seeds, since the count can
then reach the stop plus five words.

Not run here: synthesis, the crossings and rtl checks on the new file,
and the FIFO run at periods other than those in the table.
