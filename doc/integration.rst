Dory-MUS integration notes
==========================

Dory-MUS (``dory_mus``) is a hard block of the SSD controller with 12 SRAM macros inside. It
sits between the host write path and GC engine on its west side, the FTL processor on its
north side and the DMA on its east side. Its ports, registers and behaviour are given in
the interface specification, and its implementation in the design specification. These
notes cover what the chip must provide around it.

Release 1.4
-----------

Release 1.4 changes no port, pin, pin shape, pin order or outline of either revision. Its base
is laid out anew from its RTL (run route-26), so its placement, clock tree and routes differ
from those of release 1.3, and its ECO revision is that base with the relocation priority
(eco-15: 131 cells added, 13 moved, the same seven flops as in the earlier releases). The
committed views in ``views/`` are those of release 1.4, and release 1.3's are kept in
``views/release-1.3/``. Sign-off of the base reads mean clock arrivals of 2.414 ns on
``core_clk`` and 2.246 ns on ``dma_clk`` at the slow corner and a spread of the port registers
of 0.263 ns, and of the ECO revision 2.414 ns, 2.246 ns and 0.261 ns.

At the ports, the segment streams move one beat a DMA cycle again, as in release 1.2: with the
DMA always ready and answering a load at once, a write-back of 129 beats takes 131 to 132 DMA
cycles and a load of 128 beats 128 (testbench, ``link_pace``). A CLEAN taken on the host port
before the ports close for BIST is processed, and its write-backs are taken before
``bist_ready`` rises. As in release 1.3, ``stat_dma_up`` rises one core cycle later after either
reset than in release 1.2, and each load beat and write-back acknowledgement takes one core
cycle more and each write-back beat one DMA cycle more through the block. No protocol rule of
the interface specification changes. The metal fill's timing of release 1.4 is in section
Metal fill and timing, after the earlier releases'. The rest of these notes gives the earlier
releases' runs where a figure was not measured again.

Clocks
------

``core_clk`` and ``dma_clk`` come from outside and are asynchronous to each other. Their
frequencies, and which ports belong to which clock, are given in the interface
specification, section Clocks and resets. The block divides neither clock and gates neither
at its boundary.

The port budgets count from the mean clock arrival at the port registers, so the chip
balances its side of each interface against that mean. These are the insertion delays to
match, measured by sign-off of the release run route-20 at every corner. Route-20 rebuilt
the base from an empty build folder at the release commit, and its routed layout is that of
route-19, the first with the clock gates placed at the centre of their registers.

==========  ========  ========  ========
clock       slow      typical   fast
==========  ========  ========  ========
core_clk    2.43 ns   1.55 ns   1.06 ns
dma_clk     2.25 ns   1.41 ns   0.95 ns
==========  ========  ========  ========

In functional mode at the slow corner, every port register is clocked within 0.154 ns of
that mean on ``core_clk`` (885 registers) and within 0.012 ns on ``dma_clk`` (162
registers). Scan mode counts every flop of each domain as a port register, and there the
core spread is 0.243 ns (route-20 sign-off).

The FTL processor and the flash channel blocks are built to 3.0 ns at the slow corner. The
timing models give the earliest and the latest sink of each tree as their minimum and
maximum clock tree paths (rising clock at a slew of 0, from the views of route-20):

==========  ===============  ===============  ===============
clock       slow             typical          fast
==========  ===============  ===============  ===============
core_clk    2.04 to 2.59 ns  1.30 to 1.70 ns  0.89 to 1.20 ns
dma_clk     2.10 to 2.12 ns  1.32 to 1.34 ns  0.90 to 0.92 ns
==========  ===============  ===============  ===============

Every sink is within the 3.0 ns that the design specification, section Clock tree, sets. At
the clock tree stage of route-20 the core tree spans 2.018 to 2.323 ns over 14,439 sinks (12
of them macro clock pins) at the slow corner, with wires estimated from the placement.
Sign-off of route-20, on its own extraction, reads the latest core port register in scan mode,
``g_bank[3].u_bank.g_gc_entry[7].destination[1]``, at 2.672 ns at the slow corner, 0.33 ns
inside the cap. The netlist views of route-20 contain no useful-skew buffers. The ECO
revision's views (run eco-10) give the same clock tree paths as the base's.

