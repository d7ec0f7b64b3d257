Kit DRC with extra rules and density
====================================

Sign-off runs the kit's DRC without its extra rules and without density, as at a release
(``[decks]`` in ``signoff/dory_mus.toml``). ``make drc-full`` runs the kit's whole deck on a
shipped layout: every table, the extra rules of ``sg13g2_maximal`` and the density rules, in
``DRC_PARTS`` parts, writing a marker database per table.

Shipped layouts of release 1.2
------------------------------

The shipped layouts of release 1.2 are the filled GDS files of its release run: drain-02 (base
1.2, SHA-256 ``daf2d6d2...``) and eco-13 (ECO revision 1.2, ``ff368eea...``), copied at 12:40
on 2026-12-23, when that run had written both and started on the views. ``make drc-full
DRC_GDS=... DRC_DIR=... DRC_PARTS=3 THREADS=3`` started on each copy at 12:40, beside the
release run's sign-off. Every table but the extra rules had finished on both by 14:45, with
the same two rules broken as on every earlier layout:

=====================================  ===============  ===============
table                                  drain-02         eco-13
=====================================  ===============  ===============
every table but the three below        no marker        no marker
density                                TM2.c only       TM2.c only
offgrid                                12,288, all      12,288, all
                                       inside macros    inside macros
angle                                  no marker        no marker
extra rules (``sg13g2_maximal``)       no marker        no marker
=====================================  ===============  ===============

The ``metal1_pin_Offgrid`` markers were counted by position against the outlines of the 12
macros that each revision's routed DEF places: all 12,288 lie inside them in both, where the
kit's macro layouts alone give the same rule (section Shipped layouts of release 1.0). The one
density marker, TM2.c, covers the whole die and lies outside every macro. The density table
measured on drain-02: Activ 37.09%, Metal1 43.98%, Metal2 38.54%, Metal3 39.75%, Metal4
42.44%, Metal5 42.97%, TopMetal1 35.59% and TopMetal2 0%, as on the layouts of 1.0 to within
0.01 points; TopMetal2 is the chip's layer (integration notes, section Power).

The extra rules of ``sg13g2_maximal`` ended with no marker on both: on eco-13 at 16:38 after
14,273 s, and on drain-02 at 16:49 after 14,975 s, each on about one core, beside the release
run until 15:54 and a CI run from 16:21. Each run's whole marker database holds the 12,288
``metal1_pin_Offgrid`` markers and the one TM2.c marker, and nothing else; ``make drc-full``
exits with an error on them, as on every earlier layout. The last lines of the drain-02 run:

.. code-block:: text

   Number of DRC errors for maximum rule set: 0
   KLayout DRC run for maximum ruleSet completed in 14974.97 seconds
   Violated rules are : {'TM2.c', 'metal1_pin_Offgrid'}
   Total DRC Run time: 14983.98 seconds (including execution, analysis, and reporting)

Both layouts of release 1.2 therefore carry only the kit macros' offgrid markers and
TopMetal2's density, like those of releases 1.0 and 1.1.

Shipped layouts of release 1.1
------------------------------

The base of release 1.1 (route-22) repeats route-20: its routed DEF equals route-21's byte
for byte, and its sign-off figures and views equal route-20's, so the result below for
route-20 stands for it. The ECO changed. ``make drc-full DRC_PARTS=4 THREADS=4`` started at
23:19 on 2026-12-22 on a copy of the filled GDS of eco-09 (SHA-256 ``0415229a...``), made at
``dc5a107`` on route-21 before the release run. Eco-10, the ECO of release 1.1, has eco-09's
routed DEF byte for byte, and KLayout's ``strmcmp`` finds the two GDS files equal (exit 0),
though their bytes differ. Every table but the extra rules had finished by 00:04, with two
rules broken as on the earlier layouts: 12,288 ``metal1_pin_Offgrid`` markers, all inside the
12 macro outlines by their positions against eco-09's DEF, and TopMetal2's density (TM2.c).
The extra rules of ``sg13g2_maximal`` finished at 01:13 on 2026-12-23, after 6,885 s, and the
whole run after 6,891 s, with these log lines:

.. code-block:: text

   Number of DRC errors for maximum rule set: 0
   Violated rules are : {'TM2.c', 'metal1_pin_Offgrid'}

The ECO layout of release 1.1 therefore carries only the kit macros' offgrid markers and
TopMetal2's density, like both layouts of release 1.0.

Shipped layouts of release 1.0
------------------------------

The shipped layouts are the filled GDS files of the release run: route-20 (the base, SHA-256
``c56c4fdf...``) and eco-07 (the ECO revision, ``0eaf3900...``). ``make drc-full
DRC_PARTS=4 THREADS=4`` ran on each in the background, on copies of the two files taken as
soon as the release run had written them: on route-20 from 02:29, on eco-07 from 04:24. The
eco-07 run had first started at 02:47 with three parts; it was stopped at 03:19, when the
machine's memory ran low with the release run's sign-off and both DRC runs together, and
started again once the release run had ended.

