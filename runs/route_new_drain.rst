Routed layout of the drain after freeze
=======================================

Runs route-16 and route-17 lay out the RTL of ``d7dc0f1`` (the drain of ``cc06132`` as cut in
``c32c13f``, with the bank aging of ``d7dc0f1``) on the fixed outline of the frozen RTL. Both
were built in a separate worktree from committed files, route-16 with the flow of ``b56271f``
and route-17 with that of ``5171d8d``. route-17 is the routed base.

.. image:: route_new_drain.png
   :alt: routed dory_mus, run route-17

The picture is ``make picture`` of route-17, drawn from its routed DEF: registers coloured by
unit, other cells grey, macros solid, channels framed and the TopMetal1 straps as thin lines.

Cause
-----

route-15 put the drain of ``cc06132`` (61,502 cells in synthesis) on this outline and did not
route: 1,205 gcell edges short of tracks at the first global route, up to 203% over bank 0's
upper way, and 51,776 violations after six passes of detailed routing. Commit ``2cdd9d4`` has
since pipelined the drain's slot lookup and ``c32c13f`` cut its size. Synthesis of ``d7dc0f1`` gives 59,970
cells with 15,109 registers, of which 2,514 are in the drain (1,961 in the frozen RTL).

With the floorplan unchanged, route-16 placed this netlist and routed it. The first global
route left 6 gcell edges short of tracks, and detailed routing ended with no violation in two
minutes:

.. code-block:: text

   [WARNING GRT-9012] 8% of the die asks for more than detailed routing can fill, up to 133% near (619.2, 345.6) um. With 4092 tracks over 115% and 6 gcell edges short of free tracks (0.5 tracks a crowded gcell), most such dies close. ...
   [INFO DRT-0199]   Number of violations = 0.

The split of the columns was therefore kept. Placed, the spine is 48% full, the west strip 50%,
the cache column 31% and the east strip 35%, and the fullest channel mouth 44.0%. The
remaining edges short of tracks at the end of global routing are single wires into the pin
edges of bank 0 and bank 1, where the gcell straddles the macro edge (route-17, in squares of
200 um, x to the east):

::

   y\x    0  200  400  600  800 1000 1200 1400 1600 1800 2000 2200 2400 2600
    600    .    .    .    2    2    3    3    .    .    .    .    .    .    .
    400    .    .    .    .    .    1    4    .    .    .    .    .    .    .
    200    .    .    .    .    .    1    4    .    .    .    .    .    .    .

route-16 left two faults, both outside routing:

- ``make check-floorplan`` failed on utilization. The netlist starts at 53.2% of the fixed core
  (cells with scan flops 1,347,346 um2, macros 1,345,854 um2) and placement brought it to
  55.6%, over the band of 51.5 to 55.0% that was set for the frozen RTL.
- One clock leaf, driven by an ``sg13g2_buf_1`` that the tree builder had chosen, reached
  149.8 ps at three clock pins at the typical corner in the flow's extraction, against the
  limit of 150 ps. Every other clock pin was at 110 ps or less.

Fix
---

The placed band is now 51.5 to 56.5% (commit ``1f9f389``). 52% of the fixed core leaves
1,284,300 um2 for cells at the start, and this netlist takes 63,000 um2 (1.25 points) more, so
the band gets 1.5 points on top of the 3 for placement buffers. The design specification,
section Sizes, gives the derivation. A case that adds 2,000 ``sg13g2_buf_16`` (57.4%) fails the check.

The tree stage gives every leaf driver that the tree builder sized as ``sg13g2_buf_1`` an
``sg13g2_buf_2`` before the tree is balanced (commit ``5171d8d``, 26 drivers). route-17 has the
same placement as route-16, line for line. Its worst clock pin at the typical corner is
113.8 ps in the flow's extraction.

Results
-------

Flow figures are at the slow corner in the functional mode. The skew stage added no buffer in
either run, because no register missed setup after the routed repair, so the figures with and
without it are the same (``make margins``).

=========================================  ==============  ==============  ==============
figure                                     route-15        route-16        route-17
=========================================  ==============  ==============  ==============
utilization at the start, placed           53.6%, 56.0%    53.2%, 55.6%    53.2%, 55.6%
gcell edges short, first global route      1,205           6               3
gcell edges short, end of global route     1,727           60              20
router violations                          51,776          0               0
setup after the routed repair              --              +0.524 ns       +0.526 ns
setup after the skew stage                 --              +0.524 ns       +0.526 ns
skew buffers                               --              0               0
hold                                       --              +0.115 ns       +0.124 ns
core endpoints within 0.2 ns               --              0               0
worst clock pin at typical (flow)          --              149.8 ps        113.8 ps
cells without macros and fill              --              1,755,183 um2   1,763,217 um2
=========================================  ==============  ==============  ==============

