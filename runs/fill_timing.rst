Metal fill and timing
=====================

Route-21 is the base layout of this build, made by ``make gds`` with every stage run again at
commit ``43742ab``. Eco-08a is the ECO revision with its new flops on leaves chosen by arrival (run record ECO flops on clock leaves chosen by arrival), built in another build folder on a routed
base whose DEF is byte for byte route-21's. Both GDS files carry the metal fill of
``flow/metal_fill.py``, which sign-off's extraction does not see, because the fill exists
only in the GDS. ``make fill-timing`` reads that fill back into the routed DEF and times the
layout with and without it (integration notes, section Metal fill and timing). Eco-09 is the
ECO revision rebuilt after the ECO's repair gained margins on the slew and load limits and on
setup, and it is the one in the build folder now.

The first figures of route-21 came from ``make fill-timing THREADS=4`` at commit ``1a177bd``,
in a worktree whose build folder was a copy of route-21's, and make was given ``-o
build/gds/dory_mus.gds -o build/route/dory_mus.def`` so that it took the copy as built. The
target took 86 s and at most 1.4 GB. At commits ``5b8d23a`` and ``74a0a0a`` the same call
ran again on route-21, with the clock arrivals now reported without derate as well. The
first of them redid the timing sessions (47 s) and kept the extractions. For eco-08a the call
was given ``FILL_TIMING_DEF`` and ``FILL_TIMING_GDS`` on that build folder's
``eco/dory_mus.def`` and ``eco/dory_mus.gds``, and ``FILL_TIMING_DIR=build/eco/fill_timing``,
so that make could not rebuild the ECO (79 s and 1.4 GB at ``5b8d23a``, and the check again
at ``74a0a0a``).

Fill in the extraction
----------------------

The fill pieces of the GDS are split into rectangles along x and added to the routed DEF in
two ways, once as wires of a ground net of their own and once as FILL shapes:

==========  ========  ========  =========
layer       pieces    boxes     area
==========  ========  ========  =========
Metal1      96,150    104,266   0.82 mm2
Metal2      103,262   205,388   1.10 mm2
Metal3      81,525    131,386   0.93 mm2
Metal4      86,921    121,782   1.09 mm2
Metal5      100,480   118,088   1.41 mm2
TopMetal1   14,711    14,711    1.22 mm2
==========  ========  ========  =========

The piece counts equal those that the fill step printed for route-21. Eco-08a has 96,049,
102,959, 81,429, 86,521, 100,425 and 14,711 pieces on the same layers, again as its fill step
printed them. With the fill as a ground net, the router's extraction also checks that no
piece touches a signal wire, since it stops on a short. A first probe whose test fill
overlapped wires stopped that way, and the real fill of both revisions passed.

How each extractor takes the fill was read off the SPEF files, at the rules' nominal corner,
in the router and in OpenROAD (``openroad -exit -no_init`` as ``FILL_TIMING_EXTRACT``, into
``build/fill_timing_openroad``):

==============  ===========  =========  ===========  ===========  ===========
extractor       fill         couplings  to ground    coupling     all nets
==============  ===========  =========  ===========  ===========  ===========
router          none         2,363,941  607.4 pF     984.5 pF     1,591.9 pF
router          FILL shapes  2,363,941  687.8 pF     984.5 pF     1,672.3 pF
router          ground net   2,271,337  785.8 pF     927.7 pF     1,713.6 pF
OpenROAD        none         1,174,200  870.8 pF     690.1 pF     1,560.9 pF
OpenROAD        FILL shapes  1,174,200  870.8 pF     690.1 pF     1,560.9 pF
OpenROAD        ground net   1,071,317  980.0 pF     686.5 pF     1,666.5 pF
==============  ===========  =========  ===========  ===========  ===========

A coupling is counted at both of its nets, as the nets' totals count it.

The router takes FILL shapes as extra capacitance to ground and leaves the coupling between
signal nets as it was, so a piece screens nothing. For a net, that extra capacitance is 43%
to 86% of what the ground net gives (1st to 99th percentile). OpenROAD's extractor ignores
FILL shapes, and its SPEF is the same as without fill. Both take the ground net as grounded
metal and move part of the coupling to ground. Neither offers floating fill, so the ground
net is the bound that is reported. The couplings are those of each extraction's log line
``RCX-0045``, and the capacitance split was summed from the SPEF files outside the target.

Results, route-21
-----------------

From ``build/fill_timing/summary.txt`` at commit ``74a0a0a``:

