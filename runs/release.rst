Release run of both revisions
=============================

Run route-18 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` at commit ``a45c362`` in a
fresh worktree with an empty build folder. It synthesized the RTL of ``d7dc0f1``, laid it out
to GDS, built the hand-off views of both revisions, ran the whole sign-off of the base with
``--record``, and the project's own checks, then laid the relocation-priority ECO onto the
routed base (run eco-03), signed it off with ``--record`` and ran its own checks. Run eco-02
was the same ECO tried first on a copy of route-17's build folder at commit ``2528ccf``.

Base
----

The routed DEF of route-18 equals that of route-17 line for line (dates aside), and every
figure that sign-off reports is the same except those of the testbench, which gained tests
since route-17. The sign-off ended as follows (the lock comparison needs the lock folder beside
the checkout, which the worktree does not have; ``signoff lock`` in the checkout passes):

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 4 s
   PASS  bench        16 of 16 items passed, 83 s
   PASS  slack        42 of 42 items passed, 319 s
   PASS  routing      6 of 6 items passed, 628 s
   PASS  lvs          11 of 11 items passed, 1015 s
   PASS  ir           2 of 2 items passed, 1084 s
   PASS  mutants      2 of 2 items passed, 1108 s
   PASS  drc          3 of 3 items passed, 1143 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dory_mus: 29 passed; not applicable: lock, frozen, levels, faults, record

The project's own checks after it passed: check-placed in both modes (its unmatched-port case
caught), check-floorplan (55.6% placed, its three cases caught), check-tree (core insertion
2.413 to 2.786 ns over 14,439 sinks with the 12 macro pins, DMA 2.718 to 2.732 ns, port
registers within 0.151 ns of their mean, 43 leaves near the configuration registers and bank
arbiters with at most 7 sinks, its weak-trunk case caught), the four-state simulation and the
scan shift through all eight chains of the routed netlist with both resets held off.

======================================  ==============  ==============
figure                                  route-13        route-18
======================================  ==============  ==============
RTL                                     ``01eadfa``     ``d7dc0f1``
setup slack, slow corner                +0.040 ns       +0.601 ns
useful-skew buffers                     93              0
hold slack, scan mode, fast corner      +0.057 ns       +0.053 ns
clock-pin slew at typical               149.6 ps        112.0 ps
core insertion delay, mean              2.85 ns         2.89 ns
port registers, farthest from mean      0.36 ns         0.22 ns
power                                   81.6 mW         84.7 mW
IR drop                                 0.072%          0.073%
vias                                    813,940         869,397
mutants, all and control                90%, 95%        86.7%, 90%
======================================  ==============  ==============

ECO revision
------------

eco-02 laid the relocation-priority patch onto a copy of route-17's build folder at commit
``2528ccf``. ``make eco`` first rebuilt the base, because that commit's digests differed, and
gave route-17's DEF line for line, which showed the flow repeatable from the same inputs. Its
whole sign-off was stopped by the machine's memory limit after gatesim, with every check before
it passed except rebuilt, whose committed views were still those of eco-01.

eco-03, in the release run, failed one check:

.. code-block:: text

   FAIL  goals        4 of 5 items passed, 0 s
         fail cells_added: 242 (at most 150)
   SIGNOFF FAIL dory_mus_eco (not signed off): 29 passed; failed: goals; not applicable: lock, levels, faults, record

The patch itself was 7 flops and the gates of 7 replaced nets, as on route-13. The repair stage
of the ECO took the routing stages' hold margin of 0.1 ns and padded every end of the base
below it: it inserted 126 hold buffers where no end missed hold (the router's note: 171
endpoints meet hold too narrowly, padded). On route-13 the same margin had cost 18. Commit
``0bd7cd6`` repairs hold only where it fails, with a margin just under zero. eco-04 ran
``make eco``, ``make views-eco`` and the whole sign-off with ``--record`` at that commit on the
build folder of route-18, whose base stages were not redone:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 395 s
   PASS  slack        42 of 42 items passed, 297 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS dory_mus_eco: 30 passed; not applicable: lock, levels, faults, record

==================================  ==============  ==============  ==============
figure                              route-18        eco-03          eco-04
==================================  ==============  ==============  ==============
setup slack, slow corner            +0.601 ns       +0.087 ns       +0.089 ns
hold slack, scan mode, fast corner  +0.053 ns       +0.053 ns       +0.053 ns
cells added (at most 150)           --              242             116
cells moved (at most 400)           --              6               6
cells resized                       --              54              19
cells removed                       --              18              18
nets rerouted                       --              1,039           629
power                               84.7 mW         85.2 mW         85.2 mW
mutants, all and control            86.7%, 90%      90%, 90%        90%, 90%
==================================  ==============  ==============  ==============

The ECO's own checks passed after it: the scan shift through all eight chains of the ECO
netlist and the four-state simulation of the patched RTL. The ECO's setup slack falls to
+0.089 ns because the patch lengthens the arbiter's paths to the way macros, which its repair
mends to zero and not to the base's margin.

Not checked
-----------

The release run from an empty build folder was not repeated at ``0bd7cd6``, so the ECO's pass
rests on the rerun from route-18's build folder. The kit's DRC with its extra rules and density
(``make drc-full``) ran on both layouts apart from sign-off; its result is in
``runs/drc_full.rst``. The lock comparison was not applicable in the worktree and passes in the
checkout.
