Fixed outline, setup margin and room at the bank arbiters
=========================================================

Later RTL is laid out on the outline of the frozen RTL, and the functional ECO then runs on
that routed database with the clock tree frozen. This record covers the floorplan with the
outline as fixed figures (run route-14), the RTL after freeze on that outline (route-15), and
the two reports that ``make margins`` writes for the ECO, read on route-13 and on route-14.

Fixed outline (route-14)
------------------------

The floorplan now takes the die and core from the settings (``die_box`` and ``core_box``)
instead of sizing the core from the netlist's cell area at 52%. Columns and channels are
derived from the fixed core as before, and the floorplan report gives the utilization that
the netlist makes in it. route-14 is the frozen RTL (synthesis of ``01eadfa``, the same netlist
as route-13) through ``make gds`` with this floorplan, commit ``1d13197``.

==========================================  ==================================================
figure                                      route-14
==========================================  ==================================================
die                                         2,773.44 x 1,859.76 um, as route-13
core                                        2,753.28 x 1,837.08 um at (10.08, 11.34) um, as
                                            route-13
utilization at the start of placement       51.9% (cells with scan flops 1,281,707 um2, macros
                                            1,345,854 um2)
utilization placed, after the tree          54.3%, 56.5%
columns                                     west strip 607.8 um, spine 361.9 um, strips scaled
                                            by 1.293
