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

Clock gates at their registers (cts-04)
---------------------------------------

Sign-off of route-18 read the latest core sink at 3.109 ns (scan mode, slow corner), over the
specification's insertion cap of 3.0 ns, while the tree stage had estimated every sink at or
below 2.786 ns. The sink was a PPN register of a GC entry
(``g_bank[3].u_bank.g_gc_entry[6].destination[11]``). Its clock passed nine trunk and branch
buffers (1.55 ns), four balancing buffers, the entry's clock gate and six levels of the gate's
own subtree (1.14 ns routed), two of whose wires carried 0.18 and 0.20 pF:

.. code-block:: text

   clock_pad_569/X (sg13g2_buf_2)                          1.958
   g_bank[3].u_bank.g_gc_entry[6].u_ppn_gate.u_cell/GCLK   2.125
   clkbuf_0__000888_/X (sg13g2_buf_8)        0.180 pF      2.301
   clkbuf_1_0_0__000888_/A                                 2.407
   clkbuf_1_0_0__000888_/X (sg13g2_buf_16)   0.204 pF      2.627
   clkbuf_leaf_4__000888_/Y (sg13g2_inv_16)                3.262   (with the 5% derate)

The 64 registers behind each such gate follow the GC queue's head multiplexer, which feeds the
bank in the west and the check queue in the spine, so placement spread them over up to 1.7 mm
(x from 200 to 1,930 um in bank 1), and the gate stood at the west end beside its enable
logic. Such a gate's subtree was the latest group of the tree, so it set the balance target,
and every other tap and gate was padded up to it: the gate of bank 1's entry 0 had no
balancing buffer, the register taps had 10 to 16 each, 1,185 in all.

The tree stage now moves every clock gate to the centre of its registers' bounding box
before the regions and taps are formed, and the legalizer takes it to the nearest free site.
The enable then crosses that distance, inside a core period. The report names the balance
target and the group that sets it. Route-19 is the flow at ``bd8be31`` with this change,
built from route-18's placement (the stages before the tree are unchanged):

====================================  ==========================  ==========================
figure                                route-18 (``a45c362``)      route-19 (``bd8be31``)
====================================  ==========================  ==========================
balance target (tree stage)           about 2.79 ns               2.280 ns
balancing buffers                     1,185                       664
hold buffers in the routed netlist    12,483                      8,112
core sinks before routing             2.413 to 2.786 ns           2.018 to 2.323 ns
latest core sink, sign-off            3.109 ns                    2.672 ns
mean port-register arrival, sign-off  2.890 ns                    2.429 ns
port-register spread (scan, slow)     0.219 ns                    0.243 ns
clock-pin slew (typical)              112.0 ps                    106.1 ps
setup, func, slow                     +0.601 ns                   +0.678 ns
hold, scan, fast                      +0.053 ns                   +0.039 ns
cell area                             1,763,218 um2               1,717,950 um2
clock power                           25.0 mW                     23.4 mW
====================================  ==========================  ==========================

The figures before routing are from ``make check-tree``; the others are from the sign-off
command on each routed layout (route-19 in a whole ``make signoff`` from its worktree, not
recorded, where the base passed every check except ``rebuilt``, whose committed views were
route-18's, and ``record``, whose cell area had moved). The latest sink of route-19 is again a
GC entry's PPN register, now 0.33 ns inside the cap. Hold in scan mode at the fast corner lost
14 ps; it is the closest margin of the block.
