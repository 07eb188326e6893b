Lone fill cell at the east row ends
===================================

The sign-off of the frozen netlist (record 10, flow at commit d0fbcb6)
left one marker of the kit's DRC deck::

    fail rule/pSD.k: 1 of 'Min. pSD area (µm²) = 0.25' at (3047.28, 1666.98) in dill_det
    Rule pSD.k: 1 error(s)
    polygon: (3046.97,1666.8;3046.97,1667.16;3047.59,1667.16;3047.59,1666.8)

The first routed run (commit a5688c6) had one in the same kind of place,
at (3047.28, 389.34) beside ``u_engine3.u_alpha_ram``.

Cause
-----

The marker is the pSD tie strip of FILLER_437_6327, a ``sg13g2_fill_1``
(FS) on the last site of row 437, x 3047.04 to 3047.52 um. The cells of the
library draw their substrate tie strip of pSD across the ground rail,
0.07 um past each side and 0.18 um either side of the rail. Among
neighbours in a row, and with the cells of the row that shares the rail,
these strips merge into one long shape. A fill_1 on its own keeps a strip
of 0.62 x 0.36 um (0.2232 um2), under the 0.25 um2 of pSD.k. Its other pSD
shape, over its NWell half, has 1.14 um2 and passes. No wider cell is
affected, since a fill_2 alone keeps 0.396 um2, and no logic cell is one
site wide.

Two settings of the floorplan leave such a cell. The east SRAMs are placed
on the 3.36 um macro grid short of the core edge, so the keep-out beside
``u_llr_ram2`` and ``u_llr_ram3`` (512x32) ends at x 3046.61 um and leaves
one whole free site before the edge. The 256x32 and 256x64 keep-outs
cover the last site. The rows are cut with the 1.92 um edge keep-out as
halo, while the pin-side keep-out is 4.20 um deep. The row next to the cut
one therefore stays whole, with the keep-out reaching 0.42 um into it
(row 437) or 0.95 um (row 61), and placement is blocked along it except
for that last site. Fill puts a fill_1 there with no cell on either side.

Both rows are flipped (FS) and carry the ground rail on top, so the
marker depends on the side of the SRAM. Row 61 lies above ``u_llr_ram3``
and its ground rail faces row 62, which is whole, so the strip merges. Row 437 lies under ``u_llr_ram2``, and its ground rail
faces row 438, which the cut ends at x 2356.32 um, so the strip stays
alone. In the first run the keep-out was 1.92 um, and the same happened
beside the 256x32 SRAMs (rows 99 and 399, marker in row 99), while the
512x32 ones left two free sites and a fill_2.

The table below counts the row ends beside keep-outs in the routed DEF of
each run, from the rows, blockages and components.

=============================================  ====================  ==================
Place                                          first run (a5688c6)   frozen (d0fbcb6)
=============================================  ====================  ==================
free row segment ends at a keep-out            702                   700
segments under 8 sites at a keep-out           4 (two of 2 sites)    2
one-site segments holding a lone fill_1        2 (rows 99, 399)      2 (rows 61, 437)
of these with a pSD.k marker                   1 (row 99)            1 (row 437)
=============================================  ====================  ==================

Fix
---

The fill step (``flow/lib/final.tcl``) now removes every fill_1 that has
no cell on either side in its row and leaves the site empty. A one-site
remnant can hold nothing but a fill_1, so this gives the layout that
trimmed rows would give, without running placement and routing again.
Cutting the remnant at the floorplan, or running the east keep-outs out to
the core edge as on the west side, would remove the cause itself, but it
changes ``2_floorplan`` and every stage after it.

Test
----

The new fill step was run on a copy of ``7_repair.odb`` of commit d0fbcb6
and streamed with ``gds.sh``. It removed exactly the two cells::

    final: FILLER_61_6327 alone at (3047.04, 241.92), removed
    final: FILLER_437_6327 alone at (3047.04, 1663.20), removed
    final: 2 lone fill_1 cells removed

The DEF differs from the old one in these two components only, and
``check_placement`` is clean. The pSD rules of the kit's maximal deck
(pSD.a, pSD.b and pSD.k) were run on the whole GDS, and both decks in full
on 20 um clips around the ends of rows 61, 99, 399 and 437. The clips show
the same markers before and after, apart from the pSD.k marker. The rest
are shapes cut at the clip's edge.

The new database and GDS were then checked by ``signoff run
signoff/dill_det.toml --only drc -D final=psd_test`` on two cores, which
took 8,696 s::

    FAIL  drc          3 of 4 items passed, 8696 s
            fail pending/rule/pSD.k: nothing fails under the pending row dill_det:drc:rule/pSD.k: remove the row

Every item of the deck passed, and the only failure is the pending row of
this marker, which is now empty. The table below gives the results.

=============================================  ==================  ==================
Check                                          before (d0fbcb6)    after
=============================================  ==================  ==================
lone fill_1 cells                              2                   0
pSD.k, pSD rules on the whole GDS              1                   0
pSD.a and pSD.b, whole GDS                     0                   0
clips, kit decks, markers not shared           1 (pSD.k)           0
sign-off ``drc`` (862 rules)                   1 (pSD.k)           0
=============================================  ==================  ==================

Through the flow
----------------

The fill step then ran through ``make`` in record 11 (commit 9187902),
where it removed the same two cells, and the whole sign-off run of that
database passed drc (0 markers), lvs and antenna. The ECO revision's own
fill step removes lone fill_1 cells in the same way.
