Metal5 straps over the rows, second attempt
===========================================

The grid of grid-01 carried Metal5 only over the macros, because every Metal5 strap over the cell
rows stopped pdngen with PDN-0179. The unjoined bands of that run lay beside straps that sat over a
rail, so the cause was taken to be the stacked vias from each Metal1 rail to TopMetal1. Such a
stack needs a landing on Metal5 at the rail, and a strap of the other net over or beside the rail
leaves no room for it, so pdngen drops the stack and the rail stays unjoined. Joining the rails to
Metal5 directly does not help, because rails and straps run the same way and the join becomes a via
array along the whole strap.

In grid-02 each strap is 1.6 um wide and centred in a row, half a row from the rails on either
side, and is joined to TopMetal1 alone. The stacks from the rails then pass 0.7 um beside it, and
pdngen finishes with both nets whole:

.. code-block:: text

   [INFO PDN-0001] Inserting grid: core
   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.

pdngen cuts the straps at every macro and its halo, where the macro grid's own Metal5 straps lie.
The straps take Metal5 tracks from the signals, which matter most at the channel mouths. At a
pitch of 16 rows for each net (a strap every 30.24 um) the global route of route-04 ended with 211
crowded gcell edges against 85 without straps, and once repair on extracted wires cut long nets as
well (route-05) the detailed router could no longer close. At 32 rows (a strap every 60.48 um, the
pitch of the TopMetal1 straps) the crowding is as without straps.

=========  ======================  ==========  ================  ==================  ===============
run        Metal5 over the rows    pdngen      Metal5 of VDD     crowded gcell       router
                                               (um)              edges at the end    violations
=========  ======================  ==========  ================  ==================  ===============
grid-01    straps over the rails   PDN-0179    --                --                  --
route-03   none                    connected   94,935            85                  0
route-04   every 16 rows           connected   197,512           211                 0
route-05   every 16 rows           connected   197,512           384                 156
route-06   every 32 rows           connected   119,711           88                  0
=========  ======================  ==========  ================  ==================  ===============

route-05 also cut nets over 800 um in repair, which the other runs did not, so that run does not
separate the two causes. What the straps gain in static drop has not been measured apart from the
sign-off run, which reads the drop with them in place.