=====================================  ===============  ===============
table                                  route-20         eco-07
=====================================  ===============  ===============
every table but the three below        no marker        no marker
density                                TM2.c only       TM2.c only
offgrid                                12,288, all      12,288, all
                                       inside macros    inside macros
angle                                  no marker        no marker
extra rules (``sg13g2_maximal``)       no marker        no marker
=====================================  ===============  ===============

The density table measured, on route-20 and eco-07 alike to within 0.03 points: Activ 37.09%,
Metal1 43.98 to 43.99%, Metal2 38.51 to 38.54%, Metal3 39.73 to 39.75%, Metal4 42.43%, Metal5
42.94 to 42.97%, TopMetal1 35.59% and TopMetal2 0%. The only density marker is TopMetal2's
global minimum (TM2.c), and TopMetal2 is the chip's layer (integration notes, section Power).

The run on route-20 ended at 07:01 after 16,297 s (4 h 32 min); its extra rules alone took
16,281 s on about one core, against under two hours on the unfilled GDS of route-17, because
the fill adds its shapes to every metal layer. Its whole marker database holds 12,288
``metal1_pin_Offgrid`` markers and the one TM2.c marker, and nothing else:

.. code-block:: text

   KLayout DRC run for maximum ruleSet completed in 16281.19 seconds
   Violated rules are : {'metal1_pin_Offgrid', 'TM2.c'}
   Total DRC Run time: 16297.21 seconds (including execution, analysis, and reporting)

The first eco-07 run had every table but the extra rules done by 06:12 with the results above,
and its extra rules were still running when the first record was written. ``make drc-full
DRC_GDS=eco07_filled.gds DRC_DIR=... DRC_PARTS=4 THREADS=4`` was then run again in full, on
the same copy of the file (SHA-256 ``0eaf39008827aaf2...``, unchanged), from 07:53 to 11:41 on
2026-12-22. Every table gave the results above again, and the extra rules ended with no
marker after 13,668 s. The marker database holds 12,288 ``metal1_pin_Offgrid`` markers, all
inside the 12 macro outlines of eco-07's DEF (counted by position), and the one TM2.c marker:

.. code-block:: text

   Number of DRC errors for maximum rule set: 0
   KLayout DRC run for maximum ruleSet completed in 13667.76 seconds
   Violated rules are : {'TM2.c', 'metal1_pin_Offgrid'}
   Total DRC Run time: 13678.18 seconds (including execution, analysis, and reporting)

To see whether the macros carry these markers of their own, the kit's deck (``run_drc.py
--mp=1 --no_density``, every other table and the extra rules) ran on each of the two macro
layouts of the kit alone, ``RM_IHPSG13_1P_256x64_c2_bm_bist`` (347 s) and
``RM_IHPSG13_1P_512x64_c2_bm_bist`` (502 s), on 2026-12-22. Each run reports one violated
rule, ``metal1_pin_Offgrid``, with 8 edge markers in the kit's bit-line driver cell
``RM_IHPSG13_1P_BLDRV``, which each macro places 256 times; the deck reports them once in that
cell, where the block's run counts them flat. Nothing else was found in either macro. The
markers therefore come with the kit's macro layouts, which the project neither draws nor may
copy and change, and they stay open against the kit.

Markers inside the macros were counted by their position: each marker's edge was tested
against the outlines of the 12 macros that the routed DEF places.

Earlier runs on route-17 and eco-02
-----------------------------------

The deck ran in the background on the GDS of route-17 (the same layout as route-18, the base
then) from 20:10 on 2026-12-21, and on the GDS of eco-02 (the ECO on route-17 before the
hold-repair fix of ``0bd7cd6``) from about 20:45. Neither GDS had fill.

Result on route-17
~~~~~~~~~~~~~~~~~~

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

Open after route-17
~~~~~~~~~~~~~~~~~~~

The base run ended after 2 h 4 min (7,446 s). The extra rules of ``sg13g2_maximal`` found
nothing, but the offgrid table, which finished last, holds 12,288 ``metal1_pin_Offgrid``
markers that the result above leaves out. Every one of them lies inside a macro's outline, on
the Metal1 pin shapes of the kit's SRAM layout, which the block does not draw. Sign-off's DRC
passed route-18 with the same macros, so these markers stand open against the kit's macros,
not against the block's own layout.


The eco-02 run stopped at 22:16 without finishing its extra rules or its offgrid and angle
tables, and no process of it was left, so those results of the ECO are not known. The ECO's
shipped layout (eco-04) has not been through ``make drc-full``, with or without fill. Its
filled GDS has been through the density deck, and its fill layers alone through the rest of
the deck (run record of the metal and Activ fill).