fullest channel mouth, arbiter box          45.6%, 47.7% (placed)
setup and hold at the end of the flow       +0.005 ns, +0.128 ns (the flow's figures)
==========================================  ==================================================

The routed DEF, the netlist and the SPEF of route-14 equal those of route-13 line for line
once their date lines are left out, so the sign-off of route-13 stands for route-14's layout.

``make check-floorplan`` now holds the placed design to the fixed die and core, and
``tests/cases/floorplan_grown_die.tcl``, which makes both one row higher, fails it:

.. code-block:: text

   PASS outline: die 2773.44 x 1859.76 um, core 2753.28 x 1837.08 um, as fixed
   PASS utilization: 54.3% of the core, planned 52% at the start plus at most 3 points of port, scan enable and repair buffers
   check-floorplan: tests/cases/floorplan_grown_die.tcl caught: FAIL outline: die 0.00 0.00 2773.44 1863.54, not 0 0 2773.44 1859.76; ...

The utilization band stays at 51.5 to 55.0% of the core on the placed design. Placement adds
port, scan enable and repair buffers (51.9% at the start, 54.3% placed on route-14), so the
upper bound is the planned 52% with 3 points for them. With the core fixed, a figure under
the band means that the netlist has lost logic against the frozen RTL, and a figure over it
means that the core is fuller than it was planned for. The frozen RTL leaves 0.7 points
(about 35,000 um2, some 550 scan flops) under the upper bound.

RTL after freeze on the fixed outline (route-15)
------------------------------------------------

route-15 is the RTL of commit ``37094bd``, the drain that passes over absent entries (commit
``cc06132``), with the same flow. The netlist fills the fixed core beyond the planned 52%, and
``make check-floorplan`` fails on utilization:

.. code-block:: text

   PASS outline: die 2773.44 x 1859.76 um, core 2753.28 x 1837.08 um, as fixed
   FAIL utilization: 56.0% of the core, planned 52% at the start plus at most 3 points of port, scan enable and repair buffers

==========================================  ====================  ====================
figure                                      route-14              route-15
==========================================  ====================  ====================
cells, registers after synthesis            55,652, 14,542        61,502, 15,140
cells with scan flops                       1,281,707 um2         1,367,247 um2
utilization at the start, placed            51.9%, 54.3%          53.6%, 56.0%
gcell edges short of tracks, first route    26                    1,205
router violations after detailed routing    0                     51,776
==========================================  ====================  ====================

The crowding of route-15 is worst over the upper way of bank 0 near both ends of its channel,
up to 203% of the tracks near (1,368, 432) um. Detailed routing stopped after 6 passes with
51,776 violations left and 362 nets over antenna ratios, and the router named the wires over
that way as their main cause. Extraction then refused the layout, so the routed repair and the
later stages did not run and route-15 has no timing on routed wires
(``tools/logs/route_15.txt``). As it stands, the RTL after freeze does not route on this
outline with this flow. ``build/`` was then rebuilt as route-14.

Setup margin around the skew stage
----------------------------------

The skew stage gave registers a later clock through 93 buffers, and after each round it also
repaired setup and hold around the moved clocks: on route-14 it added 356 hold buffers and
resized 126 cells besides the 93. Taking the 93 buffers out of the final database would
leave those repairs in place, made for clocks that would no longer arrive late, and would
leave the changed clock nets without extracted wires. That layout never existed, so the
margin without the stage is read on the stage's input, the routed repair (stage 12), with
its extracted wires. Both readings are in the functional mode at the slow corner, with the
flow's extraction and sign-off's factors.

======================================  ===================  ===================
``core_clk``                            before (stage 12)    after (fill)
======================================  ===================  ===================
worst setup slack                       -0.246 ns            +0.005 ns
endpoints under 0                       180                  0
endpoints within 0.2 ns                 292                  243
of them clocked through a skew buffer   --                   166
======================================  ===================  ===================

``dma_clk`` keeps +2.091 ns with no endpoint within 0.2 ns in both. The figures of route-13 and
route-14 are the same. The internal endpoints within 0.2 ns sit mostly in the drain, and the
worst internal paths run from the cache's check compare into the drain's miss and slot
registers:

.. code-block:: text

   unit              endpoints   worst (ns)
   u_drain                 137       +0.005
   u_seg_cache              37       +0.056
   u_seg_engine             19       +0.073
   g_bank[1]                15       +0.064
     +0.005  u_seg_cache    u_drain        u_seg_cache.check_compare_valid_q$_DFF_PP0_/Q -> u_drain.miss_tag_q[9]$_DFFE_PP_/D
     +0.008  u_drain        u_drain        u_drain.op_check_q[1]$_DFFE_PP_/Q -> u_drain.slot_fresh_q[10]$_DFF_PP0_/D

Before the stage the same paths lead (-0.246 ns into ``u_drain.miss_tag_q[15]``, with 142
drain endpoints within 0.2 ns), and the worst port path is ``gc_done_ready`` into the status
counters at -0.150 ns. After it the worst port path is ``lkp_req_valid`` into
``u_lookup.skid_tag[7]`` at +0.045 ns. Sign-off read route-13 at +0.040 ns with 154 endpoints
within 0.2 ns, so the flow's extraction is the more pessimistic of the two here.

Bank arbiters
-------------

The arbiter of a bank is taken as the logic whose outputs ``start_host`` and
``start_relocate`` are registered as ``read_host`` and ``read_relocate``, traced back from
those registers to the registers that feed it, because the netlist keeps no name for
``gc_wins`` and the start signals. Its 51 to 53 cells include ``gc_wins``, the requests and
the aging terms. The head registers are ``gq_count``, ``gc_read_pointer``,
``gc_head_changed``, ``gc_head_free`` and the entries' ``lpn`` of the GC queue, and
``host_valid``, ``host_read_pointer`` and the entries' ``lpn`` of the host queue. The
paths are those from the head registers through the arbiter's cells to the address pins of
both ways, and to the other pins of the bank that the arbiter feeds. Free area is the site
area that cells do not take, fill cells counted as free, within 50 um and 100 um of the
arbiter's gates (its buffers and inverters left out, since they follow their nets).

==========================  =========  =========  =========  =========
route-13 and route-14       bank 0     bank 1     bank 2     bank 3
==========================  =========  =========  =========  =========
setup to ``A_ADDR``         +1.991     +1.460     +1.777     +1.253
hold to ``A_ADDR``, fast    +0.672     +0.950     +0.956     +1.062
hold to ``A_ADDR``, slow    +1.873     +2.507     +2.644     +2.940
setup to other pins         +1.236     +1.027     +0.448     +0.831
hold to other pins, fast    +0.357     +0.364     +0.398     +0.359
free within 50 um           24,849     30,308     41,835     37,446
                            (34.8%)    (38.8%)    (42.4%)    (44.0%)
free within 100 um          70,080     79,084     103,707    79,908
                            (37.8%)    (38.2%)    (40.0%)    (40.5%)
leaves within 50 um         102        86         131        101
of them with room           81         51         81         58
spare sinks below 8         226        124        233        143
==========================  =========  =========  =========  =========

Slacks are in ns and areas in um2. The worst setup path to the address pins starts at
``gq_count[0]`` in banks 1 to 3 and at ``host_valid[0]`` in bank 0. The lowest setup slack
to other pins, +0.448 ns in bank 2, runs from ``gq_count[0]`` to the bank's ``bist_mode``
register. The relocation-priority change adds a compare on ``gq_count``, so that path and the
address paths from ``gq_count`` are the ones that it lengthens.

Most of the arbiter's gates lie in the west strip beside the bank's queue registers, not at the
channel's address pins. Bank 0 has most of its gates at x 555 to 673 um and y 170 to 355 um,
near its channel's west mouth, and five inside the channel. The gates of banks 1 to 3 lie south
of their channels, bank 3 mostly at y 567 to 692 um against a channel at y 1,438 to 1,557 um.
None lies in the 120 um box at the middle of the address pins that the floorplan keeps 30% free
(34.7 to 40.2% free on route-13). The 30% that the specification asks around each arbiter holds
at its gates as well, at 34.8% or more within 50 um. The leaves listed are the clock nets of
registers within reach of the gates, with their drivers and sink counts in
``build/margins/*/arbiters.txt``, skew buffers among them.

Runs and what was not checked
-----------------------------

``make margins`` writes ``build/margins/base/`` from the database kept as the frozen base of
route-13 and ``build/margins/run/`` from ``build/route``, which held route-14. The base keeps no
SPEF of its routed repair, so that report extracts it again, and its figures equal those read
from route-14's stored SPEF. The synthesis of route-14 read a copy of the RTL at commit
``1d13197`` (unchanged since ``01eadfa``), given to make as ``DESIGN``.

- The whole sign-off was not run on route-14, whose layout equals route-13's. The margin
  reports were not run on route-15, which has no routed database. Both reports use the
  flow's extraction, not sign-off's, and the functional mode only.
- Hold at the address pins at the fast corner rests on the macros' -55 C view.
- The arbiter's extent depends on the tracing above. Gates on terms shared with other units,
  some in the spine, add their own surroundings to the free area and to the leaves.
- The constraints and the sign-off configuration changed after route-14 in comments and a
  reason only, on the wording of the SRAM capacitance limit.

Routed base of the RTL after freeze (route-17)
----------------------------------------------

``make margins`` on route-17 (RTL ``d7dc0f1``, whose layout route-18 repeats line for line) read
the same figures before and after the skew stage, because the stage added no buffer: core_clk
+0.526 ns with no endpoint within 0.2 ns, dma_clk +1.708 ns (flow extraction, func mode, slow
corner). At the bank arbiters, traced as for route-13 (slacks in ns):

==========================================  ===========  ===========  ===========  ===========
figure                                      bank 0       bank 1       bank 2       bank 3
==========================================  ===========  ===========  ===========  ===========
setup from the queue heads to A_ADDR        +1.521       +2.018       +2.363       +1.896
hold to A_ADDR, fast                        +0.900       +0.950       +0.675       +0.843
setup to other endpoints                    +1.720       +1.884       +1.647       +0.995
hold to other endpoints, fast               +0.316       +0.320       +0.248       +0.299
free within 50 um                           41.6%        35.2%        39.8%        33.7%
free within 100 um                          43.7%        35.5%        41.9%        36.9%
clock leaves within 50 um with room         55 of 76     58 of 85     42 of 60     73 of 104
==========================================  ===========  ===========  ===========  ===========

The ECO on this base (eco-04, run record release.rst) added 116 cells and moved 6, and its
setup slack fell to +0.089 ns, because its repair mends the patched paths to zero and not to
the base's margin.

Base with the clock gates at their registers (route-19)
-------------------------------------------------------

``make margins`` on route-19 (flow ``bd8be31``) read core_clk +0.582 ns before the skew stage and
+0.583 ns after it, which again added no buffer, with no endpoint within 0.2 ns, and dma_clk
+1.733 ns (flow extraction, func mode, slow corner). At the bank arbiters (slacks in ns):

==========================================  ===========  ===========  ===========  ===========
figure                                      bank 0       bank 1       bank 2       bank 3
==========================================  ===========  ===========  ===========  ===========
setup from the queue heads to A_ADDR        +1.486       +1.940       +2.434       +2.211
hold to A_ADDR, fast                        +0.850       +1.075       +0.666       +0.805
setup to other endpoints                    +1.839       +1.669       +1.611       +1.229
hold to other endpoints, fast               +0.317       +0.325       +0.258       +0.330
free within 50 um                           43.4%        37.3%        42.9%        35.5%
free within 100 um                          45.2%        37.5%        45.4%        40.0%
clock leaves within 50 um with room         57 of 78     56 of 85     41 of 60     68 of 100
==========================================  ===========  ===========  ===========  ===========

The ECO on route-19 (eco-05) added 128 cells and moved 5. Its worst setup path, +0.041 ns at
sign-off, starts at ``g_bank[3].u_bank.lookup_start``, not at a queue head, and reaches
``u_way1``'s ``A_ADDR[1]`` through four of the patch's cells (about 0.5 ns) and three weak
base gates that drive 68 to 70 fF (``remap31606``, ``remap31731``, ``_078530_``, 1.06 to 1.30 ns
each). The ECO's repair does not touch it because it meets zero, the repair's target, so the
table above, which traces only from the heads, does not show it. It is the ECO revision's
narrowest margin.

The ECO's repair now ends with a pass that gives larger cells to paths under 0.2 ns and adds,
removes and copies nothing (``b867879``). On route-19 it resized 10 base cells, and sign-off of
that ECO revision (eco-06, not recorded, every check passed but ``rebuilt`` and ``record``) read
setup +0.289 ns, with 128 cells added, 13 moved, 33 resized and 20 removed:

.. code-block:: text

   round 1: worst setup slack -0.892 ns, worst hold slack -0.031 ns, 16 pins over slew, load or fanout limits
   round 2: worst setup slack 0.014 ns, worst hold slack 0.022 ns, 0 pins over slew, load or fanout limits
   sizing to 0.20 ns: 10 base cells resized, worst setup slack 0.194 ns, worst hold slack 0.022 ns
