Metal and Activ fill
====================

The kit's whole deck on the routed GDS left 78 density markers, all of them minimum
densities, because the flow places filler cells but draws no metal or Activ fill (run
record of the kit's DRC with extra rules and density). The GDS merge now adds fill on
Metal1 to Metal5, TopMetal1 and Activ (design specification, section Density fill). Run
fill-01 is the GDS of route-18 with fill, and fill-02 the GDS of eco-04 with fill. Both were
made at commit ``9f8e40c`` in a worktree whose build folder was a copy of the release build.

Fill step
---------

``make gds THREADS=4`` redid only the merge (25 s) and the fill, and no layout stage's log
or database changed. ``make eco -o build/eco/src/inputs.sha`` redid only the ECO's merge and
fill (267 s for the fill on the last run, with one thread for the tile densities). The
``-o`` is needed because the testbench's comments changed after eco-04, and the digest of
the patched sources would otherwise start the ECO's synthesis again. No file of the ECO's
synthesis, patch or layout stages changed. The fill step reported on fill-01:

.. code-block:: text

   metal_fill: Metal1    drawn outside macros  18.2%, fill  15.6% of the die,  34221 shapes far and  60107 near,   95 s
   metal_fill: Metal2    drawn outside macros   7.7%, fill  20.8% of the die,  21872 shapes far and  79774 near,   64 s
   metal_fill: Metal3    drawn outside macros  11.0%, fill  17.9% of the die,  21700 shapes far and  60582 near,   32 s
   metal_fill: Metal4    drawn outside macros  10.0%, fill  21.1% of the die,  32296 shapes far and  54201 near,   33 s
   metal_fill: Metal5    drawn outside macros  15.9%, fill  26.9% of the die,  62196 shapes far and  39766 near,   21 s
   metal_fill: TopMetal1 drawn outside macros  11.9%, fill  23.6% of the die,  14711 shapes far and      0 near,    3 s
   metal_fill: Activ     drawn outside macros   0.0%, fill   3.9% of the die,  11296 shapes far and      0 near,    4 s
   metal_fill: wrote build/gds/dory_mus.gds in 257 s

Far pieces keep 1.0 um from the wires of their layer and near pieces 0.42 um (4.9 um on
TopMetal1, 1.1 um from the cells on Activ). The drawn figure leaves out the macros' own
layout. The step ran on one core apart from the tile densities, which took 4 threads.

Earlier versions
----------------

Four versions of the step came before the one above, each on route-18:

1. One spacing for a whole tile put only 7,933 of the Metal1 pieces at 1.0 um. Taking the
   far pieces first and widening cell by cell raised that to 34,527, with the same densities
   (commit ``d1196a3``).
2. That version filled Metal1 to Metal4 up to the macros' outlines. The sign-off's DRC found
   24,365 markers (``M1Fil.c: 7856``, ``M2Fil.c: 10862``, ``M3Fil.c: 3300``, ``M4Fil.c: 2347``),
   every one within 1 um of a macro, where the macros draw metal up to their edge. With 1.0 um
   kept from the outlines (commit ``3dc739f``), the sign-off's DRC and LVS passed (876 s and
   1,178 s).
3. The kit's deck with its extra rules, run on the fill layers of that GDS alone, then found
   5,321 markers of fill width and spacing (``M2Fil.a1`` to ``M5Fil.b``). Opening a piece to
   1.0 um had left steps narrower than 1.0 um on the diagonal, and slots as narrow as
   0.115 um between pieces of one cell. The sign-off's deck leaves these rules out.
4. Cutting the faults back on edge-pair polygons cleared the markers but put 1 nm steps and
   slanted edges into the fill, which the offgrid table flagged on Metal2 to Metal5. The cuts
   are now boxes on the 5 nm grid (commit ``9f8e40c``), and a version that gave up after eight
   rounds of cutting stopped the make with ``metal_fill: 79 width or space faults left in the
   fill``.

On the fill layers alone, the kit's whole deck except density (every table and the extra
rules) now finds nothing on fill-01 and on fill-02, in under 30 s each. The fill's own rules
compare fill only with fill, TRANS and PWell:block, and the block has neither of the last
two. The rules between fill and drawn shapes are left to the sign-off's DRC on the whole
GDS.


Density
-------

The figures come from the kit's density deck alone (``run_drc.py --density_only
--density_thr=4``, 3 threads on fill-01's last run), which ran in about 7 min and 2.2 GB on
each layout. The figures before
fill are those of route-17's GDS in the kit's whole deck, the same layout as route-18.

==========  ==========  ==========  ================  ==========  ==========
layer       rule        limit       before, route-17  fill-01     fill-02
==========  ==========  ==========  ================  ==========  ==========
Activ       AFil.g      35 to 55%   33.32%            37.18%      37.19%
Metal1      M1.j        35 to 60%   28.31%            43.94%      43.94%
Metal2      M2.j        35 to 60%   17.49%            38.28%      38.25%
Metal3      M3.j        35 to 60%   21.69%            39.64%      39.63%
Metal4      M4.j        35 to 60%   21.24%            42.30%      42.30%
Metal5      M5.j        35 to 60%   15.85%            42.73%      42.71%
TopMetal1   TM1.c       25 to 70%   11.94%            35.59%      35.59%
TopMetal2   TM2.c       25 to 70%   0.00%             0.00%       0.00%
windows     M1Fil.h to  25 to 75%   70 below 25%      none        none
            M5Fil.h
==========  ==========  ==========  ================  ==========  ==========

GatPoly stays at 22.02% against its minimum of 15%. No maximum is exceeded and no Activ
window is out of its limits. Of the 78 markers only TM2.c is left, which the chip must meet
because the block leaves TopMetal2 to it.

Sign-off DRC and LVS
--------------------

``signoff run signoff/dory_mus.toml --only drc,lvs -j 4`` on fill-01 gave:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 898 s
   PASS  lvs          11 of 11 items passed, 1224 s
   SIGNOFF PARTIAL dory_mus (not signed off): 2 passed; not run: lock, design, bench, ...

The run took 20 min 28 s and at most 9.8 GB. Its DRC leaves out the kit's extra rules and
density, and treats the macros as black boxes.

Not run
-------

The fill changes the GDS of both revisions, so neither is signed off with fill until the
whole sign-off runs again on it. The sign-off's DRC and LVS were not run on fill-02. Neither
filled layout went through the kit's whole deck with its extra rules (``make drc-full``),
which took over two hours on the unfilled base. The coupling of the fill to the signal wires
is not in any timing figure, because extraction reads the routed database.