Resets and start-up
-------------------

``core_rst_n`` and ``dma_rst_n`` are active low. Each may be asserted at any time, and its
assertion takes effect at once. Each is released through a synchronizer in its own domain,
so its clock must be running when it is released. Either reset may be asserted alone, and
the interface specification, section Resets, gives the effect of each.

At power-up:

1. Hold ``scan_mode``, ``scan_en`` and ``bist_en`` at 0 and both resets low.
2. Start both clocks.
3. Release the resets, in either order.
4. Wait for ``stat_ready``, which rises when the log sweep after the release of
   ``core_rst_n`` has ended. Every core port stays not ready until then.
5. Write the configuration registers through the host stream, if the reset values do not
   suit.

``stat_dma_up`` shows that the DMA side is out of reset. The block takes updates and lookups
before that, but a drain that needs a segment waits for it.

In the timing models each reset pin has a setup arc to its clock, bound to one core period,
and no hold arc, because its release is synchronized inside the block.

A core reset empties the log, the queues and the segment cache. Mappings that are still in
the log or in dirty segments are lost, so before a planned core reset the firmware sets
FLUSH, waits for ``stat_log_entries`` to read 0, writes CLEAN, raises ``bist_en`` and waits
for ``bist_ready``, which rises only once the DMA has taken CLEAN's write-backs (interface
specification, section BIST mode), and it lowers ``bist_en`` while ``core_rst_n`` is low. A DMA reset alone loses nothing, and the block
repeats the transfers it cut.

DMA partner
-----------

The DMA is the block's partner on ``seg_ld_*`` and ``seg_wb_*``. The formats are in the
interface specification, section Ports. The DMA must meet these rules.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Rule
     - Detail
   * - Return loads in order
     - Every packet on ``seg_wb_*`` with ``tuser[0]`` = 1 is a load request of one beat. The
       DMA returns one packet of 128 beats on ``seg_ld_*`` for each, in request order, with
       TLAST on beat 128.
   * - Return the last complete write-back
     - The data of a load is that of the last complete write-back of the segment that left
       ``seg_wb_*`` before the load request, or the flash contents if there is none. A
       write-back of a segment always leaves before a later load request of it.
   * - Honour the abort flag
     - A write-back whose TLAST beat has ``tuser[1]`` = 1 was cut by a core reset and is
       discarded whole. It can be shorter than 129 beats.
   * - Keep an accepted write-back
     - The block takes a write-back as delivered once its TLAST beat has been accepted, and
       may then reuse the slot. The DMA keeps such a write-back through its own reset. A
       write-back whose TLAST was accepted just before a DMA reset can arrive a second time,
       with equal or newer data.
   * - Keep serving through a core reset
     - While ``dma_rst_n`` stays high, the DMA returns every load that it has received, even
       if the block's core is reset. The block counts them and discards their beats.
   * - Forget loads at its own reset
     - ``dma_rst_n`` must also reset the DMA's side of the segment streams. After it, the DMA
       returns no data for a load requested before it, because the block requests such loads
       again.
   * - Keep the stream rules
     - TVALID stays high with its data unchanged until the transfer. TREADY may change at any
       time.

For the segment throughput derived in the design specification, the DMA takes write-back
beats on ``seg_wb_*`` while it returns load data on ``seg_ld_*``.

BIST
----

BIST overwrites the log and the cache, so pending mappings must reach flash first. The
sequence is:

1. Write 1 to FLUSH and wait until ``stat_log_entries`` reads 0.
2. Write CLEAN. Step 3 waits until the DMA has taken its write-backs.
3. Raise ``bist_en`` and wait for ``bist_ready``. Entering BIST waits for the pipelines to
   empty and for the DMA to take every write-back requested, CLEAN's included (interface
   specification, section BIST mode), so lookup responses, GC completions and loads already
   requested must still be taken.
4. Drive one command a cycle on ``bist_*``. A write has ``bist_men`` and ``bist_wen`` high
   with data and bit mask. A read has ``bist_men`` and ``bist_ren`` high, with the expected
   data on ``bist_din``. With ``bist_addr[8]`` = 1 only the four 512-word cache macros take
   part.
