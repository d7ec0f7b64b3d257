Setup repair at placement
=========================

The first placements repaired slew and load only. After a change of the lookup unit, place-01
missed core_clk by 1.0 ns on a path from the lookup skid buffer through the bank hash and the
banks' slot logic back to the skid buffer, with weak gates driving long wires:

.. code-block:: text

   1    0.095    1.899    1.540    4.674 ^ _041156_/Y (sg13g2_a221oi_1)
   ...
                                   -1.001   slack (VIOLATED)   u_lookup.skid_lpn[12]/D

Setup repair before legalization (place-02) reached +1.17 ns by its own estimate, but the
legalizer then moved 462 cells by more than 30 um and up to 214 um, and the slack fell to
-1.12 ns. Global placement had left cells over the macros and in the 20 um gaps between
pairs, which have no rows, and new cells of the repair landed there too. Each went to the
nearest row, often across a macro. Hard keep-outs over every macro and its halo (place-03)
kept most cells off the macros, but new cells of the repair and some of the placer's overflow
still landed there. Repair after the
first legalization, followed by a second one (place-04), moved nothing further and kept
the repaired slack.

=========  ======================================  ===========  ===========  ===============
run        placement step                          core_clk     TNS          largest move
=========  ======================================  ===========  ===========  ===============
place-01   slew and load repair only               -1.001 ns    -27.56 ns    --
place-02   setup repair, then legalization         -1.115 ns    -45.45 ns    214 um
place-03   keep-outs, setup repair, legalization   -0.536 ns    -1.97 ns     201 um
place-04   keep-outs, legalization, setup repair,  +1.030 ns    0            0 um in the
           legalization                                                      second pass
=========  ======================================  ===========  ===========  ===============

The first legalization still moves some cells 200 um. These are cells that global placement
left over the cache macros, beside the 100 um cache channels, and the repair after it makes up
for their longer wires. The path of place-01 runs from the spine into the bank channels and
back within one cycle, and is reported as a long path of the RTL. Slack is with ideal clocks,
and hold is not repaired before the clock tree.
