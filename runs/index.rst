Runs
====

Release 1.0 is commit 7ecba23: record 20 is its ``make signoff`` from a
clean checkout, SIGNOFF PASS for both revisions, and record 19 its
release runs, SIGNOFF PASS on both configurations.

Each run that decided something has a record in this folder, and the table
below lists them with their main figures at the stage they reached. Timing
is at the slow corner for setup and at the fast corner for hold, with the
flow's own parasitics unless the record says otherwise. The DRC column
counts the router's violations. Records 16, 17, 19 and 20 hold both revisions; their
rows give the base's figures, and the ECO's are those of record 15, whose
database record 16 rebuilt bit for bit. Records 21 to 25 hold the compact
derivative: its sign-off run of record 24 failed on 58 DRC markers of the
kit's deck (NW.b1) that the router does not see, and record 25 rebuilt it
with rows cut further from the macros, from a clean checkout, and signed
it off. Record 26 is release 1.0's part of the same clean ``make
signoff``, which rebuilt both revisions of record 20 bit for bit; its row
gives the base's figures. Records 27 to 29 hold the 130 MHz grade: record
27 reads release 1.0's layout at 7.692 ns (its row gives that layout's
worst slack on sign-off's extraction), record 28 the grade's first trials
(its row gives trial 5, the grade as committed, on sign-off's timing
checks), and record 29 the testbench's FIFO run at 7.692 ns. Records 30 and 31 rebuild
the base, the ECO revision and the derivative with the synchronous sample
clear: record 30's row gives the base's second sign-off run, and record
31's the derivative's loop on sign-off's extraction, since its sign-off
run gave no figures before the machine's memory limit ended it. Record
32 rebuilds the base and the ECO revision with the clock gates at their
registers; its row gives the base's sign-off run, which failed two items.
Record 33 rebuilds the derivative with its gated branches delayed and
signs it off; its row gives its sign-off run. Record 34 rebuilds the
base and the ECO revision with a leaf of its own for each far port
register and tighter SRAM pin bounds, and signs both off; its row gives
the base's sign-off run. Record 35 is the release runs of record 34's
two databases; its row gives the base's. Record 36 builds the 130 MHz
grade with the synchronous sample clear and signs it off; its row gives
its sign-off run. Record 37 rebuilds the derivative with the current flow
(record 33's database, bit for bit) and gives its release run.

=========================== =========== ========= ========= ========= ========== ===== =============
Run                         Stage       WNS (ns)  TNS (ns)  hold (ns) overflow   DRC   area (um2)
=========================== =========== ========= ========= ========= ========== ===== =============
`01_first_place`_           placement   +1.08     0         n/a       n/a        n/a   1,424,235
`02_shared_ties`_           placement   +0.94     0         n/a       n/a        n/a   1,350,229
`03_clock_tree`_            clock tree  +0.89     0         +0.018    n/a        n/a   1,509,071
`04_grt_corridor`_          global rt.  n/a       n/a       n/a       2,539      n/a   1,509,071
`05_global_route`_          global rt.  +0.046    0         -0.109    0          n/a   1,535,610
`06_detail_route`_          final       +0.352    0         -0.180    0          0     1,535,926
`07_route_repair`_          repair      failed    n/a       n/a       n/a        n/a   n/a
`08_first_signoff`_         sign-off    -0.069    -0.45     -0.220    0          n/a   1,535,926
`09_repair_rounds`_         repair      +0.274    0         +0.031    n/a        0     n/a
`10_frozen_netlist`_        sign-off    +0.243    0         +0.032    0          0     1,555,560
`11_base_closure`_          sign-off    +0.051    0         +0.040    0          0     1,557,400
`12_psd_row_end`_           DRC         n/a       n/a       n/a       n/a        0     n/a
`13_eco`_                   sign-off    +0.058    0         +0.021    0          n/a   1,558,500
`14_eco_dev`_               sign-off    n/a       n/a       +0.028    0          n/a   n/a
`15_eco_signoff`_           sign-off    +0.058    0         +0.021    0          0     1,558,461
`16_clean_signoff`_         sign-off    +0.051    0         +0.040    0          0     1,557,400
`17_release_runs`_          release     +0.051    0         +0.040    0          0     1,557,400
`18_rtl_retimed`_           rtl check   n/a       n/a       n/a       n/a        n/a   n/a
`19_release_pass`_          release     +0.051    0         +0.040    0          0     1,557,400
`20_clean_signoff`_         sign-off    +0.051    0         +0.040    0          0     1,557,400
`21_compact_first_trial`_   global rt.  n/a       n/a       n/a       4          n/a   1,541,525
`22_compact_channel_trade`_ global rt.  n/a       n/a       n/a       21         n/a   n/a
`23_compact_own_channels`_  global rt.  +0.207    0         -0.009    0          n/a   1,561,923
`24_compact_closure`_       sign-off    +0.336    0         +0.045    0          0     1,570,996
`25_compact_clean`_         sign-off    +0.322    0         +0.038    0          0     1,578,120
`26_clean_split`_           sign-off    +0.051    0         +0.040    0          0     1,557,400
`27_fast_budget`_           reading     -0.945    n/a       n/a       n/a        n/a   n/a
`28_fast_trials`_           sign-off    +0.085    0         +0.040    0          n/a   n/a
`29_fast_fifo`_             bench       n/a       n/a       n/a       n/a        n/a   n/a
`30_sample_clear`_          sign-off    +0.232    0         +0.042    0          0     1,561,957
`31_compact_sample_clear`_  loop        +0.077    0         +0.040    0          0     n/a
`32_gates_at_registers`_    sign-off    +0.230    0         +0.040    0          0     1,562,182
`33_compact_gated_lag`_     sign-off    +0.706    0         +0.043    0          0     1,570,155
`34_port_leaf_sram_pins`_   sign-off    +0.191    0         +0.032    0          0     1,564,693
`35_release_runs`_          release     +0.191    0         +0.032    0          0     1,564,693
`36_fast_sample_clear`_     sign-off    +0.213    0         +0.041    0          0     1,579,774
`37_compact_rebuilt`_       release     +0.706    0         +0.043    0          0     1,570,155
=========================== =========== ========= ========= ========= ========== ===== =============

.. _01_first_place: 01_first_place.rst
.. _02_shared_ties: 02_shared_ties.rst
.. _03_clock_tree: 03_clock_tree.rst
.. _04_grt_corridor: 04_grt_corridor.rst
.. _05_global_route: 05_global_route.rst
.. _06_detail_route: 06_detail_route.rst
.. _07_route_repair: 07_route_repair.rst
.. _08_first_signoff: 08_first_signoff.rst
.. _09_repair_rounds: 09_repair_rounds.rst
.. _10_frozen_netlist: 10_frozen_netlist.rst
.. _11_base_closure: 11_base_closure.rst
.. _12_psd_row_end: 12_psd_row_end.rst
.. _13_eco: 13_eco.rst
.. _14_eco_dev: 14_eco_dev.rst
.. _15_eco_signoff: 15_eco_signoff.rst
.. _16_clean_signoff: 16_clean_signoff.rst
.. _17_release_runs: 17_release_runs.rst
.. _18_rtl_retimed: 18_rtl_retimed.rst
.. _19_release_pass: 19_release_pass.rst
.. _20_clean_signoff: 20_clean_signoff.rst
.. _21_compact_first_trial: 21_compact_first_trial.rst
.. _22_compact_channel_trade: 22_compact_channel_trade.rst
.. _23_compact_own_channels: 23_compact_own_channels.rst
.. _24_compact_closure: 24_compact_closure.rst
.. _25_compact_clean: 25_compact_clean.rst
.. _26_clean_split: 26_clean_split.rst
.. _27_fast_budget: 27_fast_budget.rst
.. _28_fast_trials: 28_fast_trials.rst
.. _29_fast_fifo: 29_fast_fifo.rst
.. _30_sample_clear: 30_sample_clear.rst
.. _31_compact_sample_clear: 31_compact_sample_clear.rst
.. _32_gates_at_registers: 32_gates_at_registers.rst
.. _33_compact_gated_lag: 33_compact_gated_lag.rst
.. _34_port_leaf_sram_pins: 34_port_leaf_sram_pins.rst
.. _35_release_runs: 35_release_runs.rst
.. _36_fast_sample_clear: 36_fast_sample_clear.rst
.. _37_compact_rebuilt: 37_compact_rebuilt.rst