5. Read ``bist_fail`` no sooner than 8 core cycles after the last read command. Its bit
   order is given in the interface specification, section Ports.
6. Lower ``bist_en`` and wait for ``stat_ready``, which rises after the log sweep. Then write
   0 to FLUSH, which BIST does not change.

The cache is empty after BIST, and segments are loaded again as the drain needs them.

Scan
----

In functional use ``scan_mode`` and ``scan_en`` are tied to 0. In test, ``scan_mode`` is 1
and both clocks run at 25 MHz. There are eight chains, from ``scan_in[i]`` to
``scan_out[i]``. In route-20 chains 0 to 6 are on ``core_clk`` and hold 2,057 or 2,058 flops
each, and chain 7 is on ``dma_clk`` and holds 706. In the scan shift test of the route-20
netlist a marker left every chain after as many cycles as the chain holds flops. While
``scan_mode`` is 1 the reset synchronizers pass the reset pins straight to the flops, so
``core_rst_n`` and ``dma_rst_n`` are held high during shift and act as direct resets in
capture. ``scan_en`` also enables every clock gate.

``scan_en`` reaches the flops of both domains, and the scan constraints time it against both
clocks, so the chip must deliver it within the hold window of each. The DMA tree is padded
to the latency of the core tree so that one arrival can meet both. The worst hold slack in
scan mode is +0.039 ns at the fast corner (route-20 sign-off), the closest margin of the
block.

Relocation priority (ECO revision)
----------------------------------

The ECO revision adds the configuration field GC_PRIORITY_THRESHOLD at address 0x01, bits
[2:0], with a reset value of 6. A relocation wins its bank's slot over a host update while
that bank's GC queue holds at least GC_PRIORITY_THRESHOLD entries. In the base revision
writes to 0x01 have no effect and host updates always win. The interface specification,
section Configuration registers, gives the write format and the rest of the behaviour. The
ports, pins, clock tree and power grid are the same in both revisions, so the chip needs no
change other than the views.

The ECO adds seven flops, and they join the core scan chains. In run eco-10, the ECO of
release 1.1 and of the committed views, chains 0 to 6 hold 2,057 to 2,062 flops (chain 0 is
the longest) and chain 7 still holds 706. The scan shift test of the eco-10 netlist passed on
all eight chains, so only the test patterns change.

Each new flop joins an existing leaf of the core tree, the one whose clock arrival is closest
to that of the registers it exchanges data with, among the leaves with a free sink whose
driver lies within 150 um. Sign-off of eco-10 passed (``SIGNOFF PASS``, 31 checks) with 145
cells added, 30 moved, 69 resized and 20 removed, setup +0.537 ns (functional mode, slow
corner) and hold +0.039 ns (scan mode, fast corner). The ECO stage put each of the seven
flops within 0.024 ns of the mean arrival of its partners (slow corner, derated), and every
core flop lies within 0.243 ns of the mean of 2.429 ns in scan mode, as in the base. In
functional mode the port registers are within 0.155 ns of it (run eco-08, whose leaves are
the same).

Release 1.0 shipped eco-07, where ``gc_threshold[1]`` and ``[2]`` hung on the net of a
balancing buffer, the nearest clock net with a free sink, and ``gc_threshold[1]`` was clocked
at 1.983 ns, 0.447 ns before that mean in scan mode.

Pins
----

=====  ================================================================  ======
edge   ports                                                             layer
=====  ================================================================  ======
west   ``host_*``, ``gc_*``                                              Metal3
north  ``lkp_req_*``, ``lkp_rsp_*``                                      Metal2
east   ``seg_ld_*``, ``seg_wb_*``, ``dma_clk``, ``dma_rst_n``            Metal3
south  ``bist_*``, ``stat_*``, ``scan_*``, ``core_clk``, ``core_rst_n``  Metal2
=====  ================================================================  ======

Pins sit in bit order, grouped by interface, in the team's pin order. The host and GC pins
are level with the bank column, the segment pins level with the segment engine, and
``core_clk`` below the spine near the middle of the south edge. The design specification,
section Floorplan, gives the pin counts, and the abstract gives each pin's position.

