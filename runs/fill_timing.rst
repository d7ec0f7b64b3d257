Metal fill and timing
=====================

Route-21 is the base layout of this build, made by ``make gds`` with every stage run again at
commit ``43742ab``. Its GDS carries the metal fill of ``flow/metal_fill.py``, which sign-off's
extraction does not see, because the fill exists only in the GDS. ``make fill-timing`` reads
that fill back into the routed DEF and times the layout with and without it (integration
notes, section Metal fill and timing). The figures below come from ``make fill-timing
THREADS=4`` at commit ``1a177bd``, in a worktree whose build folder was a copy of route-21's,
and make was given ``-o build/gds/dory_mus.gds -o build/route/dory_mus.def`` so that it took
the copy as built. The target took 86 s and at most 1.4 GB.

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

The piece counts equal those that the fill step printed for route-21. With the fill as a
ground net, the router's extraction also checks that no piece touches a signal wire, since it stops
on a short. A first probe whose test fill overlapped wires stopped that way, and
the real fill passed.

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

Results
-------

From ``build/fill_timing/summary.txt``:

.. code-block:: text

   wires           nets     all (pF)   change  clocks (pF)   change
   no fill        93565       1591.9    +0.0%        87.13    +0.0%
   ground net     93565       1713.6    +7.6%       102.10   +17.2%
   FILL shapes    93565       1672.3    +5.1%        96.70   +11.0%

   func   slow   setup  ground net      +0.245    -0.338  u_ingress.push_expected[24]$_DFFE_PP_/D
   scan   fast   hold   ground net      +0.041    +0.003  u_core_reset.sync_q[0]$_DFF_PN0_/RESET_B
   func   slow   grounded core_clk    887   2.605 (+0.085)   2.711 (+0.069)     12   2.448 (+0.076)   2.991 (+0.178)  +0.1865
   PASS fill_timing: setup and hold slack at least 0 and every clock sink within 3.0 ns, in modes func scan at corners slow fast, without fill and with each variant

Worst slack in ns, with the fill as a ground net, in the router's extraction and in
OpenROAD's:

======  ======  ======  ===============  ===============  ===============  ===============
mode    corner  check   router, no fill  router, fill     OpenROAD, none   OpenROAD, fill
======  ======  ======  ===============  ===============  ===============  ===============
func    slow    setup   +0.583           +0.245           +0.677           +0.396
func    fast    hold    +0.121           +0.120           +0.121           +0.120
scan    slow    setup   +16.423          +15.556          +16.524          +15.734
scan    fast    hold    +0.038           +0.041           +0.039           +0.041
======  ======  ======  ===============  ===============  ===============  ===============

Latest clock sink at the slow corner, in ns:

=========================  ========  ==========  ===========
extractor                  no fill   ground net  FILL shapes
=========================  ========  ==========  ===========
router                     2.812     2.991       2.910
OpenROAD                   2.806     2.968       2.806
=========================  ========  ==========  ===========

The timer was the router's in every case. Without fill, OpenROAD's extraction gives +0.677
ns of functional setup, close to sign-off's +0.678 ns on route-20, and the router's gives the
+0.583 ns of the routed stage's own report. Every margin stays positive, and the latest sink
stays inside the 3.0 ns cap, by 9 ps in the router's extraction with the fill as a ground
net. The fill raises the clock nets' capacitance by more than twice the share of the other
nets, because the clock wires keep wider spacing and the fill takes the room beside and over
them.

The first run read no Liberty before extraction. The router's extraction then cut the wires
into 2,002,223 pieces instead of 1,795,577, gave functional setup +0.568 ns without fill and
a latest sink of 2.854 ns with the fill as a ground net. The target now reads the slow
Liberty first, as the routed stages do, and OpenROAD needs it anyway.

Clock keep-out, an estimate
---------------------------

Because the latest sink is only 9 ps inside the cap, two keep-outs for clock wires were
tried on the fill list, outside the project and without changing ``flow/metal_fill.py``.
A throwaway KLayout script read the routed DEF with net names, took the clock nets' wires,
grew them by 1.0 um and dropped each fill box that overlapped them. The fill was not
redrawn around the gap, so the density loss is an upper bound and the layout was not checked
for density or DRC.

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

A keep-out on the clock wires' own layer gains 32 ps, and one that also clears the layers
above and below gains 122 ps. With the global densities of fill-01, the second would still
leave Metal4 near 37% and TopMetal1 near 29%, above their minimums of 35% and 25%. It is not
implemented, because no margin is broken and it changes the shipped GDS.

Checks that must fail
---------------------

Every call of ``make fill-timing`` also runs the check on a copy of the reports whose
functional slow report with the ground net is cut off 100 lines into its clock section, and
on the real reports with an insertion limit of 2.0 ns. Both are caught:

.. code-block:: text

   fill-timing: tests/cases/fill_timing_truncated.sh caught: FAIL report: build/fill_timing/case_truncated/grounded/func_slow.txt: sections setup hold clock, where setup, hold, clock and end are expected
   fill-timing: an insertion limit of 2.0 ns caught: FAIL insertion: func slow core_clk, no fill: latest sink 2.812 ns over 2.0 ns at g_bank[3].u_bank.g_gc_entry[7].destination[1]$_DFF_P_/CLK

Not run
-------

The ECO revision was not measured, because its layout was being rebuilt. Sign-off was not run
on any of these extractions, and crosstalk was not timed, since every coupling counts as
capacitance to ground. Activ fill, the macros' own wires under the fill and the typical
corner are left out. The port registers are those at the end of a timed path from an input
or at the start of one to an output, so they include the reset synchronizers (887 and 164,
where sign-off counts 885 and 162 on route-20).
