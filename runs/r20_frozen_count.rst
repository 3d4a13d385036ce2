r20: the four cells that frozen counts as added
===============================================

Release 1.4 patches the base's routed layout in metal alone, so the
sign-off's ``frozen`` check compares each grade's patched DEF with its base
DEF and keeps the base layers, pins, pin order, outline and ports. In runs
r18 and r19 it passed in both grades but gave the figure ``cells_added=4``,
although both DEFs hold the same instances in the same places. This run
names the four cells and shows why they are counted.

Runs
----

The check ran alone, one grade after the other, each into a folder of its
own. Each took about two minutes.

.. code-block:: text

   signoff run signoff/lesath_nlec.toml --only frozen --out build/review/frozen_base -v
   signoff run signoff/lesath_nlec_fast.toml --only frozen --out build/review/frozen_fast -v

Both judged the released DEFs (base 5a9a84f5... and fe3dcf65..., patched
a5d6af36... and 860ef14e..., by the inputs in ``report.json``):

.. code-block:: text

   1.0 GHz grade:
   PASS  frozen       5 of 5 items passed, 120 s
           pass base_layers: 0 changes
           pass pins: 0 changes
           pass pin_order: 0 changes
           pass outline: 0 changes
           pass ports: 0 changes
   figures: cells_added=4 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=363

   Fast grade:
   PASS  frozen       5 of 5 items passed, 108 s
   figures: cells_added=4 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=366

The four cells
--------------

In each grade the four cells are the spare tie cells that the patch took
for the revision bits. Each has the same name, master, place and
orientation in the base and in the patched DEF. The one difference is that
its output pin is on a net in the patched layout and on none in the base.

========= ===================== ============ ===================== ===================================
Grade     Cell                  Master       Place (um)            Drives in the patched layout
========= ===================== ============ ===================== ===================================
1.0 GHz   ``spare_g12_tiehi_1`` TIEHIx1      86.184, 29.160 N      ``eco_u_mailbox_u_revision_u_bit0``
1.0 GHz   ``spare_g20_tielo_1`` TIELOx1      85.644, 47.250 FS     ``eco_u_mailbox_u_revision_u_bit1``
1.0 GHz   ``spare_g19_tielo_1`` TIELOx1      67.770, 47.250 FS     ``eco_u_mailbox_u_revision_u_bit2``
1.0 GHz   ``spare_g18_tielo_1`` TIELOx1      49.518, 47.520 N      ``eco_u_mailbox_u_revision_u_bit3``
fast      ``spare_g20_tiehi_1`` TIEHIx1      85.752, 47.250 FS     ``eco_u_mailbox_u_revision_u_bit0``
fast      ``spare_g20_tielo_1`` TIELOx1      86.292, 47.250 FS     ``eco_u_mailbox_u_revision_u_bit1``
fast      ``spare_g13_tielo_1`` TIELOx1      104.436, 29.430 FS    ``eco_u_mailbox_u_revision_u_bit2``
fast      ``spare_g12_tielo_1`` TIELOx1      86.022, 28.620 N      ``eco_u_mailbox_u_revision_u_bit3``
========= ===================== ============ ===================== ===================================

The masters are the LVT cells (``_ASAP7_75t_L``). The connections are the
four ``connect`` rows of each grade's ``edits.tsv`` that name a tie.

Why they count as added
-----------------------

The check reads each DEF in OpenROAD and writes an instance dump and a
netlist of it. The dumps (``start.txt`` and ``final.txt`` in the check's
``frozen`` folder) are byte for byte equal in both grades, which is why
``base_layers`` finds no change. The cell figures are taken from the
netlists instead, whose cell lists hold only cells with at least one
connected pin (fill, decap and tap cells have none).

A spare gate of the base has its inputs on its group's tie-low net
(``spare_g21_low``, for example), so it is in the start's list and in the
patched list alike. A spare tie cell has no input, and its output stays
open until a patch needs a constant, so none of the 64 spare ties is in the
start's list. The patch connected four of them, and those four appear only
in the patched list. We wrote netlists of both DEFs in each grade beside
the check and counted their cells:

======================================== =========== =========== =========== ===========
Count                                    1.0 GHz,    1.0 GHz,    Fast,       Fast,
                                         base        patched     base        patched
======================================== =========== =========== =========== ===========
cells with at least one connected pin    32,652      32,656      33,225      33,229
spare ties with no connected pin         64          60          64          60
cells whose name or master differs                   0                       0
cells whose place or orientation differs             0                       0
======================================== =========== =========== =========== ===========

The four spare flops that became CLIP registers (``spare_g12_flop_1``,
``spare_g13_flop_1``, ``spare_g20_flop_1`` and ``spare_g21_flop_1`` in the
1.0 GHz grade) are not among the four. Their CLK, D, SE and SI pins were
on their group's tie-low net in the base, so they were counted on both
sides, and they keep their own names in the patched netlist. That the
figure equals their number, as r18 noted, is a coincidence. The two spare
buffers that the fast grade's timing repair took are counted on both sides
for the same reason.

Conclusion
----------

The figure is not a change to the base layers. No cell was added, removed,
moved or resized in either grade. The four cells that ``frozen`` counts as
added were in the base at the same place, and the patch only wired their
outputs on the metal layers, as any metal-only change that takes a spare tie
must. The entries "no cell added" of runs r18 and r19 stand.

Not checked
-----------

Only the five items that the configurations keep were run. ``placement``,
``netlist``, ``logic`` and ``clock_tree`` are not in ``keep`` and were not
judged. The figure ``cells_added`` has no bar and is not recorded, so it
does not decide the check. The check does not keep its Yosys netlists,
so the recount above was made on netlists rebuilt beside it, not on the
check's own copies. The rest of the sign-off was not run again.