Power
-----

The block has one supply, VDD, and one ground, VSS, and the macros' array supply connects to
VDD inside. Signals inside use Metal1 to Metal5. The supply pins are the block's own vertical
TopMetal1 straps, 3.6 um wide and running the full height of the die. There are 46 of each
net, 60 um apart. The VSS straps start at x = 23.28 um and the VDD straps at x = 53.28 um
from the block's west edge, so the last ones lie at 2,723.28 and 2,753.28 um.

TopMetal2 is left to the chip. The chip straps the block with horizontal TopMetal2 straps of
each net, which may cross the block at any height and must be joined by TopVia2 to every
TopMetal1 strap of the same net that they cross. Every one of the 46 straps of each net must
be reached.

The static drop inside the block, measured by sign-off on route-20, is 0.070% of the supply
on VDD (0.84 mV at 1.2 V) and 0.050% on VSS (0.60 mV). Both figures took every TopMetal1 pin
shape as an ideal feed, that is, each strap held at the supply over its whole height. The
drop along the TopMetal1 straps between the chip's TopMetal2 straps, and the chip's own grid
drop, add to it and must fit in the share of the 3% limit that the chip leaves to the block.
Their size can be estimated from the power of route-20 (83.2 mW in the workload test at the
typical corner), which is 69 mA on each rail, or 1.51 mA a strap. A TopMetal1 strap has
0.021 ohm a square, so 5.8 mohm/um. With the current spread evenly along a strap fed at both
ends, the drop midway is 2.0 mV (0.17%) when the chip straps the block only at its top and
bottom edges, and under 0.1 mV with chip straps at most 200 um apart.

Metal fill and timing
---------------------

The metal fill on Metal1 to Metal5 and TopMetal1 is drawn into the GDS only (design
specification, section Density fill). Sign-off's extraction, the SPEF views and every timing
figure above are therefore without it. ``make fill-timing`` measures what the fill adds. It
takes the fill pieces of the shipped GDS, splits them into rectangles, draws them into the
routed DEF and extracts the layout with the rules of the routed stages, as the SPEF views
are extracted. Each mode is then timed at the slow and the fast corner, one corner a session,
against the same extraction without fill. ``make eco-fill-timing`` does the same for the ECO
revision, and ``FILL_TIMING_DEF``, ``FILL_TIMING_GDS`` and ``FILL_TIMING_DIR`` point it at
any other layout. The reports and a summary are written to ``build/fill_timing/`` (for the
ECO, ``build/eco/fill_timing/``).

Neither the router's extractor nor OpenROAD's has a model of floating fill, so the fill is
extracted in two ways:

=============  ==========================================================================
fill drawn as  how extraction takes it
=============  ==========================================================================
ground net     Every piece is grounded metal, as a supply strap is, beside, above and below
               the signal wires. A piece between two signal wires screens part of their
               coupling, which becomes capacitance to ground. This is the bound for setup,
               and the block is judged by it.
FILL shapes    The router's extractor adds capacitance to ground for them, but keeps every
               coupling between signal nets as it is without fill. OpenROAD's extractor
               ignores them.
=============  ==========================================================================

The timer counts coupling capacitance as capacitance to ground, so no figure here includes
crosstalk. Activ fill is left out, because the extraction rules have no layer below Metal1.
So are the macros' own wires under the fill on Metal5 and TopMetal1, since the macros are
timed from their Liberty views. TopMetal2 carries no fill.

Slacks are timed with the constraints' derates. Clock arrivals are reported twice, with the
constraints' 5% late derate and with every derate unset. The 3.0 ns insertion limit is
judged on the arrivals without derate, as sign-off judges it, and the derated arrivals are
printed beside them. Each session also counts the pins over the slew, capacitance and fanout
limits of the Liberty and the constraints, and the summary lists the five worst pins of each
kind (the pin nearest its limit where none is over). The target fails if any worst slack is
below zero, any pin is over one of these limits, any sink without derate is later than the
insertion limit, an arrival without derate is not below the derated one, or a report is
missing, cut off or has a line it cannot read.

Slack
~~~~~

