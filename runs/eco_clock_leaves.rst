ECO flops on clock leaves chosen by arrival (eco-08)
====================================================

The relocation-priority ECO adds seven flops: ``u_config.gc_threshold[0]`` to ``[2]`` and the
``gc_priority`` flag of each bank. Each joins an existing clock leaf that has a free sink, since
the clock tree is frozen. In eco-07 the ECO script took the clock net with a free sink whose
sink lay nearest to the flop, by distance alone. That hung ``gc_threshold[1]`` and ``[2]`` on the
net of a balancing buffer, and sign-off of eco-07 read ``gc_threshold[1]`` at 1.983 ns in scan
mode at the slow corner, 0.447 ns before the mean of the core port registers, where the base's
farthest register is 0.243 ns from it.

Choice by arrival
-----------------

Commit ``2d688e4`` changes the leaf choice in the ECO's insert stage. The stage extracts the
routed base first and reads the clock arrival of every leaf with room (fewer than 8 sinks, fed
from ``core_clk`` without inversion) as the timer's latest arrival at its sinks. For each new
flop it finds the registers and macros that the flop exchanges data with in the patched
netlist, its fan-in to ``D`` and its fan-out from ``Q``, and takes the mean of their clock
arrivals as the target. Among the leaves with room whose driver lies within 150 um of the
flop, it takes the one whose arrival is closest to the target, the nearer one on a tie. The
150 um is the reach over which the tree builder moved sinks between leaves, so no leaf driver
gets a much longer wire than it was sized for. The bank flags are placed first, because the
threshold flops' fan-out is those flags, whose arrival is then known.

Arrivals are taken at the slow corner in functional mode. The two modes share one tree,
because ``scan_mode`` selects only the resets, and the slow corner has the longest insertion
delays and so the widest spread, which is where the eco-07 problem was found. The stage's log
(``build/eco/layout/reports/insert_patch.txt``) reads, in order of placement:

.. code-block:: text

   clock of g_bank\[2\].u_bank.gc_priority$_DFF_PP0_: 23 leaves with room within 150 um, leaf clknet_leaf_51_clock_trunk_net_49 at 2.545 ns against 2.537 ns from 90 registers (+0.008 ns), driver 69.0 um and nearest sink 59.9 um away, 8 sinks now
   clock of g_bank\[0\].u_bank.gc_priority$_DFF_PP0_: 10 leaves with room within 150 um, leaf clknet_leaf_6_clock_trunk_net_14 at 2.473 ns against 2.491 ns from 52 registers (-0.018 ns), driver 123.8 um and nearest sink 100.1 um away, 8 sinks now
   clock of g_bank\[1\].u_bank.gc_priority$_DFF_PP0_: 9 leaves with room within 150 um, leaf clknet_leaf_12_clock_trunk_net_17 at 2.524 ns against 2.527 ns from 52 registers (-0.004 ns), driver 86.5 um and nearest sink 66.2 um away, 8 sinks now
   clock of g_bank\[3\].u_bank.gc_priority$_DFF_PP0_: 7 leaves with room within 150 um, leaf clknet_leaf_28_clock_trunk_net_41 at 2.561 ns against 2.551 ns from 52 registers (+0.009 ns), driver 72.6 um and nearest sink 60.8 um away, 8 sinks now
   clock of u_config.gc_threshold\[0\]$_DFFE_PP0P_: 10 leaves with room within 150 um, leaf clknet_leaf_17_clock_trunk_net_17 at 2.538 ns against 2.557 ns from 14 registers (-0.019 ns), driver 61.0 um and nearest sink 47.8 um away, 8 sinks now
   clock of u_config.gc_threshold\[1\]$_DFFE_PP1P_: 9 leaves with room within 150 um, leaf clknet_leaf_20_clock_trunk_net_17 at 2.537 ns against 2.558 ns from 14 registers (-0.022 ns), driver 30.4 um and nearest sink 11.8 um away, 8 sinks now
   clock of u_config.gc_threshold\[2\]$_DFFE_PP1P_: 8 leaves with room within 150 um, leaf clknet_leaf_15_clock_trunk_net_17 at 2.535 ns against 2.559 ns from 14 registers (-0.024 ns), driver 111.1 um and nearest sink 73.4 um away, 7 sinks now

