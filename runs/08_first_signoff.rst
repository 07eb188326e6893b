First routed sign-off
=====================

The whole ``signoff run signoff/dill_det.toml`` was started on the first
routed database (8_final of 04:57, flow at commit a5688c6, described in
the detailed route record), both modes, slow, typical and fast corners,
with parasitics that sign-off extracts itself. The worst lines::

    fail setup/func/slow_1p08V_125C: -0.068791 ns (at least 0), u_engine1.u_metric_port.issue_valid[1]$_DFF_PN0_/Q to u_engine1.u_forward_metric_buffer.entry[2][52]$_DFFE_PP_/D; 8 of 23202 endpoints miss
    fail hold/func/slow_1p08V_125C: -0.22005 ns (at least 0), u_llr_exchange.apr_buffer[24]$_DFF_P_/Q to u_engine2.u_forward_fetch.llr_address[5]$_DFFE_PN0P_/SCD; 59 of 23193 endpoints miss
    fail slew/func/slow_1p08V_125C: 426 pins over; worst place23672/A 2.989 ns (at most 1.2)
    fail registers: 762 of 10702 registers' next states differ from the RTL

Sign-off's setup figure (-0.069 ns) is worse than the flow's own
(+0.352 ns), because sign-off reads the slow corner with maximum RC (1.12
times the rules' capacitance) and the flow with nominal RC.

Sign-off's checks
-----------------

The table below gives the verdict of each check that finished in this
session. DRC (the kit's KLayout deck, in tiles over 5.8 mm2) had not
finished, and neither had goals, faults and record.

=============  =======  =====================================================
Check          Verdict  Figure
=============  =======  =====================================================
lock, design   pass
bench          pass     12 runs
coverage       pass     99.8% lines, 99.3% branches
mutants        pass     28 of 30, 18 of 20
gatesim        pass     24 of 24, synthesized and final netlist
size           pass     72,936 logic cells (at most 96,000)
equiv          pass     final netlist against synthesis
structure      pass
crossings      pass     7 of 7
placement      pass
macros, grid   pass
routing        pass     no open, short or router marker
antenna        pass
parasitics     pass
corners        pass
power, ir      pass
lvs            pass     12 of 12
sdc            pass
constrained    pass
exceptions     pass
slack          fail     setup -0.069 ns (slow), hold -0.22 ns (slow), -0.124 ns (fast)
electrical     fail     426 slew and 51 capacitance misses at slow
clocks         fail     7 clock pins at 351 ps slew at typical
rtl            fail     442 registers differ, 384 in the extrinsic block buffer
drc            not run  still running when the session closed
=============  =======  =====================================================

Cause and fix
-------------

The slew and capacitance misses sit on the nets from the engines' metric
write-holding registers to the ``cm_ram`` inputs on the far side of a
macro field, and on the exchange's port-B nets to ``llr_ram`` 3. The flow
repaired slew only on estimated parasitics, so these long nets were never
buffered against their extracted load. The next run repairs slew and hold
on the extracted routed wires before fill, with margins for sign-off's RC
corners. The hold misses are SRAM capture registers feeding stream
buffers on gated branches, and scan inputs, which the same repair covers.

The rtl check compares the final netlist with the RTL register by
register. Its differing points are almost all the exchange's extrinsic
block buffer, while equiv (final netlist against synthesis) and gatesim
on both netlists pass, which points at register matching rather than
logic. It has not been traced yet.

Every miss stands in ``signoff/pending`` with its figure.

.. image:: route_first.png
   :width: 600
