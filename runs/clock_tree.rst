Clock tree
==========

The core tree is built in three layers. A trunk of ``sg13g2_buf_16`` runs from ``core_clk`` on the
south edge up the middle of the spine to a hub at mid height, and one buffer for each branch level
hangs on the hub's wire. The levels are the band below each macro column, every channel and the
band above it (six west, four east). From each level a branch runs west to the middle of the log
column and on through the channel or band to the west strip, and east likewise through the cache
column to the east strip, so no clock wire crosses a macro. Each region, a zone of the die at its
nearest level, gets a tap for its registers and another for its clock gates, and the tree builder
grows the leaves below every tap and every gate. Taps and gates are then padded with
``sg13g2_buf_2`` until each is within 60 ps of the latest.

The first build padded whole taps (cts-01). A tap of clock gates held gates whose own subtrees
differ by up to 0.5 ns, so gated registers came early and the registers on port paths spread
0.48 ns round their mean. Padding every gate on its own (cts-02) closed that to 0.08 ns:

.. code-block:: text

   cts-01  PASS insertion: core_clk 1.783 to 2.428 ns over 13585 sinks (12 macro pins)
           INFO port_skew: core_clk 13549 port registers, mean arrival 2.259 ns, farthest 0.477 ns from it
   cts-02  PASS insertion: core_clk 2.104 to 2.438 ns over 13585 sinks (12 macro pins)
           INFO port_skew: core_clk 13549 port registers, mean arrival 2.374 ns, farthest 0.076 ns from it

Placement had pulled 64 to 97 DMA-domain registers (``seg_wb_tdata``, the DMA reset synchronizer)
toward the FIFO words they read, up to 850 um into the spine. The tree stage moves them east into
the strip at the same height before the DMA tree is built, so that tree stays in the strip. Their
data paths are crossings bound to one core period.

The first sign-off of the routed block (route-03) then failed hold in scan mode by 0.97 ns from
``scan_en`` to the core registers' ``SCE``. The scan constraints time ``scan_en`` against both
clocks, and the DMA tree reached its registers at 0.58 ns against 2.4 ns for the core, so no
arrival of ``scan_en`` could meet hold in both domains. The DMA tree is now padded at its root to
the core tree's latency (cts-03), and sign-off finds hold met in both modes.

=======  ================================  ==============  ==============  =========  ===========
run      balancing                         core_clk (ns)   dma_clk (ns)    port skew  pads
=======  ================================  ==============  ==============  =========  ===========
cts-01   each tap                          1.78 to 2.43    0.52 to 0.54    0.477 ns   351
cts-02   each register tap and each gate   2.10 to 2.44    0.52 to 0.54    0.076 ns   848
cts-03   as cts-02, DMA root to the core   2.12 to 2.50    2.43 to 2.44    0.096 ns   800
=======  ================================  ==============  ==============  =========  ===========

Figures are from ``make check-tree`` at the slow corner on placement estimates of the wires, after
repair. The 41 leaves that clock the configuration registers and the bank arbiters (``gq_count``,
the age counters, ``lk_block``, ``read_host``, ``read_relocate``) keep at most seven sinks, and no
leaf has more than eight. The padding costs about 800 cells of ``sg13g2_buf_2``. Skew between the
taps has not been measured on extracted wires, where the worst setup path of route-02 shows
0.21 ns between launch and capture.
