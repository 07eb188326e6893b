ECO revision on the base of record 11
=====================================

The hold and transition ECO (``make eco``) was applied to a copy of the
base's routed ``8_final`` of record 11 (commit 9187902). It raises the hold
uncertainty to 0.06 ns and holds core nets to 0.9 ns at the slow corner,
with macros, pins, the power grid and the clock tree frozen. Each round
reads sign-off's extraction of the database before it, resizes or buffers
what misses, and routes the changed nets again. The run used 4 threads.

The ECO scripts changed while this run went on: they were taken from the
working tree from 19:04 on, and their final form was committed at 700dff1
and f957106. The stage hashes no longer match, so the committed scripts
have not yet produced this database. The rerun of ``make eco`` on the
committed scripts is record 15.

Rounds
------

The lines of the three rounds::

    eco: start, setup WNS 0.051 ns, TNS 0.00 ns, hold WNS 0.020 ns, TNS 0.000 ns, 1 slew violations
    eco: 71 cells added or resized for transition
    eco: 158 nets routed again
    eco: start, setup WNS 0.058 ns, TNS 0.00 ns, hold WNS 0.021 ns, TNS 0.000 ns, 0 slew violations
    eco: 3 cells added or resized for transition
    eco: 6 nets routed again
    eco: start, setup WNS 0.058 ns, TNS 0.00 ns, hold WNS 0.021 ns, TNS 0.000 ns, 0 slew violations
    eco: 0 nets routed again

The base already met both ECO targets on hold: with 0.06 ns of uncertainty
no endpoint missed, since the base kept 0.03 ns of margin at every corner
(record 11, section 6). The ECO added one delay cell. The transition work
was on one core pin over 0.9 ns and on the nets that its buffers moved.
No hold buffer went into the recursion loops' boxes, and every loop's setup
slack stayed between 0.80 and 1.65 ns before and after.

Own checks
----------

``flow/check_eco.sh`` on the base and ECO databases::

    eco_check: cells   96385 standard cells in the base, 58 added, 0 removed, 25 resized, 0 moved: 83 touched (0.09%, at most 3855)
    eco_check: hold    1770 hold buffers, 28903.4 um2 of 1558477.1 um2 (1.85%, at most 10%); the ECO added 1, 16.3 um2
    eco_check: macros  16 macros, 0 moved, turned, swapped, added or removed
    eco_check: grid    93645 special shapes in the base (Metal1 501, Metal5 14024, TopMetal1 80), 0 missing, 0 added
    check_eco: passed

Fill and tap cells are not counted among the standard cells, because the
fill is placed again after the ECO and carries no function. The hold
buffers counted are all delay cells and hold buffers of the design, the
base's included.

