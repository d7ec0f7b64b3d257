Kit DRC with extra rules and density
====================================

Sign-off runs the kit's DRC without its extra rules and without density, as at a release
(``[decks]`` in ``signoff/dory_mus.toml``). ``make drc-full`` runs the kit's whole deck on a
shipped layout: every table, the extra rules of ``sg13g2_maximal`` and the density rules,
in two parts, writing a marker database per table. It ran in the background on the GDS of
route-17 (the same layout as route-18, the base) from 20:10, and on the GDS of eco-02 (the ECO
on route-17 before the hold-repair fix of ``0bd7cd6``, so not the shipped eco-04) from about
20:45.

Result
------

Every table of the base came back without a marker except density, which holds 78, all of
them minimum densities:

=====================================  ======  ===============================================
rule                                   count   what is below the minimum
=====================================  ======  ===============================================
M1.j to M5.j, AFil.g                   6       global Metal1 to Metal5 and Activ density, 35%
TM1.c, TM2.c                           2       global TopMetal1 and TopMetal2 density, 25%
M1Fil.h to M5Fil.h                     70      metal with filler in 800 x 800 um windows
=====================================  ======  ===============================================

The eco-02 layout gave the same 78 density markers in every table that had finished. The
block's flow inserts filler cells but no metal or Activ fill, and TopMetal2 is left to the
chip, so these rules cannot pass on the block as it is built. A marker is fixed, not waived:
the fix is a fill stage (metal and Activ fill in tiles, keeping out of the cells' and macros'
outlines) after the routed stages, which changes the GDS of both revisions and needs their
sign-off again. It was not done in this session. TM2.c belongs to the chip, which owns
TopMetal2.

Not finished
------------

The extra rules (``sg13g2_maximal``) had run for about two hours on each layout without
finishing when this record was written, so their result is not known. The ECO's shipped
layout (eco-04) was not run through ``make drc-full`` at all.