.. code-block:: text

   wires           nets     all (pF)   change  clocks (pF)   change
   no fill        93565       1591.9    +0.0%        87.13    +0.0%
   ground net     93565       1713.6    +7.6%       102.10   +17.2%
   FILL shapes    93565       1672.3    +5.1%        96.70   +11.0%

   func   slow   setup  ground net      +0.245    -0.338  u_ingress.push_expected[24]$_DFFE_PP_/D
   scan   fast   hold   ground net      +0.041    +0.003  u_core_reset.sync_q[0]$_DFF_PN0_/RESET_B
   PASS fill_timing: setup and hold slack at least 0 and every clock sink within 3.0 ns without derate, in modes func scan at corners slow fast, without fill and with each variant; latest sink 2.848 ns without derate (2.991 ns derated) in scan slow core_clk, ground net

The slacks are those of the first run, because the timing script changed only after its slack
sections. Worst slack in ns, with the fill as a ground net, in the router's extraction and in
OpenROAD's (``FILL_TIMING_EXTRACT="openroad -exit -no_init"``, into
``build/fill_timing_openroad``):

======  ======  ======  ===============  ===============  ===============  ===============
mode    corner  check   router, no fill  router, fill     OpenROAD, none   OpenROAD, fill
======  ======  ======  ===============  ===============  ===============  ===============
func    slow    setup   +0.583           +0.245           +0.677           +0.396
func    fast    hold    +0.121           +0.120           +0.121           +0.120
scan    slow    setup   +16.423          +15.556          +16.524          +15.734
scan    fast    hold    +0.038           +0.041           +0.039           +0.041
======  ======  ======  ===============  ===============  ===============  ===============

The timer was the router's in every case. Without fill, OpenROAD's extraction gives +0.677
ns of functional setup, close to sign-off's +0.678 ns on route-20, and the router's gives the
+0.583 ns of the routed stage's own report. The fill raises the clock nets' capacitance by
more than twice the share of the other nets, because the clock wires keep wider spacing and
the fill takes the room beside and over them.

Clock arrival at the slow corner, in ns, without derate and with the constraints' 5% late
derate, core clock in functional mode (the port registers' mean over 887, the latest of the
12 macro clock pins and the latest sink):

=========================  ================  ================  ================
route-21                   port mean         macro latest      latest sink
=========================  ================  ================  ================
router, no fill            2.400 / 2.520     2.259 / 2.372     2.679 / 2.812
router, ground net         2.481 / 2.605     2.331 / 2.448     2.848 / 2.991
router, FILL shapes        2.453 / 2.576     2.305 / 2.421     2.772 / 2.910
OpenROAD, no fill          2.395 / 2.514     2.255 / 2.368     2.672 / 2.806
OpenROAD, ground net       2.467 / 2.590     2.318 / 2.434     2.827 / 2.968
=========================  ================  ================  ================

Each cell gives the figure without derate, then the derated one. The derated figure is the
other times 1.050 at every sink later than 0.5 ns, within the reports' rounding. The DMA
clock's port registers (164) average 2.266 ns without fill and 2.328 ns with the ground net
(2.380 and 2.445 ns derated).
At the fast corner the core port registers average 1.054 and 1.085 ns, and the latest sink
is 1.236 and 1.302 ns. In scan mode, where every flop counts as a port register, the core
mean is 2.433 ns without fill in the router's extraction and 2.429 ns in OpenROAD's, and the
latest sink is the same as in functional mode. OpenROAD's figures without fill, 2.672 ns
latest and 2.429 ns mean, equal sign-off's on route-20, so the figures without derate are
on sign-off's basis. The latest sink with fill is 0.152 ns inside the 3.0 ns limit in the
router's extraction, and 9 ps inside it with the derate.

The first run read no Liberty before extraction. The router's extraction then cut the wires
into 2,002,223 pieces instead of 1,795,577, gave functional setup +0.568 ns without fill and
a latest sink of 2.854 ns (derated) with the fill as a ground net. The target now reads the
slow Liberty first, as the routed stages do, and OpenROAD needs it anyway.

Results, eco-08a
---------------

From ``build/eco/fill_timing/summary.txt`` at commit ``74a0a0a``:

.. code-block:: text

   wires           nets     all (pF)   change  clocks (pF)   change
   no fill        93799       1601.3    +0.0%        87.35    +0.0%
   ground net     93799       1722.7    +7.6%       102.25   +17.1%
   FILL shapes    93799       1681.5    +5.0%        96.88   +10.9%

   func   slow   setup  no fill         +0.262    +0.000  g_bank[2].u_bank.gc_priority$_DFF_PP0_/D
   func   slow   setup  ground net      -0.313    -0.575  g_bank[2].u_bank.gc_priority$_DFF_PP0_/D
   func   slow   setup  FILL shapes     -0.127    -0.389  g_bank[2].u_bank.gc_priority$_DFF_PP0_/D
   FAIL margin: func slow setup slack -0.313 ns, ground net
   FAIL margin: func slow setup slack -0.127 ns, FILL shapes