The figures below come from ``make fill-timing`` and ``make eco-fill-timing`` in the release
run of 1.1 (route-22 and eco-10). The check of slew, load and fanout limits came later, and
the same targets at commit ``331d0a7`` ran it on that run's build (no pin over a limit in
either revision) and on route-21 and eco-09, whose routed DEFs equal route-22's and eco-10's
byte for byte. With the fill drawn as a ground net, both revisions gain 7.6% of
extracted wire capacitance and about 17% on the clock nets (5.0% and 11% as FILL shapes).
Worst slack in ns, from the router's extraction:

======  ======  ======  =======  ==========  ===========  =======  ==========  ===========
layout                  route-22                           eco-10
----------------------  --------------------------------  --------------------------------
mode    corner  check   no fill  ground net  FILL shapes  no fill  ground net  FILL shapes
======  ======  ======  =======  ==========  ===========  =======  ==========  ===========
func    slow    setup   +0.583   +0.245      +0.375       +0.449   +0.043      +0.214
func    slow    hold    +0.376   +0.357      +0.365       +0.353   +0.357      +0.355
func    fast    setup   +2.856   +2.820      +2.833       +2.856   +2.820      +2.833
func    fast    hold    +0.121   +0.120      +0.121       +0.102   +0.101      +0.100
scan    slow    setup   +16.423  +15.556     +15.888      +16.420  +15.557     +15.888
scan    slow    hold    +0.205   +0.219      +0.213       +0.206   +0.219      +0.213
scan    fast    setup   +25.027  +24.761     +24.864      +25.028  +24.762     +24.864
scan    fast    hold    +0.038   +0.041      +0.040       +0.038   +0.041      +0.040
======  ======  ======  =======  ==========  ===========  =======  ==========  ===========

In the base the fill costs functional setup 0.338 ns at the slow corner, and the worst path
moves to ``u_ingress.push_expected[24]``. Single paths lose up to 0.811 ns, the most being
those from ``g_bank[0].u_bank.gc_read_pointer[1]`` to the address pins of both way macros of
bank 0 (slack 1.159 to 0.348 ns). Hold changes by at most 0.02 ns at the worst endpoint of
any mode and corner, because the clock and the data paths slow down together.

In the ECO revision the fill costs 0.406 ns, and the worst path with the fill as a ground net
ends at ``g_bank[0].u_bank.u_way1.u_macro/A_ADDR[5]``, through the ECO's arbiter. The ECO
layouts before eco-09 failed here: eco-08a had +0.262 ns without fill and -0.313 ns with it,
on ``g_bank[2].u_bank.gc_priority``, whose path ran through single-strength cells on long
nets, and the same nets broke the Liberty's 2.51 ns transition limit with fill (run record
Metal fill and timing). The cause was the ECO's weak drivers on long wires, not fill beside
the clock nets, so the ECO's repair now works to the routing stages' margins of setup (0.5 ns),
slew and load (80% of their limits) instead of a change to the fill.

Release 1.2: ``make fill-timing`` and ``make eco-fill-timing`` on drain-01 and eco-12 in the
working build, and again in the release run on drain-02 and eco-13 with the same figures. Both
pass, with no pin over a slew, load or fanout limit and the latest clock sink at 2.848 ns
without derate (2.991 ns derated) in scan mode at the slow corner with the fill as a ground
net, as in release 1.1. Worst slack in ns, from the router's extraction:

======  ======  ======  =======  ==========  ===========  =======  ==========  ===========
layout                  drain-01 (base 1.2)                eco-12 (ECO revision 1.2)
----------------------  --------------------------------  --------------------------------
mode    corner  check   no fill  ground net  FILL shapes  no fill  ground net  FILL shapes
======  ======  ======  =======  ==========  ===========  =======  ==========  ===========
func    slow    setup   +0.479   +0.227      +0.341       +0.492   +0.079      +0.274
func    slow    hold    +0.376   +0.357      +0.365       +0.376   +0.357      +0.366
func    fast    setup   +2.856   +2.820      +2.833       +2.856   +2.820      +2.833
func    fast    hold    +0.121   +0.120      +0.121       +0.109   +0.104      +0.106
scan    slow    setup   +16.422  +15.553     +15.887      +16.417  +15.552     +15.885
scan    slow    hold    +0.205   +0.218      +0.213       +0.205   +0.218      +0.213
scan    fast    setup   +25.027  +24.761     +24.863      +25.026  +24.760     +24.863
scan    fast    hold    +0.038   +0.041      +0.040       +0.038   +0.041      +0.040
======  ======  ======  =======  ==========  ===========  =======  ==========  ===========

