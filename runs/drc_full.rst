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

Every table of the base came back without a marker except offgrid (section Open) and
density, which holds 78, all of them minimum densities:

=====================================  ======  ===============================================
rule                                   count   what is below the minimum
=====================================  ======  ===============================================
M1.j to M5.j, AFil.g                   6       global Metal1 to Metal5 and Activ density, 35%
TM1.c, TM2.c                           2       global TopMetal1 and TopMetal2 density, 25%
M1Fil.h to M5Fil.h                     70      metal with filler in 800 x 800 um windows
=====================================  ======  ===============================================

The eco-02 layout gave the same 78 density markers in every table that had finished. The
block's flow inserts filler cells but no metal or Activ fill, and TopMetal2 is left to the
chip, so these rules could not pass on the block as it was built. The GDS merge now adds
metal and Activ fill, and on the filled GDS of route-18 the density deck leaves only TM2.c,
which belongs to the chip because the chip owns TopMetal2 (run record of the metal and
Activ fill).

Open
----

The base run ended after 2 h 4 min (7,446 s). The extra rules of ``sg13g2_maximal`` found
nothing, but the offgrid table, which finished last, holds 12,288 ``metal1_pin_Offgrid``
markers that the result above leaves out. Every one of them lies inside a macro's outline, on
the Metal1 pin shapes of the kit's SRAM layout, which the block does not draw. Sign-off's DRC
passed route-18 with the same macros, so these markers stand open against the kit's macros,
not against the block's own layout.

To see whether the macros carry these markers of their own, the kit's deck (``run_drc.py
--mp=1 --no_density``, every other table and the extra rules) ran on each of the two macro
layouts of the kit alone, ``RM_IHPSG13_1P_256x64_c2_bm_bist`` (347 s) and
``RM_IHPSG13_1P_512x64_c2_bm_bist`` (502 s), on 2026-12-22. Each run reports one violated
rule, ``metal1_pin_Offgrid``, with 8 edge markers in the kit's bit-line driver cell
``RM_IHPSG13_1P_BLDRV``, which each macro places 256 times; the deck reports them once in that
cell, where the block's run counts them flat. Nothing else was found in either macro. The
markers therefore come with the kit's macro layouts, which the project neither draws nor may
copy and change, and they stay open against the kit.

The eco-02 run stopped at 22:16 without finishing its extra rules or its offgrid and angle
tables, and no process of it was left, so those results of the ECO are not known. The ECO's
shipped layout (eco-04) has not been through ``make drc-full``, with or without fill. Its
filled GDS has been through the density deck, and its fill layers alone through the rest of
the deck (run record of the metal and Activ fill).