Worst slack in ns:

======  ======  ======  ===============  ===============  ===============  ===============
mode    corner  check   router, no fill  router, fill     OpenROAD, none   OpenROAD, fill
======  ======  ======  ===============  ===============  ===============  ===============
func    slow    setup   +0.262           -0.313           +0.334           -0.172
func    slow    hold    +0.353           +0.357           +0.360           +0.360
func    fast    setup   +2.856           +2.820           +2.869           +2.836
func    fast    hold    +0.102           +0.101           +0.104           +0.102
scan    slow    setup   +16.416          +15.553          +16.522          +15.728
scan    slow    hold    +0.206           +0.219           +0.206           +0.215
scan    fast    setup   +25.026          +24.761          +25.058          +24.812
scan    fast    hold    +0.038           +0.041           +0.039           +0.041
======  ======  ======  ===============  ===============  ===============  ===============

The OpenROAD columns come from the same target with ``FILL_TIMING_EXTRACT="openroad -exit
-no_init"``, into ``build/eco/fill_timing_openroad`` (4 min 51 s, 1.9 GB). The clock
arrivals of eco-08a equal route-21's within 1 ps in every figure of the table above, so the
latest sink is again 2.848 ns without derate and 2.991 ns derated with the ground net, and
the 12 macro clock pins are again at most 2.331 ns (2.448 ns derated). Seven more flops are
clocked in scan mode (14,410).

The failing endpoint is the ECO's ``gc_priority`` register of bank 2, which also has the
least setup slack of eco-08a without fill. The path, timed with a separate script on the
ground-net extraction (``report_checks -format full_clock_expanded -fields {cap slew}``),
runs through three single-strength cells on long nets:

.. code-block:: text

   Fanout      Cap     Slew    Delay     Time   Description
        4    0.123    1.142    1.051    4.215 v _049490_/Y (sg13g2_nand2_1)
        3    0.198    1.847    1.529    7.271 v _060616_/X (sg13g2_xor2_1)
        1    0.171    2.366    2.686    9.957 ^ eco_cell_79/Y (sg13g2_a21oi_1)
        1    0.010    0.432    0.576   10.534 v eco_cell_74/Y (sg13g2_o21ai_1)
                                       -0.313   slack (VIOLATED)

Without fill the same nets carry 0.101, 0.183 and 0.164 pF, and the data arrives at 9.888 ns.
The fill adds 0.647 ns to the arrival, of which 0.078 ns is the launch clock, and moves the
required time by 0.073 ns. The clock nets therefore cost the path almost nothing, and the
loss comes from slow transitions on the data nets. ``report_check_types -max_slew`` in the
same way finds no pin over the Liberty's 2.51 ns limit without fill (the worst,
``eco_cell_83/B1``, at 2.49 ns), 36 pins over it with the ground net (worst 2.73 ns) and 13
with FILL shapes. On route-21 no pin is over the limit in any variant.

A keep-out beside the clock nets does not reach this path. The fix belongs to the ECO's
repair on extracted wires, which would have to size or buffer ``_049490_``, ``_060616_`` and
``eco_cell_79`` (or repair with a transition and setup margin that covers the fill). The fill
script was not changed, and the ECO was not repaired again.

Slew, load and fanout limits
----------------------------

Eco-08a's slow nets were found over the slew limit by a separate script, which the target
did not include. The timing script now counts, in each session, the pins over the slew,
capacitance and fanout limits of the Liberty and the constraints, with the timer's own
violation counts. It lists the five worst pins of each kind from ``report_check_types
-violators``, or the pin nearest the limit where none is over, and fails if the listed pins
disagree with the count. The check fails on any count above zero in any mode, corner or
variant. The new section lies between the hold section and the clock sections.

All three layouts were run at commit ``ef5f4de`` with ``THREADS=4``. Route-21 ran as ``make
fill-timing -o build/route/dory_mus.def -o build/gds/dory_mus.gds`` (94 s, extraction
included). Eco-09 ran as the call that ``make eco-fill-timing`` makes, with ``-o`` on
``build/eco/dory_mus.def`` and ``build/eco/dory_mus.gds`` (90 s), because make passes no
``-o`` to a sub-make. Eco-08 was read from the build folder that made it, with
``FILL_TIMING_DEF``, ``FILL_TIMING_GDS``, ``FILL_TIMING_DIR=build/fill_timing_eco08`` and
``-o`` on both files (55 s after a call that made its three extractions). Memory was not
measured.