In base 1.2 the worst functional path at the slow corner ends at
``u_drain.miss_tag_q[14]``, behind the drain ECO's candidate terms, with and without fill; the
fill costs it 0.252 ns. In the ECO revision 1.2 the worst path with the fill as a ground net
ends at ``g_bank[0].u_bank.u_way0.u_macro/A_ADDR[0]``, through the relocation ECO's arbiter, as
in eco-10, and keeps +0.079 ns against eco-10's +0.043 ns.

Release 1.3: ``make fill-timing`` and ``make eco-fill-timing`` on route-25 and eco-14 in the
working build. Both pass, with no pin over a slew, load or fanout limit and the latest clock sink
at 2.834 ns without derate (2.975 ns derated) in scan mode at the slow corner with the fill as a
ground net. Worst slack in ns, from the router's extraction:

======  ======  ======  =======  ==========  ===========  =======  ==========  ===========
layout                  route-25 (base 1.3)                eco-14 (ECO revision 1.3)
----------------------  --------------------------------  --------------------------------
mode    corner  check   no fill  ground net  FILL shapes  no fill  ground net  FILL shapes
======  ======  ======  =======  ==========  ===========  =======  ==========  ===========
func    slow    setup   +0.517   +0.339      +0.403       +0.506   +0.254      +0.344
func    slow    hold    +0.349   +0.246      +0.317       +0.210   +0.246      +0.253
func    fast    setup   +2.884   +2.836      +2.853       +2.883   +2.836      +2.852
func    fast    hold    +0.117   +0.117      +0.117       +0.032   +0.056      +0.047
scan    slow    setup   +16.064  +15.375     +15.665      +16.057  +15.325     +15.611
scan    slow    hold    +0.220   +0.246      +0.245       +0.210   +0.246      +0.245
scan    fast    setup   +24.927  +24.723     +24.805      +24.928  +24.716     +24.800
scan    fast    hold    +0.065   +0.081      +0.074       +0.032   +0.056      +0.047
======  ======  ======  =======  ==========  ===========  =======  ==========  ===========

In base 1.3 the worst functional path at the slow corner ends at ``u_drain.op_row_q[14]`` with
and without fill. In the ECO revision the worst path with the fill as a ground net ends at
``g_bank[1].u_bank.u_way1.u_macro/A_ADDR[4]``, through the relocation ECO's arbiter.

Release 1.4: ``make fill-timing`` and ``make eco-fill-timing`` on route-26 and eco-15 in the
working build. Both pass, with no pin over a slew, load or fanout limit and the latest clock sink
at 2.849 ns without derate (2.992 ns derated) in scan mode at the slow corner with the fill as a
ground net. Worst slack in ns, from the router's extraction:

======  ======  ======  =======  ==========  ===========  =======  ==========  ===========
layout                  route-26 (base 1.4)                eco-15 (ECO revision 1.4)
----------------------  --------------------------------  --------------------------------
mode    corner  check   no fill  ground net  FILL shapes  no fill  ground net  FILL shapes
======  ======  ======  =======  ==========  ===========  =======  ==========  ===========
func    slow    setup   +0.538   +0.191      +0.491       +0.673   +0.181      +0.389
func    slow    hold    +0.357   +0.250      +0.308       +0.322   +0.250      +0.301
func    fast    setup   +2.886   +2.811      +2.835       +2.886   +2.811      +2.835
func    fast    hold    +0.121   +0.127      +0.127       +0.095   +0.084      +0.088
scan    slow    setup   +13.560  +12.605     +12.970      +13.484  +12.549     +12.906
scan    slow    hold    +0.212   +0.250      +0.238       +0.213   +0.250      +0.238
scan    fast    setup   +23.910  +23.614     +23.728      +23.887  +23.597     +23.709
scan    fast    hold    +0.061   +0.077      +0.071       +0.062   +0.077      +0.071
======  ======  ======  =======  ==========  ===========  =======  ==========  ===========