route-14, the frozen RTL on the same outline, read -0.246 ns before the skew stage and +0.005 ns
after it, with 243 endpoints within 0.2 ns, 137 of them in the drain. On route-17 no endpoint
lies within 0.2 ns, and the nearest ones still lie in the drain. Within 0.8 ns there are 83,
37 of them in the drain, and the worst internal path runs from the cache's bypass flag into the
drain's completion status:

.. code-block:: text

   unit              endpoints   worst (ns)
   u_drain                  37       +0.526
   g_bank[0]                25       +0.646
   g_bank[2]                10       +0.658
   u_seg_cache               8       +0.567
     +0.526  u_seg_cache    u_drain        u_seg_cache.bypass_hit_q[1]$_DFF_PP0_/Q -> u_drain.done_status[0]$_DFFE_PP_/D
     +0.530  u_drain        u_drain        u_drain.check_lpn_q[169]$_DFFE_PP_/Q -> u_drain.op_row_q[2]$_DFFE_PP_/D

The routed repair stops at a margin of 0.5 ns, so these endpoints are the ones where it
stopped, not paths that limit the clock.

Sign-off
--------

The whole sign-off ran on route-17 in the worktree (``signoff run signoff/dory_mus.toml -j 8``,
26 minutes). It ended ``SIGNOFF FAIL``: 27 checks passed, and mutants, rebuilt and record
failed. Every check of the layout passed, both modes at every corner:

=================================  ============================================================
figure                             route-17, sign-off
=================================  ============================================================
setup, func, slow                  +0.601 ns, ``u_seg_cache.bypass_hit_q[1]`` to
                                   ``u_drain.done_status[0]``; typical +2.168 ns, fast +2.837 ns
hold, every mode and corner        +0.053 ns (scan, fast, ``core_rst_n`` into the reset
                                   synchronizer); func at fast +0.123 ns
clock tree                         mean latency 2.890 ns (core) and 2.702 ns (DMA) at the slow
                                   corner; port registers 0.156 ns from their mean (0.219 ns in
                                   scan mode); worst clock-pin slew at typical 112.0 ps
electrical                         no pin over slew, load or fanout
routing                            Metal2 to Metal5, 8.80 m of wire, 869,397 vias, no router
                                   violation, no DRC violation (extra rules and density not
                                   run), LVS clean with the macros as black boxes
power, IR drop                     84.7 mW, 0.073% static drop
area                               cells 1.763 mm2 with the macros' 1.346 mm2, 61.5% of the core
=================================  ============================================================

Route-13 read +0.040 ns of setup at sign-off, with 93 skew buffers, and 149.6 ps of clock-pin
slew. The three misses are not in the layout:

- mutants: 25 of 30 mutants caught (83.3% against 85%). The survivors are the bench's, the
  same count as in the function sign-off of ``d7dc0f1`` (``u_drain.victim_fresh``,
  ``u_drain.miss_equal_q``, ``u_drain.set_equal_q``, ``u_seg_cache.read_started_q``, and
  ``lookup_start`` of bank 2 never reset).
- rebuilt: the committed views of the base are those of route-13. The run found no
  ``build/views/base``, because ``make views-base`` had not been run. Built afterwards from
  route-17, the abstract differs in its antenna areas and each timing model in its tables, so
  all four items fail against the committed files.
- record: 9 of 19 figures differ from ``runs/signoff.csv``, which holds route-13's (setup
  +0.601 against +0.040 ns, 59,958 cells in synthesis against 55,640, 8.80 against 8.33 m of
  wire, 84.7 against 81.6 mW, and the bench figures of the new RTL).

Both of the last two follow from a new base. Clearing them means recording route-17 with
``--record`` and committing its views, which moves the reference away from route-13, on which
the relocation-priority ECO is built.

The project's checks then passed on route-17 in the worktree: ``make check-placed
check-floorplan check-tree four-state`` with their failing cases caught, and ``make scan-shift``
on the routed netlist.

What failed or was not checked
------------------------------

- route-16 had no sign-off. Its clock-pin slew and utilization band are from the flow and
  ``make check-floorplan``.
- The nearest setup endpoints of route-17 still lie in the drain, at +0.601 ns at sign-off, and
  the routed repair inserted 6,772 hold buffers over its four rounds (route-13: 2,072). Neither
  was looked into further.
- DRC ran without the kit's extra rules and density checks, LVS took the macros as black
  boxes, and the IR figure rests on ideal feeds at every TopMetal1 pin shape. The stricter
  antenna deck was not run on the GDS.
- The flow figures come from the flow's extraction at the slow corner in the functional mode.
  The bench in the sign-off run is that of ``5171d8d``, and tests added to the bench after it
  were not run here.
- The README, the integration notes and the committed views still describe route-13.
