rtl check: the registers that synthesis merged
================================================

Until this record, sign-off's rtl check failed on both revisions with 697
of 10,745 registers reported as differing or unmatched (records 11 to 17),
and the item stood in ``signoff/pending`` as a fault of the command. The
attempts before this record were one register per half of the extrinsic
block buffer (record 11), registers kept from merging, and a retry on
sign-off 1.6d; each gave the same 697 registers.

What the check reported
-----------------------

The points file of the release run of record 17
(``build/release/dill_det/rtl/points.txt``), counted by register:

=========  ====================================================  =====
Kind       Registers                                             Bits
=========  ====================================================  =====
differs    ``u_llr_exchange.ext_buffer``                          384
differs    ``u_llr_exchange.ext_full``, ``read_stage_valid``      3
unmatched  ``u_sample_fifo.entry``                                176
unmatched  ``u_sample_fifo.rd_data``, pointers, valid flags       40
unmatched  ``u_engine*.u_extrinsic.best_one``, ``best_zero``      80
unmatched  ``u_metric_unit.pair_tag``, ``smp_ready``, ``reserve``  14
undecided  ``u_metric_unit.product``, ``u_engine*.ring_div``,     147
           ``ring_mod`` (these rest on the random runs)
=========  ====================================================  =====

It named 31 registers of the RTL without a partner: bit 9 (the top bit)
of four of the eight sums of each engine's extrinsic unit, all of
``u_metric_unit.ring_lane`` and ``ring_word``, ``u_sample_fifo.rd_gray[3]``,
``u_sample_fifo.u_wr_gray_sync.d[3]`` and ``u_metric_unit.reserve[0:1]``.
The synthesized netlist (``build/dill_det/1_synth.v``) has no flip-flop
for any of these but ``reserve``, which it keeps under its own name:
synthesis kept one register for each of these and an equal one: the lane
and word fields of ``pair_tag`` for ``ring_lane`` and ``ring_word`` (loaded
from the same values in the same cycle), bit 3 of each binary FIFO pointer
for that of its Gray pointer, and ``port_ren`` for
``read_stage_valid[0]`` (both load ``ext_read``). In sums 0, 1, 4 and 7 of
each extrinsic unit one operand is zero, so the 10-bit sum of a 5-bit and
an 8-bit signed value has bit 9 equal to bit 8; the synthesis log reads
"Removed top 1 bits (of 10) from FF cell ... sum[0]" for each. The help of sign-off's logic checks says that
merged registers are handled, and offers ``[[retimed]]`` for registers
that synthesis moved: these are not paired, and what they feed is
compared.

Probes
------

Each probe is ``signoff run PROBE.toml --only rtl`` on the base database of
records 11 to 17, from an uncommitted configuration under ``build/probe``
that includes ``signoff/dill_det.toml`` and adds one ``[[retimed]]`` table
(about 5 minutes each, one core):

=====  ===========================================================  ==========================
Probe  Registers listed                                             Result
=====  ===========================================================  ==========================
1      every register that the check reported (ext_buffer, the       PASS, 7 of 7 items
       FIFO, the sums and best values, the metric unit's tags)
2      the 31 bits above, by bit                                    ERROR: a pattern with a
                                                                    bit index matches no
                                                                    register of the RTL
3      the sums, ring_lane, ring_word, reserve, rd_gray and          FAIL, 616 registers
       u_wr_gray_sync.d (the registers of the 31 bits)
4      probe 3 with wr_gray, u_rd_gray_sync.d and                   PASS, 7 of 7 items
       read_stage_valid added
5      the registers that synthesis merged: the sums, ring_lane,     PASS, 7 of 7 items
       ring_word, rd_gray, wr_gray, u_wr_gray_sync.d and
       read_stage_valid (not reserve)
=====  ===========================================================  ==========================

Probe 1 lists registers that synthesis did not move, such as the
exchange's block buffer and the FIFO entries, and was not adopted. Probe 3
left out ``read_stage_valid``, whose bit 0 synthesis merged with
``port_ren``, and the check then still failed on the exchange's block
buffer, which that register's later stages enable. Probe 5 lists only
registers of which synthesis merged a bit, and is the table adopted. The
check matches whole register names, so the unmerged bits of those
registers are unpaired as well.

Adopted
-------

Commit 7ecba23 adds that table to ``signoff/dill_det.toml`` and
``signoff/dill_det_eco.toml``, with its reason, and removes both rtl rows
from ``signoff/pending``, which is now empty. On the databases of records
15 to 17 (``signoff run ... --only rtl,equiv``)::

    signoff 1.6d: dill_det (block, ihp-sg13g2)
    PASS  equiv        6 of 6 items passed, 28 s
    PASS  rtl          7 of 7 items passed, 289 s
            note: not a full proof: 102 of 37130 compare points rest on 20000 random cycles
              (u_metric_unit.product[101], u_metric_unit.product[102], u_metric_unit.product[103] and 99 more)
            note: nothing fails under the pending row dill_det:rtl:registers in signoff 1.6d:
              remove the row if its fault is mended

    signoff 1.6d: dill_det_eco (block, ihp-sg13g2)
    PASS  equiv        6 of 6 items passed, 28 s
    PASS  rtl          7 of 7 items passed, 288 s
            note: not a full proof: 102 of 37130 compare points rest on 20000 random cycles (...)

The 102 points that rest on the random runs are bits of the metric
unit's product pipeline and the engines' ring counters, which the check
left undecided before the table too (147 then). ``make rtl-equiv``, the
Yosys proof of the four synthesized units against their RTL, stays in CI
and in ``make own-checks``; it needs no such table.

Weakness: the table takes the listed registers out of the pairing, so the
check proves what they feed instead of their own next states. For the
four bits of each engine's sums, the ring fields and the Gray pointers'
top bits, that covers more bits than synthesis merged (all 80 bits of
each engine's sums, for example), because the check does not accept a bit
index.