In both revisions the worst functional path at the slow corner with the fill as a ground net
ends at ``g_bank[0].u_bank.u_way0.u_macro/A_ADDR[6]``, from ``g_bank[0].u_bank.gc_read_pointer[1]``.
The fill costs it 0.56 ns, most of it at a four-input NAND and an AOI driving long wires. On
the first ECO layout it missed by 0.028 ns; the ECO's sizing step now works to 0.7 ns in place
of 0.5 ns, which resizes 26 base cells in place of 8.

Pins over the slew limit at the slow corner, in either mode (no pin is over a limit at the
fast corner, and none over the capacitance or fanout limit anywhere):

========  =======  ==========  ===========  ===================================
layout    no fill  ground net  FILL shapes  least slew slack, ground net
========  =======  ==========  ===========  ===================================
route-21  0        0           0            +0.235 ns at a macro's BIST pin
eco-08    0        36          13           -0.225 ns at ``eco_cell_83/B1``
eco-09    0        0           0            +0.235 ns at a macro's BIST pin
========  =======  ==========  ===========  ===================================

The macro pin is ``u_seg_cache.g_macro[1].u_sram.u_macro/A_BIST_BM[35]``, whose Liberty
limit is 0.595 ns. The least capacitance slack is 0.029 pF on route-21 and 0.032 pF on
eco-09, and one cell output (``_045755_/Y``) drives exactly the fanout limit of 8.

Clock arrival
~~~~~~~~~~~~~

Clock arrival on route-22 in functional mode, in ns, with the fill drawn as a ground net
(the change from no fill in brackets):

=================================  ==============  ==============  ==============  ==============
sinks                              slow            slow, derated   fast            fast, derated
=================================  ==============  ==============  ==============  ==============
core port registers, mean (887)    2.481 (+0.081)  2.605 (+0.085)  1.085 (+0.031)  1.139 (+0.032)
dma port registers, mean (164)     2.328 (+0.062)  2.445 (+0.065)  0.977 (+0.020)  1.026 (+0.021)
latest of the 12 macro clock pins  2.331 (+0.072)  2.448 (+0.076)  0.999 (+0.023)  1.049 (+0.024)
latest core sink                   2.848 (+0.170)  2.991 (+0.178)  1.302 (+0.066)  1.367 (+0.069)
=================================  ==============  ==============  ==============  ==============

Eco-10 gives the same figures within 1 ps. The chip should expect the mean arrivals under
Clocks 0.06 to 0.08 ns later at the slow corner and 0.02 to 0.03 ns later at the fast
corner. The latest sink, ``g_bank[3].u_bank.g_gc_entry[7].destination[1]``, is at 2.679 ns
without fill and at 2.848 ns with the fill as a ground net, 0.152 ns inside the 3.0 ns limit
(with the derate, 2.991 ns and 9 ps). OpenROAD's extractor on the same inputs gives 2.672 ns
and 2.827 ns. These port registers are the registers at the end of a timed path from an
input or at the start of one to an output, so they include the reset synchronizers. Scan
mode counts every flop, and its figures are those of the latest sink.

Views
-----

