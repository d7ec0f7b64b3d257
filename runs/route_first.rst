First routed layout and sign-off
================================

The flow now runs from the placed layout through the clock tree (``make cts``), global routing with
repair, detailed routing, repair on extracted wires (``make route``), fill (``make fill``) and the
GDS merge (``make gds``). Signals route on Metal2 to Metal5 with pin access on Metal1, so nothing
but the grid lies on TopMetal1 and TopMetal2 is empty. The tree is described in ``clock_tree.rst``
and the grid's Metal5 straps over the rows in ``grid_row_straps.rst``. From the placed layout to
GDS takes 12 to 35 minutes on eight threads, most of it in detailed routing.

.. image:: route_first.png

Global routing
--------------

The first global route (route-01) took capacity off the lower layers (0.3 on Metal2 down to 0.1 on
Metal5) and ended with 2,397 gcell edges over it. Without the adjustments the crowding falls to a
few dozen edges, but the first routes of the repaired placement then miss setup by 4.7 ns, because
the channel mouths are full and nets that meet there are led round a macro column. In a trial route
of the placed layout one net with 453 um between its pins went out of the east mouth of cache
channel 1, round the top of the cache column and back into the spine, 1,700 um in all. The cache channels' west mouths are
the tightest places:

======================  ===========================  ======================================
channel                 nets across the west mouth   horizontal tracks (Metal3, Metal5)
======================  ===========================  ======================================
cache channel 0         396                          474
cache channel 1         416                          474
bank channels 0 to 3    232 to 300                   568
======================  ===========================  ======================================

The stage therefore routes once, then repairs on the routes' parasitics and routes incrementally
what the repair touched, up to six rounds, which took route-02 from -4.75 to +0.32 ns. At the end
of route-06 88 gcell edges are over capacity. Nine of them are true crowding at the west mouth of
cache channel 1, and 79 are edges of capacity zero just inside a macro, where a macro pin lies
in a gcell that the macro mostly covers:

=================================  ==========  ==========================
place                              crowding    edges of capacity zero
=================================  ==========  ==========================
cache channel 1                    9           57
cache column outside the channels  0           15
bank channels 0 and 1              0           7
=================================  ==========  ==========================

Detailed routing was started with these edges open, against the rule of starting only without
overflow, since a single track on edges that only lead into pins was thought within the router's
reach. It was, in every run but route-05, in 1.5 to 7 minutes.

Repair on extracted wires
-------------------------

The detailed routes part from the global ones. On the first extraction after detailed routing
setup was short by 0.75 to 1.84 ns, 19 to 53 pins were over slew or load limits and hold was under
its 0.1 ns margin, where the global routes had shown none of this. The repair stage extracts,
repairs slew and load with 20% in hand, setup to a margin of 0.5 ns and hold to 0.1 ns, routes the
changes and extracts again, up to four rounds. Sign-off scales the rules' capacitance by 1.12 at
the slow corner, which the flow's nominal extraction does not, so the flow's setup figure runs 0.3
to 0.6 ns above sign-off's.

A report of route-02 showed hold into the macros' ``A_BIST_DIN`` missing by 0.68 ns, but that
report had extracted without passing the result to the timer, which then timed the layout with
no wires at all. The stages now hand the extraction over as SPEF, and the same layout met hold.

Sign-off
--------

The full sign-off ran on route-06, the RTL of ``050de23`` with the flow of ``a68cb80``, in a copy of
that checkout (``signoff run signoff/dory_mus.toml --out build/signoff_full``, 26 minutes). 26
checks passed, among them routing, antennas, DRC, LVS, the grid, static drop, clocks and hold in
both modes at every corner. Excerpts are in ``signoff_route06.txt``.

===============  ===================================================================  ==========
check            miss                                                                 figure
===============  ===================================================================  ==========
slack            setup, func mode, slow corner, 223 of 31,306 endpoints, TNS -21.5 ns  -0.409 ns
electrical       slew at ``g_bank[2]`` and ``[3].u_bank.clear_tag[11]/D`` and one     2.844 ns
                 more pin, func and scan modes, slow corner (limit 2.507 ns)
mutants          20 of 30 caught (85% required), the bench's open item                66.7%
record           no row in ``runs/signoff.csv`` yet                                   --
===============  ===================================================================  ==========

The worst setup paths:

.. code-block:: text

   u_bist.sweep_start$_DFF_PP0_ -> g_bank[2].u_bank.u_way0.u_macro/A_ADDR[7]   -0.409
   u_bist.sweep_start$_DFF_PP0_ -> g_bank[2].u_bank.u_way1.u_macro             -0.408
   u_seg_cache.bypass_half_q[0]$_DFFE_PP_ -> u_seg_cache.bypass_data_q[46]      -0.356

The first runs from the BIST unit at the south end of the spine to the address pins of bank 2,
through an ``o21ai_1`` driving 113 fF and ``and2_2``/``and3_2`` gates driving 320 to 350 fF. The
second runs inside the segment cache across the mouth of a cache channel. Both are long nets that
the flow's extraction prices 12% below sign-off, and repair on extracted wires stops improving at
+0.15 ns by its own reckoning before reaching its 0.5 ns margin.

=================  ======  ======  ======  ======
figure             slow    typ     fast    limit
=================  ======  ======  ======  ======
setup, func (ns)   -0.409  +1.921  +2.699  0
hold, func (ns)    +0.376  +0.210  +0.100  0
hold, scan (ns)    +0.180  +0.099  +0.051  0
=================  ======  ======  ======  ======

The core tree reaches every sink within 2.61 ns at the slow corner and the registers on port paths
lie within 0.30 ns of their mean. Static drop is 0.91 mV (0.08%), read with every TopMetal1 strap
as an ideal supply, so it says little until the chip's feed points are known. DRC ran without the
kit's extra rules and without density, and the macros are black boxes to it.

Runs that did not reach sign-off
--------------------------------

route-05 cut every net over 800 um in repair, to catch the slew that sign-off reads at the far end
of long nets (3.76 ns on one 4.6 mm net of route-04, where the router's timer read 1.70 ns). The cuts
moved so many nets that detailed routing left 156 violations and 335 nets over antenna ratios,
mostly over ``u_seg_cache.g_macro[2]``. route-06 cuts at 1,500 um.

The RTL of ``3d74f02``, with the drain's and segment cache's new operation registers, does not route
with this flow (route-07). Its global route ends with 363 gcell edges over capacity, mostly in and
around cache channel 1, up to 166% near (1786, 1224) um, and detailed routing still had 25,367
violations after 16 minutes, when it was stopped.

What limits each class, and what to try next
--------------------------------------------

- Setup is limited by long nets through the channel mouths and across the spine. Next: repair with
  wire capacitance taken 12% higher, as sign-off does, or with a larger margin, and place the BIST
  sweep start and the cache bypass logic nearer their loads.
- Slew is limited by long nets that the router's timer reads as fast. Next: cut nets longer than
  about 1,200 um at global route only, where cuts cost no detailed routing.
- Routing is limited by the cache channels' west mouths, which 400 nets cross in 100 um. Next: widen
  the cache channels toward the 120 um of the bank channels, or bring the cache pipelines' logic
  into the channels, before the newer RTL can route.
- The overflow at global route ends on edges of capacity zero at macro pin rows; moving the macro
  columns by a fraction of a gcell (7.2 um) may clear them.
- ``runs/signoff.csv`` needs a run with ``--record`` once a layout is the reference.