These are the timer's derated latest arrivals, and they lie about 0.12 ns above sign-off's
sink arrivals below, which is about the constraints' 5% late derate. On the same base the
script of ``43742ab`` hung ``gc_threshold[1]`` and ``[2]`` on the balancing buffer's net
``clock_pad_net_580`` (3 sinks then), as in eco-07.

The run
-------

The base was rebuilt by ``make gds`` at ``43742ab``, whose layout flow is that of route-20
(``9deedc1``), and its build folder was copied. ``make eco THREADS=4`` then redid only the ECO
stages, followed by ``make views-eco``, ``make eco-checks`` and
``signoff run signoff/dory_mus_eco.toml -j 4 --out build/eco/signoff_leaf`` without
``--record``. The first attempt (eco-08a, scripts of ``2d688e4``) failed one check:

.. code-block:: text

   FAIL  goals        4 of 5 items passed, 0 s
         fail cells_added: 254 (at most 150)
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF FAIL dory_mus_eco (not signed off): 30 passed; failed: goals; not applicable: lock, levels, faults

The patch was 97 gates and the 7 flops. Before repair, the worst setup path ran from
``g_bank[1].u_bank.compare_host`` through the copied cones (``eco_cell_1``, ``eco_cell_12``) to
``g_bank[1].u_bank.u_way0.u_macro/A_ADDR[2]`` at -0.659 ns, and the repair's first round
inserted 22 buffers on long and overloaded nets and 128 for setup. The leaf choice was not
the cause: the insert stage of ``43742ab`` on the same base left -0.892 ns on the same
endpoints. Commit ``68b9c8a`` makes each repair round size cells before it inserts buffers.
The timing repair then mended the paths with 23 resized cells and no buffer, and the sizing
pass after the rounds took the flow's setup slack from +0.006 to +0.176 ns:

.. code-block:: text

   round 1: worst setup slack -0.659 ns, worst hold slack 0.102 ns, 16 pins over slew, load or fanout limits
   round 2: worst setup slack 0.006 ns, worst hold slack 0.102 ns, 0 pins over slew, load or fanout limits
   sizing to 0.20 ns: 15 base cells resized, worst setup slack 0.176 ns, worst hold slack 0.102 ns

eco-08 is ``make eco THREADS=4`` again at ``68b9c8a``, which redid the ECO from its repair stage
on, so the leaves are those above, then ``make views-eco`` (views of ``b44a5dd``),
``make eco-checks`` and the same sign-off. It ended:

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 2 s
   PASS  slack        42 of 42 items passed, 580 s
   PASS  frozen       6 of 6 items passed, 641 s
   PASS  clocks       16 of 16 items passed, 851 s
   PASS  lvs          11 of 11 items passed, 1059 s
   PASS  drc          3 of 3 items passed, 1391 s
   PASS  routing      6 of 6 items passed, 1500 s
   PASS  gatesim      24 of 24 items passed, 1618 s
   PASS  mutants      2 of 2 items passed, 1872 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS dory_mus_eco: 31 passed; not applicable: lock, levels, faults

Results
-------