``make views`` builds the hand-off views of both revisions: ``make views-base`` from the
routed layout in ``build/route`` into ``build/views/base``, and ``make views-eco`` from the
ECO layout in ``build/eco`` into ``build/views/eco``. ``VIEWS_BASE`` and ``VIEWS_ECO`` point
them at another folder, and ``VIEWS_BASE_DEF``, ``VIEWS_ECO_DEF`` and ``VIEWS_ECO_GDS`` at
other files. Every view but the GDS is written from the routed DEF, in
sessions of the router that read the kit's cell and macro views. The abstract and the timing
models of the base are also committed in ``views/base``, and sign-off compares them with the
ones just built.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - File
     - How it is made
     - What it is checked against
   * - ``dory_mus.gds``
     - A copy of the merged layout of the gds stage
     - Sign-off's DRC and LVS of that layout
   * - ``dory_mus.lef``
     - ``write_abstract_lef`` on the routed layout
     - The pin order: every port exactly once, on its side and layer and in order. The
       supply pins on TopMetal1 alone, and obstructions on Metal1 to Metal5 and TopMetal1
       and on no other layer (``scripts/check_abstract.tcl``). A copy with one pin moved to
       another side must fail.
   * - ``dory_mus_slow.lib``, ``_typ``, ``_fast``
     - ``write_timing_model`` in a session of its own for each corner, with only that
       corner's cell and macro Liberty loaded and that corner's SPEF read, from
       ``dory_mus.func.sdc`` without its ``set_driving_cell`` line
     - The committed copies, by sign-off. The clock tree paths were compared with the
       timer's latencies once, on route-13
   * - ``dory_mus.v``
     - ``write_verilog`` without supply pins and without fill cells, for simulation with
       the kit's cell models
     - The routed netlist: the same instances and cell counts (compared once, on
       route-13). The view of route-20 contains 92,414 instances, the 12 macros included
   * - ``dory_mus.pg.v``
     - As ``dory_mus.v``, with VDD and VSS on every cell, for LVS and power analysis
     - The same instances as ``dory_mus.v`` (compared once, on route-13). The view of
       route-20 contains the same count
   * - ``dory_mus.slow.spef``, ``typ``, ``fast``
     - Extraction of the routed layout with the rules of the routed stages: the kit's
       extraction rules, the technology LEF's via resistance, nominal wires at the
       typical corner, and the capacitance unit scaled by 1.12 at the slow corner and by
       0.88 at the fast one
     - The routed stage's own timing, compared on route-13b only. Read with the
       constraints in a session of the router, they give setup +0.583 ns at the slow
       corner and hold +0.122 ns at the fast corner in functional mode on route-20
   * - ``dory_mus.func.sdc``, ``scan``
     - Every constraint command of the mode's constraints as the timer ran it, written out
       with its figures and objects resolved and below the comments that precede it in the
       source. The port delays name the register nearest the mean clock arrival as their
       reference pin, and no file of another tool is sourced
     - The source constraints: read alone in a fresh session, each gives the same worst
       setup and hold slack at every corner. A copy without the late cell derate must give
       other slacks
   * - ``pin_order.cfg``
     - A copy of the team's pin order
     - The abstract, as above

The timing models carry no on-chip derate, so the chip applies its own 5% derate to the
block's arcs as to any cell, as the block's sign-off does inside it. The models leave out the
block's exceptions between internal registers, which touch no port. Scan mode has no timing
model, and its constraints are in ``dory_mus.scan.sdc``.

The stand-alone constraints were compared with the source in a session that loads all three
corners, so their reference registers are those nearest the mean at every corner. Sign-off
loads one corner a session and reads its own extraction. On route-20 it gave +0.678 ns of
setup at the slow corner where the router's timer gives +0.583 ns on the same constraints.

The views of route-20, built in the release run, passed these checks:

==============================  ===============================================================
check                           result
==============================  ===============================================================
abstract                        736 signal pins, each once, on its side and layer and in order.
                                VDD and VSS have 138 shapes each, all on TopMetal1. Obstructions
                                lie on Metal1 to Metal5 and TopMetal1. The moved pin was caught.
func constraints read alone     Setup +0.5828, +2.1982 and +2.8572 ns and hold +0.3757, +0.2102
                                and +0.1216 ns at the slow, typical and fast corners, as from
                                the source.
scan constraints read alone     Setup +16.4239, +21.9306 and +25.0289 ns and hold +0.2044,
                                +0.0964 and +0.0369 ns, as from the source.
copies without the late derate  Caught in both modes (func setup +0.9916 ns at the slow corner).
committed abstract and models   Equal to the rebuilt ones (sign-off, rebuilt, 4 of 4 items).
==============================  ===============================================================

The views of the ECO revision, made from the ECO layout of run eco-10 in the same release
run, passed the same checks, and equal the committed ones. Read alone, its functional
constraints give +0.4486 ns of setup at the slow corner and +0.1017 ns of hold at the fast
corner, and its scan constraints +0.0379 ns of hold at the fast corner (the router's reading;
sign-off reads +0.537, +0.104 and +0.039 ns).

The team's pin order file and the repository's README travel with the views.
