Dory-MUS integration notes
==========================

Dory-MUS (``dory_mus``) is a hard block of the SSD controller with 12 SRAM macros inside. It
sits between the host write path and GC engine on its west side, the FTL processor on its
north side and the DMA on its east side. Its ports, registers and behaviour are given in
the interface specification, and its implementation in the design specification. These
notes cover what the chip must provide around it.

Clocks
------

``core_clk`` and ``dma_clk`` come from outside and are asynchronous to each other. Their
frequencies, and which ports belong to which clock, are given in the interface
specification, section Clocks and resets. The block divides neither clock and gates neither
at its boundary. Inside the block the insertion delay from each clock pin to every register
and macro is at most 3.0 ns at the slow corner, the figure that the FTL processor and the
flash channel blocks are built to. The port budgets count from the mean clock arrival at
the port registers, so the chip balances its side of each interface against that mean. The
design specification, section Clock tree, gives the insertion delays and the mean arrival of
the present layout.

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

A core reset empties the log, the queues and the segment cache. Mappings that are still in
the log or in dirty segments are lost, so before a planned core reset the firmware sets
FLUSH, waits for ``stat_log_entries`` to read 0 and then writes CLEAN, as for BIST below. A
DMA reset alone loses nothing, and the block repeats the transfers it cut.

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
2. Write CLEAN and wait until the write-backs that it starts have been taken by the DMA.
   The block has no flag for the end of CLEAN. The DMA sees each write-back's TLAST, and
   ``stat_writeback_count`` advances once for each acknowledged write-back, at most 16.
3. Raise ``bist_en`` and wait for ``bist_ready``. Entering BIST waits for the pipelines to
   empty, so lookup responses, GC completions and loads already requested must still be
   taken.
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
``scan_out[i]``. Chains 0 to 6 are on ``core_clk`` and hold about 1,925 flops each, and chain
7 is on ``dma_clk`` and holds 706, as stitched for the RTL of commit 050de23. While
``scan_mode`` is 1 the reset synchronizers pass the reset pins straight to the flops, so
``core_rst_n`` and ``dma_rst_n`` are held high during shift and act as direct resets in
capture. ``scan_en`` also enables every clock gate.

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
VDD inside. The supply pins are the block's vertical TopMetal1 straps. The chip connects to
them with its own TopMetal2 straps, which may cross the block anywhere, and TopMetal2 is the
only layer the chip may use over the block. Signals inside use Metal1 to Metal5. The design
specification, section Power grid, gives the width and pitch of the straps. The static drop
inside the block is at most 3% of the supply on each rail, measured from its TopMetal1 pins,
and the chip's own grid drop adds to it. The block's own drop has not yet been computed for
the layout.

Views
-----

The flow is planned to hand over these views for the base design, and a second set for the
revision with the relocation-priority change.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - View
     - Content
   * - GDS
     - The routed layout, merged with the kit's standard cells and the two SRAM macros
   * - LEF
     - The abstract, with the outline, the signal pins on Metal2 and Metal3, the supply pins
       on TopMetal1 and obstructions on Metal1 to Metal5
   * - Liberty
     - A timing model of the block at the slow (1.08 V, 125 C), typical (1.2 V, 25 C) and
       fast (1.32 V, -40 C) corners, written from the functional constraints
   * - Netlist
     - The final Verilog netlist, with scan chains and clock tree
   * - SPEF
     - Extracted parasitics, with maximum RC at the slow corner, minimum at the fast corner
       and nominal at the typical one
   * - SDC
     - The constraints of the two modes, func and scan

The team's pin order file and the repository's README travel with the views.