The new flops' clock arrivals in scan mode at the slow corner, from sign-off's sinks, against
the mean of the registers each exchanges data with (a way macro among the bank flags'
partners has no sink arrival of its own in sign-off's report and is left out):

================================  =====================================  ========  ========  ==========  ==========
flop                              leaf                                   arrival   partners  their mean  difference
================================  =====================================  ========  ========  ==========  ==========
``g_bank[0].u_bank.gc_priority``  ``clknet_leaf_6_clock_trunk_net_14``   2.375 ns  54        2.374 ns    +0.001 ns
``g_bank[1].u_bank.gc_priority``  ``clknet_leaf_12_clock_trunk_net_17``  2.405 ns  54        2.411 ns    -0.006 ns
``g_bank[2].u_bank.gc_priority``  ``clknet_leaf_51_clock_trunk_net_49``  2.434 ns  92        2.417 ns    +0.017 ns
``g_bank[3].u_bank.gc_priority``  ``clknet_leaf_28_clock_trunk_net_41``  2.450 ns  53        2.433 ns    +0.017 ns
``u_config.gc_threshold[0]``      ``clknet_leaf_17_clock_trunk_net_17``  2.418 ns  15        2.432 ns    -0.014 ns
``u_config.gc_threshold[1]``      ``clknet_leaf_20_clock_trunk_net_17``  2.414 ns  15        2.433 ns    -0.019 ns
``u_config.gc_threshold[2]``      ``clknet_leaf_15_clock_trunk_net_17``  2.416 ns  14        2.435 ns    -0.019 ns
================================  =====================================  ========  ========  ==========  ==========

The typical and fast corners give differences of -0.019 to +0.012 ns. The functional mode has
the same arrivals, since the tree is the same.

===============================  ===========  ============  ===========
figure                           eco-07       eco-08a       eco-08
===============================  ===========  ============  ===========
base                             route-20     rebuilt       rebuilt
leaf choice                      distance     arrival       arrival
repair script                    ``b867879``  ``b867879``   ``68b9c8a``
setup slack, func, slow          +0.289 ns    +0.333 ns     +0.270 ns
setup slack, func, typical       --           +2.223 ns     +2.223 ns
setup slack, func, fast          --           +2.869 ns     +2.869 ns
setup slack, scan, slow          --           +16.523 ns    +16.527 ns
hold slack, func, slow           --           +0.360 ns     +0.361 ns
hold slack, func, typical        --           +0.201 ns     +0.202 ns
hold slack, func, fast           +0.022 ns    +0.104 ns     +0.103 ns
hold slack, scan, slow           --           +0.206 ns     +0.206 ns
hold slack, scan, typical        --           +0.097 ns     +0.096 ns
hold slack, scan, fast           +0.022 ns    +0.039 ns     +0.039 ns
``gc_threshold[1]``, scan, slow  1.983 ns     2.414 ns      2.414 ns
port registers, scan, slow       0.447 ns     0.243 ns      0.243 ns
port registers, func, slow       0.155 ns     0.155 ns      0.155 ns
cells added (at most 150)        128          254           126
cells moved (at most 400)        13           38            10
cells resized                    33           157           29
cells removed                    20           20            20
nets rerouted                    807          1,442         812
power                            83.7 mW      83.7 mW       83.7 mW
verdict                          PASS         FAIL (goals)  PASS
===============================  ===========  ============  ===========

The port-register figures are the farthest register from the mean of 2.429 ns. In scan mode
that is now the base's own ``g_bank[3].u_bank.g_gc_entry[7].destination[1]`` at 2.672 ns, and
none of the new flops. Setup at sign-off is +0.270 ns, 0.019 ns below eco-07's, where the
flow read +0.176 ns after its sizing pass. The closest margin stays
hold in scan mode at the fast corner, now +0.039 ns as in the base, where eco-07 read
+0.022 ns.

The ECO's own checks passed on eco-08: the scan shift through all eight chains of the ECO
netlist (chains 0 to 6 of 2,057 to 2,062 flops on ``core_clk``, 706 on ``dma_clk``, 15,116 scan
flops each in one chain) and the four-state simulation of the patched RTL.

Not checked
-----------

The base's own sign-off was not run on the rebuilt build folder, and its DEF was not compared
with route-20's. The sign-off ran without ``--record``, so ``runs/signoff.csv`` still holds
eco-07's figures, and the record check compared eco-08 with them. ``make eco-equivalence`` and
the kit's whole DRC deck were not run. The reach of 150 um was not varied. Why the same patch
needed only 128 added cells on route-20 in eco-07 was not found, since that run's reports were
not at hand. The target weights every partner alike, so a flag with 90 fan-out registers
follows its fan-out more than its fan-in.