The fault run (``flow/check_eco_fault.sh``) damages a copy of the ECO
database and must see every check fail. Among its other faults it moves
4,000 O21AI cells by one site. They keep their master and none was
resized by the ECO, so the own check counts them as moved only, and the
run fails unless the cell count shows them. It ran on the scripts of this
commit, at 13:13 on 2026-12-25, with the base and ECO databases of record
20 (the ECO's through a hard link in a scratch folder), and printed::

    eco_check: cells   96385 standard cells in the base, 12057 added, 0 removed, 4025 resized, 4000 moved: 20082 touched (20.84%, at most 3855)
    FAIL cells: 20082 standard cells touched, over the budget of 3855
    FAIL hold: hold buffers take 12.71% of the standard-cell area
    FAIL macros: u_engine0.u_alpha_ram.u_macro differs from the base: ...
    FAIL grid: Metal1 special shapes differ: 0 missing, 1 added
    FAIL grid: Metal5 special shapes differ: 0 missing, 1 added
    check_eco_fault: every check fails on the damaged copy, as it must

A copy with the 4,000 moved cells and no other change fails the cell
budget alone (57 added, 25 resized, 4,000 moved, 4,082 touched, at most
3,855). The own check on the same two databases, undamaged, passed with
57 added, 25 resized and 0 moved, as in record 20.

Sign-off
--------

``signoff run signoff/dill_det_eco.toml --only lock, design, frozen, equiv,
structure, placement, macros, grid, routing, antenna, parasitics, slack,
electrical, clocks, goals, sdc, constrained, exceptions`` passed every
check it ran, except goals, which could not read the bench figures
because bench was not in the run. The frozen check counts 54 cells added,
25 resized and 14 moved, against the own check's 58, 25 and 0, for the
reasons given under Cell counts below. Both are far inside the 4%.

=======================================  ==================  ==================
Figure                                   base (record 11)    ECO revision
=======================================  ==================  ==================
hold uncertainty                         0.04 ns             0.06 ns
hold WNS, fast                           +0.040 ns           +0.021 ns
hold WNS, slow                           +0.056 ns           above +0.02 ns
setup WNS, slow                          +0.051 ns           +0.058 ns
core pins over 0.9 ns, slow              1 (1.110 ns)        0
clock pin slew, typical                  59 ps               59 ps
cells added / resized / moved (frozen)   n/a                 54 / 25 / 14
hold-buffer area share                   1.85%               1.85%
logic, clock tree, pins (frozen)         n/a                 0 changes
=======================================  ==================  ==================

Not run: bench, coverage, mutants and rtl (the RTL is the base's),
gatesim, size, crossings, power, ir, drc, lvs, corners and record. The ECO
revision has therefore not been through its whole sign-off run and is not
signed off. DRC and LVS of its GDS are the first open items.

Cell counts
-----------

The own check's and the frozen check's cell counts were compared instance
by instance, for this record's ECO database and for that of record 20,
each against the base. The COMPONENTS sections of the two sides'
``8_final.def`` were matched by name, master, location and orientation.
The instance lists that the frozen check writes for each side
(``frozen/start.txt`` and ``frozen/final.txt`` in sign-off's output
folder) were matched the same way, and for record 20 the own check's facts
files too. Every comparison gave the same cells, and the frozen check's
base list is the same in both runs. Two rules account for every
difference:

- Four of the 58 added cells are antenna diodes (sg13g2_antennanp,
  ``ANTENNA_152`` to ``ANTENNA_155``) from the router's antenna repair.
  The own check counts every core cell but the fill, diodes included. The
  frozen check leaves out a cell whose Liberty view has no output pin and
  at most one input, so it counts the other 54, which are 53 buffers and
  the delay cell.
- The 14 cells that the frozen check counts as moved are all among the 25
  resized cells, which legalization shifted as they grew. The frozen check
  counts such a cell both as resized and as moved, while the own check
  counts it once, as resized. No cell that kept its master moved.

The 14 resized cells that legalization moved are listed below.

==============================================  ================  ================  ===============
Instance                                        Base              ECO               Shift x, y (um)
==============================================  ================  ================  ===============
``_073025_``                                    sg13g2_nor2_1     sg13g2_nor2_2     +3.36, 0
``_092313_``                                    sg13g2_nor3_1     sg13g2_nor3_2     -0.96, 0
``_105704_``                                    sg13g2_nand2_1    sg13g2_nand2_2    -0.48, 0
``_109672_``                                    sg13g2_a21oi_1    sg13g2_a21oi_2    -5.76, -3.78
``_128048_``                                    sg13g2_inv_1      sg13g2_inv_2      0, +3.78
``fanout24405``                                 sg13g2_buf_1      sg13g2_buf_2      +0.48, +7.56
``place19158``                                  sg13g2_buf_1      sg13g2_buf_2      -0.48, 0
``place21467``                                  sg13g2_buf_1      sg13g2_buf_2      -0.48, 0
``place21560``                                  sg13g2_buf_2      sg13g2_buf_4      +9.12, +7.56
``place21695``                                  sg13g2_buf_2      sg13g2_buf_4      +3.84, +11.34
``place24116``                                  sg13g2_buf_2      sg13g2_buf_4      0, +3.78
``u_llr_ram1.b_dout[5]$_DFF_P_``                sg13g2_sdfrbpq_1  sg13g2_sdfrbpq_2  -0.48, 0
``u_llr_ram2.b_dout[11]$_DFF_P_``               sg13g2_sdfrbpq_1  sg13g2_sdfrbpq_2  0, -11.34
``u_pass_sequencer.alpha_in_flat[83]$_DFF_P_``  sg13g2_sdfrbpq_1  sg13g2_sdfrbpq_2  -0.48, 0
==============================================  ================  ================  ===============

The same comparison on the ECO database of records 15 and 20, which are
one file bit for bit, finds the same 25 resized and 14 moved cells and six
diodes (``ANTENNA_152`` to ``ANTENNA_157``). That is why the own check
counts 57 added there and the frozen check 51.