Pins over the slew limit at the slow corner, the same in both modes:

========  =======  ==========  ===========  ============================================
layout    no fill  ground net  FILL shapes  least slew slack, ground net
========  =======  ==========  ===========  ============================================
route-21  0        0           0            +0.235 ns, a macro pin with a 0.595 ns limit
eco-08    0        36          13           -0.225 ns, ``eco_cell_83/B1``
eco-09    0        0           0            +0.235 ns, the same macro pin
========  =======  ==========  ===========  ============================================

No pin is over a limit at the fast corner, and no pin is over the capacitance or fanout limit
on any layout. The least capacitance slack is 0.029 pF on route-21 and eco-08 and 0.032 pF
on eco-09, with the ground net. On all three, ``_045755_/Y`` drives exactly the fanout limit
of 8. Without fill, eco-08's worst slew pin ``eco_cell_83/B1`` has 0.018 ns left. Eco-09
passes with functional setup at the slow corner of +0.449 ns without fill, +0.043 ns with the
ground net and +0.214 ns with FILL shapes.

From ``build/fill_timing_eco08/summary.txt``, the check failing on eco-08:

.. code-block:: text

   worst pins over the slew limit, func slow ground net (36 pins)
        limit       slew      slack  pin
       2.5074     2.7324    -0.2250  eco_cell_83/B1
       2.5074     2.7195    -0.2121  g_bank[3].u_bank.gq_count[0]$_DFF_PP0_/D
       2.5074     2.7194    -0.2120  _071082_/A
       2.5074     2.7194    -0.2120  _060600_/Y
       2.5074     2.6190    -0.1116  eco_cell_71/B1

   FAIL limits: func slow ground net: 36 pins over the slew limit, worst eco_cell_83/B1 at 2.732 ns against 2.507 ns
   FAIL limits: func slow FILL shapes: 13 pins over the slew limit, worst eco_cell_83/B1 at 2.641 ns against 2.507 ns
   FAIL limits: scan slow ground net: 36 pins over the slew limit, worst eco_cell_83/B1 at 2.732 ns against 2.507 ns
   FAIL limits: scan slow FILL shapes: 13 pins over the slew limit, worst eco_cell_83/B1 at 2.641 ns against 2.507 ns
   FAIL margin: func slow setup slack -0.312 ns, ground net
   FAIL margin: func slow setup slack -0.127 ns, FILL shapes

The counts equal those of the separate script on eco-08a. The eco-08 layout read here is the
ECO after its repair sized cells before buffering (run record ECO flops on clock leaves chosen by arrival), not
eco-08a. It has 93,671 nets against 93,799, its fill has
96,099 pieces on Metal1 against 96,049, and its functional setup at the slow corner is
+0.176 ns without fill (against +0.262 ns) and -0.312 ns with the ground net.

Three copies of route-21's reports, each with the functional slow report with the ground
net changed by hand, were also checked once outside the target. Without the fanout count,
with an empty limits section and with a slew count of 2 beside a pin list that holds none,
each gave ``FAIL report`` (no count of pins over the fanout limit, section limits is empty,
and the pins listed disagree).

Clock keep-out, an option
-------------------------

Because the latest sink with fill is close to the cap, two keep-outs for clock wires were
tried on route-21's fill list, outside the project and without changing
``flow/metal_fill.py``. A throwaway KLayout script read the routed DEF with net names, took
the clock nets' wires, grew them by 1.0 um and dropped each fill box that overlapped them.
The fill was not redrawn around the gap, so the density loss is an upper bound, and the
layout was checked neither for density nor for DRC. The arrivals are derated, from the run at
commit ``1a177bd``.

=================================  ==========  ===========  ============  ===================
fill as a ground net               clock nets  latest sink  func setup,   fill removed
                                                            slow          (points of density)
=================================  ==========  ===========  ============  ===================
as shipped                         +17.2%      2.991 ns     +0.245 ns     none
1.0 um beside clock wires          +12.9%      2.959 ns     +0.266 ns     0.7 to 1.4, Metal2
                                                                          to Metal5
1.0 um beside, above and below     +6.4%       2.869 ns     +0.339 ns     1.2 to 6.3, Metal1
                                                                          to TopMetal1
=================================  ==========  ===========  ============  ===================

A keep-out on the clock wires' own layer gains 32 ps of insertion, and one that also clears
the layers above and below gains 122 ps. With the global densities of fill-01, the second
would still leave Metal4 near 37% and TopMetal1 near 29%, above their minimums of 35% and 25%.
It stays an option and is not implemented, because on route-21 every margin is positive with
the fill as a ground net and the latest sink is inside the cap on sign-off's basis. The
shipped layout stays as it is. Neither keep-out was tried on eco-08a, and neither would address its
setup failure.

Checks that must fail
---------------------

Every call of ``make fill-timing`` also runs the check on a copy of the reports whose
functional slow report with the ground net is cut off 100 lines into its first clock section,
and on the real reports with an insertion limit of 2.0 ns. Both cases run also when the check
itself has failed, and the check's status is returned last. Every call at ``74a0a0a``, on
route-21 and eco-08a with either extractor, caught both, on the arrivals without derate. At
``ef5f4de`` the calls on route-21, eco-08 and eco-09 caught both again, and the truncated
report was caught on the new section order (``sections setup hold limits clock, where setup
hold limits clock clock_without_derate end are expected``):

.. code-block:: text

   fill-timing: tests/cases/fill_timing_truncated.sh caught: FAIL report: build/eco/fill_timing/case_truncated/grounded/func_slow.txt: sections setup hold clock, where setup hold clock clock_without_derate end are expected
   fill-timing: an insertion limit of 2.0 ns caught: FAIL insertion: func slow core_clk, no fill: latest sink 2.679 ns without derate (2.812 ns derated) over 2.0 ns at g_bank[3].u_bank.g_gc_entry[7].destination[1]$_DFF_P_/CLK

Two calls failed on the way. The first after the second clock section was added stopped in
the truncated case's script, whose search for the clock section found both
(``Illegal number: 69641``), and make ended with an error. The first call on eco-08a stopped
after the failed check, so neither case ran. Both were fixed before the runs above. A limit
of 2.9 ns, between the latest sink without derate and the derated one, passes, as it must
when the cap is judged without derate.

Release run of 1.1
------------------

``make signoff`` at ``b66c4ef`` ran ``make fill-timing`` and ``make eco-fill-timing`` on
route-22 and eco-10, whose routed DEFs equal route-21's and eco-09's byte for byte, and whose
fill GDS files hold the same count of fill boxes. Both passed, with every figure equal to route-21's and
eco-09's above within 1 ps, and both failing cases were caught. That commit did not yet
count the pins over the limits, so the same targets ran again at ``331d0a7`` on the release
run's build, into ``build/fill_timing_limits`` and ``build/eco/fill_timing_limits`` with ``-o``
on the layout files. Both passed with no pin over a slew, capacitance or fanout limit:

.. code-block:: text

   PASS fill_timing: setup and hold slack at least 0, no pin over a slew, capacitance or fanout limit and every clock sink within 3.0 ns without derate, in modes func scan at corners slow fast, without fill and with each variant; latest sink 2.848 ns without derate (2.991 ns derated) in scan slow core_clk, ground net

Weaknesses
----------

The insertion margin with fill is thin. With the fill as a ground net, the latest sink of
both route-21 and eco-08a is 2.848 ns without derate (0.152 ns inside the 3.0 ns limit) and
2.991 ns with the 5% derate (9 ps inside). OpenROAD's extraction gives 2.827 and 2.968 ns.
Eco-08a fails functional setup at the slow corner with fill, by 0.313 ns with the ground net
and 0.127 ns with FILL shapes, and its slowest nets pass the 2.51 ns transition limit. The
target did not check transitions then, so that was found by a separate script. The target
now fails on it.

The limit check reads the violating pins off the text of ``report_check_types`` at four
digits, so a pin over its limit by less than 0.00005 would print a slack of zero and fail the
report as unreadable, not as a limit. Only the five worst pins of each kind are listed. The
fanout count takes the timer's, and sign-off sets antenna diodes aside, so the two counts
can differ. The truncated-report case cuts a clock section, and the limits section
alone was cut only by hand.

Not run
-------

Sign-off was not run on any of these extractions, and crosstalk was not timed, since every
coupling counts as capacitance to ground. Floating fill could not be extracted, so the ground
net stays a bound, and how far below it the real fill lies is not known. Activ fill, the
macros' own wires under the fill and the typical corner are left out. The port registers are
those at the end of a timed path from an input or at the start of one to an output, so they
include the reset synchronizers (887 and 164, where sign-off counts 885 and 162 on route-20).
