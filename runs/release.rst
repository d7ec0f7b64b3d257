Release runs of both revisions
==============================

Release 1.4 (route-26, eco-15)
-------------------------------

Release 1.4 was signed off in the working build. The base's layout is route-26, ``make gds
THREADS=8`` on the layout sources of ``e8c5d95`` (06:55 to 07:10), and its sign-off ran from
07:13 to 07:45 (``signoff run signoff/dory_mus.toml -j 6 --record``). The ECO revision is
eco-15, ``make eco THREADS=8`` on it with the repair of ``cc27678`` (08:00 to 08:14), and its
sign-off ran from 08:24 to 08:56 with ``-j 7 --record``. The verdict lines of both are
``runs/signoff_release_1.4.txt``.

.. code-block:: text

   0af9375642aec3f6ae5920de8836c7c574b533c3e49c5bfc464ce6c1e6057ed8  route/dory_mus.def    (route-26)
   8ab383a9048b6096b4ffe6794536606f33de0915c039af8e5058f7a176fa3085  gds/dory_mus.gds      (route-26)
   52daa5f986bbef8150d2fbdba3970c0f339bf783079a423a53276d33f1c50d8f  eco/dory_mus.def      (eco-15)
   353993d399a3256302161dc89f20cf64a803e957e65cff8f1cc85e77453aca59  eco/dory_mus.gds      (eco-15)
   93ce6b73b66594dc2ca81024e8432bc77c8f2e3ebdaae0ad98f5d142ea9c2cb9  eco/patch.tcl         (eco-15)

``934edc8`` changed the settings file (the floorplan check's band), which every layout stage
reads, after route-26 was built. A fresh worktree at ``cc27678`` with an empty build folder
therefore built both layouts again (``make gds eco THREADS=8``, 08:20 to 08:55). Its routed DEFs
and ``patch.tcl`` equal those above byte for byte. Its GDS files differ in bytes, and a
hierarchical XOR of each against the working build's (``strmxor -u``) found no difference. That
build ran ``make check-floorplan``, ``check-tree`` and ``four-state`` at ``5375733``; sign-off was
not run again there.

The release bars followed in the working build (``signoff run --release -j 7``, the base from
09:25 and the ECO revision from 09:56): ``SIGNOFF PASS dory_mus`` with 31 checks and ``SIGNOFF
PASS dory_mus_eco`` with 32, the record check 23 of 23 in each, against the figures that the
recorded runs wrote.

Base 1.4
~~~~~~~~

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 4 s
   PASS  slack        42 of 42 items passed, 466 s
   PASS  bench        16 of 16 items passed, 475 s
   PASS  equiv        6 of 6 items passed, 475 s
   PASS  drc          3 of 3 items passed, 1786 s
   PASS  mutants      2 of 2 items passed, 1867 s
   SIGNOFF PASS dory_mus: 30 passed; not applicable: frozen, levels, faults, record

Setup +0.617 ns (func, slow), hold +0.064 ns (scan, fast) and +0.122 ns (func, fast), core clock
arrival 2.414 ns and DMA 2.246 ns on average at the slow corner, clock-pin slew 121.7 ps at the
typical corner, static IR drop 0.063%, power 89.7 mW, 62.7% of the core routed, 0 router
violations. The project's own checks passed: ``make check-placed``, ``check-floorplan`` (57.5% of
the core, at most 58.5%; fullest mouth 38.1%, at most 45%), ``check-tree`` (core sinks 1.928 to
2.314 ns, DMA 2.254 to 2.268 ns, 44 spare leaves with at most 7 sinks), ``four-state``,
``scan-shift`` on the routed netlist (18 passed, the swapped case caught), ``fill-timing``
(+0.191 ns of setup with the fill as a grounded net, +0.491 ns as FILL shapes, +0.538 ns without;
latest sink 2.849 ns without derate, 2.992 ns derated) and ``reset-order`` (margins +6.540 and
+7.372 ns at the slow corner, the case caught). ``check-floorplan`` first failed at 57.5%
against the ceiling of 56.5%, and ``check-tree``'s case first stopped with an error; both are
described in the run record Link pace and BIST entry after CLEAN and in ``5375733``.

ECO revision 1.4
~~~~~~~~~~~~~~~~

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 4 s
   PASS  bench        16 of 16 items passed, 178 s
   PASS  equiv        6 of 6 items passed, 379 s
   PASS  slack        42 of 42 items passed, 495 s
   PASS  frozen       6 of 6 items passed, 657 s
   PASS  drc          3 of 3 items passed, 1812 s
   PASS  mutants      2 of 2 items passed, 1937 s
   SIGNOFF PASS dory_mus_eco: 31 passed; not applicable: levels, faults, record

131 cells added, 13 moved, 42 resized and 23 removed against route-26 (limits 150 and 400), 1,675
nets rerouted; setup +0.743 ns, hold +0.064 ns (scan, fast) and +0.092 ns (func, fast), 90.2 mW.
The insertion placed 97 cells (90 logic, 7 scan flops) and the repair's rounds the other 34;
its sizing step adds none. ``make eco-checks`` (scan shift 18 passed, four-state 16 passed), ``eco-fill-timing``
(+0.181 ns with the fill as a grounded net), ``eco-reset-order`` and ``make eco-equivalence``
(EQUIVALENT, exit 0) passed. The first eco-15, with the sizing step at 0.5 ns, failed
``eco-fill-timing`` at -0.028 ns and was not signed off.

Release 1.3 (route-25, eco-14)
------------------------------

Release 1.3 was signed off in the working build, not in a fresh worktree from an empty build
folder as the earlier releases were. The base's layout is route-25, ``make gds THREADS=8`` on
the files of ``377954b``: its stages up to global routing ran in a worktree of that commit with
its own build folder (4 threads), were copied into the working build, whose stage digests they
match, and the rest ran there (8 threads) from 02:16 to 02:34. Its sign-off ran from 02:38 to
03:06 (``signoff run signoff/dory_mus.toml -j 6 --record``). The ECO revision is eco-14, ``make
eco THREADS=8`` at ``d6759aa``, after two stops described below, and its sign-off ran with
``-j 8 --record``. The verdict lines of both are ``runs/signoff_release_1.3.txt``.

.. code-block:: text

   3ef18aa8caa8ef53ad6f9c75ad10bf938272fa8d6550cff857e3f7c85f62f851  route/dory_mus.def    (route-25)
   c552e5d304eeda40c68fd0a024337c7e105d060b88ab5c2404e03d9391e58eac  gds/dory_mus.gds      (route-25)
   4e5b86386971f2f6ab5a9db5f3e54b8daea7316be609557fb686421880b8fec1  eco/dory_mus.def      (eco-14)
   4b0b105f1281c0e6f255c83bf64c840f7c01686eb24beb659e1e48a9dd5a9aa2  eco/dory_mus.gds      (eco-14)
   3da82c0ccc0f817410e27ff7865b52bc37502dac48ddd696807b33d83ad59864  eco/patch.tcl         (eco-14)

A fresh worktree at ``d6759aa`` with an empty build folder then built both layouts again with
the same thread counts (``make build/route/10_groute.odb THREADS=4``, then ``make gds eco
THREADS=8``), from 04:29 to 05:25. Its routed DEFs and ``patch.tcl`` equal those above byte for
byte. Its GDS files differ in bytes (structure dates and the order of fill elements), and a
hierarchical XOR of each against the working build's (``strmxor -u``) found no difference.
Sign-off was not run again on that build.

The release bars followed in the working build (``signoff run --release``, the base with
``-j 6`` and the ECO revision with ``-j 8``): ``SIGNOFF PASS dory_mus`` with 31 checks and
``SIGNOFF PASS dory_mus_eco`` with 32, the record check 23 of 23 in each, against the figures
that the recorded runs wrote.

Base 1.3
~~~~~~~~

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 3 s
   PASS  bench        16 of 16 items passed, 109 s
   PASS  equiv        6 of 6 items passed, 299 s
   PASS  slack        42 of 42 items passed, 353 s
   PASS  drc          3 of 3 items passed, 1369 s
   PASS  mutants      2 of 2 items passed, 1699 s
   SIGNOFF PASS dory_mus: 30 passed; not applicable: frozen, levels, faults, record

Setup +0.581 ns (func, slow), hold +0.066 ns (scan, fast) and +0.116 ns (func, fast), core clock
arrival 2.331 ns and DMA 2.143 ns on average at the slow corner, clock-pin slew 116.5 ps at the
typical corner, static IR drop 0.050%, power 83.1 mW, 60.5% of the core placed, 0 router
violations. The project's own checks passed: ``make check-placed``, ``check-floorplan`` (fullest
mouth 36.5%, at most 45%), ``check-tree`` (core sinks 1.822 to 2.211 ns, DMA 2.151 to 2.159
ns, 40 spare leaves with at most 7 sinks), ``four-state``, ``scan-shift`` on the routed netlist
(18 passed, every chain in order, the swapped case caught) and ``fill-timing``: +0.339 ns of
setup with the fill as a grounded net and +0.403 ns with it as FILL shapes (+0.517 ns without),
latest sink 2.834 ns without derate (2.975 ns derated). ``make eco-cases`` caught the taken cell
name on route-25.

ECO revision 1.3
~~~~~~~~~~~~~~~~

The first ECO run stopped in its insertion twice. The removal of logic that drives nothing
took two new inverters whose loads the patch had rewired away, and the search for the new flops
then read a destroyed instance. Detailed routing then left 70 violations at the west mouth of
bank 0's channel, where route-25 routes at its densest, and further calls on the same wires
went to 32 and 28. Both are mended in ``23f6710``: the new cells that the removal takes leave the
list, and the nets named by a call's violations are routed again globally with their wires
taken away before the next call, which then left none. That run's sign-off failed on one goal,
158 cells added against 150: the repair's first round had inserted 54 buffers in 45 nets,
most for length at 1,000 um. With the ECO's repair buffering for length from 1,472 um
(``d6759aa``) it inserted 44, and the ECO added 148.

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 3 s
   PASS  equiv        6 of 6 items passed, 253 s
   PASS  frozen       6 of 6 items passed, 506 s
   PASS  lvs          11 of 11 items passed, 1407 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS dory_mus_eco: 31 passed; not applicable: levels, faults, record

=====================================  ==============  ==============  ==============
figure                                 eco-13          eco-14, first   eco-14
                                       (base 1.2)      run             
=====================================  ==============  ==============  ==============
cells added (at most 150)              137             158             148
cells moved (at most 400)              15              27              24
cells resized                          39              66              62
cells removed                          22              18              18
nets rerouted                          835             2,862           2,832
setup, func, slow                      +0.538 ns       +0.590 ns       +0.575 ns
hold, worst mode and corner            +0.039 ns       +0.008 ns       +0.020 ns
power                                  83.7 mW         83.2 mW         83.2 mW
=====================================  ==============  ==============  ==============

The nets rerouted count the 62 nets that the second routing call took up, and the nets around
them that the router moved. Against eco-13 the ECO adds 11 cells more, within a fifth; its
threshold flops and 41 of its logic cells lie at the bottom of the die beside the
configuration registers, where route-25's placement put them, and not between the banks.
The project's own checks passed: ``make eco-checks`` (scan shift of the ECO netlist through all
eight chains, four-state simulation of the patched RTL, 16 passed), ``make eco-fill-timing``
(+0.254 ns of setup with the fill as a grounded net, +0.344 ns as FILL shapes, +0.506 ns
without; latest sink 2.834 ns without derate) and ``make eco-equivalence`` (EQUIVALENT, exit
0). The worst hold of eco-14, +0.020 ns at the fast corner in both modes, is the smallest
margin of either revision.

Release 1.2 (route-23, drain-02, eco-13)
----------------------------------------

Run route-23 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` at commit ``7a6263c`` in a
fresh worktree beside the locked limits, with an empty build folder on a newly set-up machine,
started at 12:09 on 2026-12-23 and finished at 14:06. It synthesized ``rtl/`` and laid it out
to route-22's routed database (route-23), laid the release of waiting sets onto it by ECO and
filled its GDS (drain-02, base 1.2), laid the relocation-priority ECO onto drain-02 and filled
its GDS (eco-13, ECO revision 1.2), built the hand-off views of both revisions, ran the whole
sign-off of each with ``--record`` and the project's own checks of each, the metal fill's
timing among them. The layout stages ended at 12:39: synthesis at 12:09, the routed DEFs of
route-23 and drain-02 at 12:19, drain-02's GDS at 12:27, eco-13's routed DEF at 12:31 and its
GDS at 12:39. The two sign-off runs took 2,529 s and 2,137 s, over twice release 1.1's,
because the kit's whole deck ran on both GDS files beside them (record of the kit's DRC with
extra rules and density). ``make release-bars THREADS=8`` followed in the same worktree.

Three earlier starts did not finish and count for nothing here. The one at ``309a98a``
stopped at the frozen check, since a build from an empty folder left route-22's DEF, the
frozen start, unwritten (fixed in ``c43dddb``). Of two at ``c43dddb``, the first stopped when
the disk filled, and the second was stopped with its machine after the base's sign-off had
passed; the build folders of both were lost with that machine. ``7a6263c`` differs from
``c43dddb`` only in documents, the run table and tool log excerpts.

The layouts repeat those of the working build, drain-01 and eco-12, whose build folder was
lost with the same machine, so their DEFs could not be compared again. The views that sign-off
rebuilt from drain-02 and eco-13, the abstract and the three timing models of each, equal byte
for byte and entry for entry those committed from drain-01 and eco-12 (the rebuilt check), and
every figure below that drain-01 and eco-12 also gave is the same. The routed DEFs of the second
start at ``c43dddb`` had equalled drain-01's and eco-12's byte for byte. For later runs, the
SHA-256 of this run's files:

.. code-block:: text

   ad98589cc5c34117cd15a4a78ea7ef38d9ef78d705d539282db04b3fab440cee  route/dory_mus.def    (route-23)
   a51dbe05029ac4910fd352f21299dadbcf94ebd557691d2782031879f6bc3792  drain/dory_mus.def    (drain-02)
   daf2d6d2121b016013640425ea6da454a3b80dab99edee5ce8d54ee474c3159c  drain/dory_mus.gds    (drain-02)
   92920569dc176d1dd8ff061cbd5dc04e9750ca07c37e730aece11cb44b658134  drain/patch.tcl       (drain-02)
   58c2ef2f6698e756d06c6b47bcc19885f7a64c6bcd49c625c0a5170f626c95de  eco/dory_mus.def      (eco-13)
   ff368eeab484cb9ff23c2d3c6a526f3300f32e647a3c83f7bd2a3d42affea1aa  eco/dory_mus.gds      (eco-13)
   1152769cefc0535183cb79765d3d16072a846272a410410cdca13ddf9152af8d  eco/patch.tcl         (eco-13)

Base 1.2
~~~~~~~~

Drain-02 is ``make drain`` in the run: the cut file's patch of 51 cells on route-22's routed
database, placed incrementally, repaired to the ECO's margins, rerouted, filled and written to
GDS. Its sign-off (the whole list of verdict lines is ``runs/signoff_release_1.2.txt``):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 6 s
   PASS  bench        16 of 16 items passed, 175 s
   PASS  equiv        6 of 6 items passed, 382 s
   PASS  slack        42 of 42 items passed, 424 s
   PASS  frozen       5 of 5 items passed, 999 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dory_mus: 31 passed; not applicable: levels, faults, record

The frozen check found no change to ports, pins, pin order, outline or clock tree against
route-22's DEF, and counted 51 cells added, 31 moved, 52 resized and 2 removed, and 428 nets
rerouted; the goals passed at 51 of 100 added and 31 of 400 moved. Sign-off's equivalence
proved all 15,109 registers, 307 outputs and 3,392 macro inputs equal to the synthesized
netlist of ``rtl/`` with the drain patches. The project's own checks after it passed:
check-placed in both modes, check-floorplan, check-tree, the four-state simulation of the
patched RTL, the scan shift through all eight chains of drain-02's netlist and the fill's
timing, each with its failing case caught. The fill's timing gave +0.227 ns of functional
setup at the slow corner with the fill as a grounded net (+0.479 ns without it, on the
router's extraction), worst at ``u_drain.miss_tag_q[14]`` both ways, and a latest clock sink
of 2.848 ns without derate (2.991 ns derated), as on drain-01.

ECO revision 1.2
~~~~~~~~~~~~~~~~

Eco-13 is ``make eco`` on drain-02 in the same run, with drain-02's routed netlist as the
ECO's base netlist. Its sign-off:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 4 s
   PASS  bench        16 of 16 items passed, 204 s
   PASS  equiv        6 of 6 items passed, 518 s
   PASS  frozen       6 of 6 items passed, 767 s
   PASS  slack        42 of 42 items passed, 1098 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dory_mus_eco: 31 passed; not applicable: levels, faults, record

Against drain-02 the frozen check counted 137 cells added, 15 moved, 39 resized and 22
removed, and 835 nets rerouted, with the seven new flops allowed on the clock tree and nothing
else changed; the goals passed at 137 of 150 added and 15 of 400 moved. Equivalence proved all
15,116 registers. The scan shift through the eight chains of eco-13's netlist, the four-state
simulation of the ECO revision's RTL and its fill's timing passed: +0.079 ns with the fill as a
grounded net (+0.492 ns without), worst at ``g_bank[0].u_bank.u_way0.u_macro/A_ADDR[0]`` with
fill, and the same latest clock sink as the base.

==================================  ==============  ==============  ==============
figure                              eco-10          drain-02        eco-13
==================================  ==============  ==============  ==============
base                                route-22        route-22        drain-02
cells added (limit)                 145 (150)       51 (100)        137 (150)
cells moved (limit 400)             30              31              15
cells resized                       69              52              39
cells removed                       not recorded    2               22
nets rerouted                       1,012           428             835
setup slack, slow corner            +0.537 ns       +0.560 ns       +0.538 ns
hold slack, fast corner (scan)      +0.039 ns       +0.039 ns       +0.039 ns
setup with fill, ground net         +0.043 ns       +0.227 ns       +0.079 ns
power                               83.7 mW         83.2 mW         83.7 mW
==================================  ==============  ==============  ==============

The repair logs of drain-02 and eco-13 give the same counts as those of drain-01 and eco-12
(excerpts in ``tools/``): the drain ECO's sizing resized 58 cells and stopped at +0.455 ns on
the router's extraction, and the relocation ECO's first round inserted 35 buffers in 34 nets
and resized 18 cells. Eco-13's added count lies within a fifth of eco-10's and its moved count
at half of it; every moved cell is a resized base cell (design review, finding R12-4).

Release bars
~~~~~~~~~~~~

``make release-bars THREADS=8`` ran in the same worktree from 14:06. Its ECO revision passed
at 15:09; its base run was killed by the machine at 14:32, when memory ran out with the
kit's whole deck running on both GDS files beside it, so the target failed. The base's bars
were run again alone with the target's own command line (``signoff run signoff/dory_mus.toml
--release -j 8 --out build/signoff_release``) from 15:14 to 15:54, beside the two deck runs,
with at most 36.8 GB of the machine's 47 GB in use, and passed:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS dory_mus: 32 passed; not applicable: levels, faults
   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS dory_mus_eco: 32 passed; not applicable: levels, faults

The record check compared all 21 figures of each revision and the list with
``runs/signoff.csv`` as this run wrote it (23 items each). The pending row ``wide_rate``
names no check of the sign-off command, and nothing failed, so the bars found nothing open.

Not checked in drain-02 and eco-13
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off runs the kit's DRC without its extra rules and density; ``make drc-full`` ran on
copies of both GDS files, taken at 12:40 when the run started on the views (record of the
kit's DRC with extra rules and density). Sign-off's extraction does not see the metal fill,
whose effect the fill's timing analysis bounds. ``make drain-equivalence`` and ``make eco-equivalence``, the project's own equivalence of each
ECO netlist with its patched RTL, ran on drain-02 and eco-13 in the same worktree after the
release bars and passed (exit 0, in about 36 s each).

Release 1.1 (route-22, eco-10)
------------------------------

Run route-22 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` at commit ``b66c4ef`` in a
fresh worktree beside the locked limits, with an empty build folder, started at 23:18 on
2026-12-22 and finished at 00:17. It synthesized the RTL of ``d7dc0f1``, laid it out to GDS
with metal and Activ fill, laid the relocation-priority ECO onto the routed base (run eco-10)
and filled its GDS, built the hand-off views of both revisions, ran the whole sign-off of the
base with ``--record`` and the project's own checks, then the whole sign-off of the ECO
revision with ``--record`` and its own checks. The metal fill's timing analysis of each
revision now runs among those checks. ``make release-bars THREADS=8`` followed in the same
worktree. The layout stages of the base took 8 minutes and the whole target 59 minutes. The
kit's whole deck ran on the ECO's GDS of eco-09 beside it (record of the kit's DRC with extra
rules and density).

Route-22's routed DEF is byte for byte that of route-21, the base that ``make gds`` rebuilt at
``43742ab`` earlier the same day, and the figures that sign-off reports equal those of route-20,
as do the abstract and timing models, so the base layout of release 1.0 is repeated. Eco-10's
routed DEF is byte for byte that of eco-09, the ECO made at ``dc5a107`` on route-21, and its
views equal the committed ones, which were made from eco-09. The lock comparison ran, since the
worktree lies beside the locked limits, and passed in both revisions.

Base
~~~~

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 3 s
   PASS  bench        16 of 16 items passed, 76 s
   PASS  slack        42 of 42 items passed, 212 s
   PASS  gatesim      24 of 24 items passed, 783 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dory_mus: 30 passed; not applicable: frozen, levels, faults, record

The project's own checks after it passed: check-placed in both modes, check-floorplan and
check-tree, now run in the router, the four-state simulation, the scan shift through all eight
chains of the routed netlist and the fill's timing, each with its failing cases caught. The
fill's timing gave +0.245 ns of functional setup at the slow corner with the fill as a
grounded net (+0.583 ns without it, on the router's extraction) and a latest clock sink of
2.848 ns without derate.

ECO revision
~~~~~~~~~~~~

Eco-10 is ``make eco`` in the same run: the ECO's new flops on the clock leaves closest in
arrival to their partners, and the repair that sizes before it buffers and works to the
routing stages' margins. Its sign-off:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 2 s
   PASS  frozen       6 of 6 items passed, 390 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dory_mus_eco: 31 passed; not applicable: levels, faults, record

The frozen check found no change to ports, pins, pin order, outline or clock tree. The scan
shift through all eight chains of the ECO netlist (2,057 to 2,062 flops on ``core_clk`` and
706 on ``dma_clk``, 15,116 scan flops each in exactly one chain), the four-state simulation of
the patched RTL and the fill's timing passed.

==================================  ==============  ==============  ==============
figure                              eco-07          eco-08          eco-10
==================================  ==============  ==============  ==============
base                                route-20        route-21        route-22
leaf of a new flop                  nearest         by arrival      by arrival
repair                              buffers first   sizing first    sizing first, to
                                                                    the margins
setup slack, slow corner            +0.289 ns       +0.270 ns       +0.537 ns
hold slack, fast corner             +0.022 ns       +0.039 ns       +0.039 ns
cells added (at most 150)           128             126             145
cells moved (at most 400)           13              10              30
cells resized                       33              29              69
nets rerouted                       807             812             1,012
port registers, scan, slow          0.447 ns        0.243 ns        0.243 ns
setup with fill, ground net         --              --              +0.043 ns
pins over slew with fill            --              36              0
power                               83.7 mW         --              83.7 mW
==================================  ==============  ==============  ==============

The eco-08 columns come from its run record (ECO flops on clock leaves chosen by arrival), not
from a release run, and its fill figures from the run record of fill timing. In eco-10 the
seven new flops lie within 0.024 ns of the mean arrival of their partners by the ECO stage's
report (derated, slow corner), and the scan-mode spread of 0.243 ns is set by a base
register, as in the base. The repair's sizing pass stopped at +0.448 ns on the router's
extraction, short of its 0.5 ns target. Its margin costs 15 more added cells than eco-08, and
leaves 5 of the 150.

Release bars
~~~~~~~~~~~~

``make release-bars THREADS=8`` ran in the same worktree after ``make signoff``, from 00:18 to
00:56 on 2026-12-23, and passed:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS dory_mus: 31 passed; not applicable: frozen, levels, faults
   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS dory_mus_eco: 32 passed; not applicable: levels, faults

A comparison of each ``report.json`` with that of the recorded run shows what the bars judged
beyond it. Every check and item of the recorded run is there with the same result. The record
check, which the recorded run wrote and did not compare, compared all 21 figures and the
list with ``runs/signoff.csv`` (23 items, each within its 2%). The DRC check's note gives the
release as the reason for leaving the kit's extra rules out, where the recorded run gives the
configuration's ``extra_rules = false``, and the same rules ran. The bars fail on an open
item, but nothing failed, so the pending row ``wide_rate``, which names no check of the
sign-off command, counted as nothing open. No fault is marked for a release. The base's
bars had also passed twice on route-21 earlier that evening (31 checks each).

Not checked in route-22 and eco-10
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off runs the kit's DRC without its extra rules and density. Its extraction does not see
the metal fill, whose effect the fill's timing analysis bounds with the fill as a grounded
net. ``make eco-equivalence``, the project's own equivalence of the ECO netlist with the
patched RTL, ran on eco-10 in the same worktree after the release bars and passed (exit 0, in
14 s).

Release 1.0 (route-20, eco-07)
------------------------------

Run route-20 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` at commit ``9deedc1`` in a
fresh worktree with an empty build folder, on a new machine, started at 02:08 on 2026-12-22.
It synthesized the RTL of ``d7dc0f1``, laid it out to GDS with metal and Activ fill, laid the
relocation-priority ECO onto the routed base (run eco-07) and filled its GDS, built the
hand-off views of both revisions, ran the whole sign-off of the base with ``--record`` and the
project's own checks, then the whole sign-off of the ECO revision with ``--record`` and its own
checks. The layout stages of the base took 10 minutes, each fill about 9.5 minutes, the base's
sign-off 44 minutes and the ECO's 41 minutes; two runs of the kit's whole deck (run
record of the kit's DRC with extra rules and density) shared the machine for part of that time.

The figures of route-20 that sign-off reports equal those of route-19 (the same flow at
``bd8be31``, built from route-18's placement, whose sign-off was not recorded), and those of
eco-07 equal those of eco-06 (the ECO's sizing pass of ``b867879`` on route-19). The abstract
and the three timing models of each revision that the run built equal the committed ones
below their first line, and sign-off's ``rebuilt`` check passed on both. The lock comparison
needs the lock folder beside the checkout, which the worktree does not have; ``signoff lock``
in the checkout passes.

Base
~~~~

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 5 s
   PASS  bench        16 of 16 items passed, 195 s
   PASS  slack        42 of 42 items passed, 904 s
   PASS  gatesim      24 of 24 items passed, 1628 s
   PASS  routing      6 of 6 items passed, 1937 s
   PASS  lvs          11 of 11 items passed, 2545 s
   PASS  drc          3 of 3 items passed, 2565 s
   PASS  mutants      2 of 2 items passed, 2643 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dory_mus: 29 passed; not applicable: lock, frozen, levels, faults, record

The project's own checks after it passed: check-placed in both modes (its unmatched-port case
caught), check-floorplan (55.6% of the core placed, fullest channel mouth 44.0%, fullest
arbiter area 46.5%, chains of 2,057 and 2,058 flops and 706, its three cases caught),
check-tree (core insertion 2.018 to 2.323 ns over 14,439 sinks with the 12 macro pins, DMA
2.254 to 2.263 ns, 42 leaves at the configuration registers and bank arbiters with at most 7
sinks, its weak-trunk case caught), the four-state simulation (its unreset-count case caught)
and the scan shift through all eight chains of the routed netlist (its swapped-chain case
caught).

=======================================  ==============  ==============
figure                                   route-18        route-20
=======================================  ==============  ==============
flow                                     ``a45c362``     ``9deedc1``
setup slack, func, slow                  +0.601 ns       +0.678 ns
hold slack, scan, fast                   +0.053 ns       +0.039 ns
latest core sink (scan, slow)            3.109 ns        2.672 ns
core mean arrival, slow                  2.890 ns        2.429 ns
DMA mean arrival, slow                   2.702 ns        2.248 ns
port registers, farthest (func, scan)    0.157, 0.219    0.154, 0.243
clock-pin slew at typical                112.0 ps        106.1 ps
power                                    84.7 mW         83.2 mW
clock power                              25.0 mW         23.4 mW
IR drop, VDD                             0.073%          0.070%
cell area                                1,763,218 um2   1,717,950 um2
placed cells                             --              92,402
vias                                     869,397         843,062
mutants, all and control                 86.7%, 90%      86.7%, 90%
=======================================  ==============  ==============

ECO revision
~~~~~~~~~~~~

eco-07 is ``make eco`` in the same run: synthesis of the patched RTL, the changed registers'
fan-in cones brought into the routed base, the new cells placed beside the arbiters with the
others locked, the new flops on existing clock leaves and in the scan chains, repair with the
sizing pass of ``b867879``, incremental routing, fill and GDS. Its sign-off:

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 7 s
   PASS  bench        16 of 16 items passed, 250 s
   PASS  slack        42 of 42 items passed, 730 s
   PASS  frozen       6 of 6 items passed, 763 s
   PASS  routing      6 of 6 items passed, 1813 s
   PASS  lvs          11 of 11 items passed, 2433 s
   PASS  drc          3 of 3 items passed, 2455 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dory_mus_eco: 30 passed; not applicable: lock, levels, faults, record

The frozen check found no change to ports, pins, pin order, outline or clock tree. The ECO's
own checks after it passed: the scan shift through all eight chains of the ECO netlist
(chains of 2,057 to 2,062 flops on ``core_clk`` and 706 on ``dma_clk``, 15,116 scan flops each
in exactly one chain) and the four-state simulation of the patched RTL.

==================================  ==============  ==============  ==============
figure                              eco-04          eco-05          eco-07
==================================  ==============  ==============  ==============
base                                route-18        route-19        route-20
setup slack, slow corner            +0.089 ns       +0.041 ns       +0.289 ns
hold slack, fast corner             +0.053 ns       +0.022 ns       +0.022 ns
cells added (at most 150)           116             128             128
cells moved (at most 400)           6               5               13
cells resized                       19              23              33
cells removed                       18              20              20
nets rerouted                       629             759             807
power                               85.2 mW         --              83.7 mW
port registers, scan, slow          --              --              0.447 ns
mutants, all and control            90%, 90%        --              90%, 90%
==================================  ==============  ==============  ==============

The sizing pass took the ECO's setup slack from +0.041 ns (eco-05, where the worst path ran
from ``g_bank[3].u_bank.lookup_start`` through the patch to a way macro's address) to
+0.289 ns, for 10 more resized and 8 more moved cells. The ECO's closest margin is hold at
the fast corner, +0.022 ns in both modes. In scan mode the configuration flop
``u_config.gc_threshold[1]`` is clocked at 1.983 ns, 0.447 ns before the mean of the core port
registers (sign-off's limit 1.2 ns), because the ECO script joined it and ``gc_threshold[2]`` to the net of a
balancing buffer, the clock net with a free sink nearest to them, without weighing its clock
arrival.

Not checked in route-20 and eco-07
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The lock comparison was not applicable in the worktree and passes in the checkout. Sign-off
runs the kit's DRC without its extra rules and density; ``make drc-full`` ran on both shipped
GDS files apart from it, and its result is in the record of the kit's DRC with extra rules and
density. The fill's coupling to the signal wires is not in the extraction that sign-off reads.

Earlier release run (route-18)
------------------------------

Run route-18 was ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` at commit ``a45c362`` in a
fresh worktree with an empty build folder. It synthesized the RTL of ``d7dc0f1``, laid it out
to GDS, built the hand-off views of both revisions, ran the whole sign-off of the base with
``--record``, and the project's own checks, then laid the relocation-priority ECO onto the
routed base (run eco-03), signed it off with ``--record`` and ran its own checks. Run eco-02
was the same ECO tried first on a copy of route-17's build folder at commit ``2528ccf``.

Base of route-18
~~~~~~~~~~~~~~~~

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

ECO revisions eco-02 to eco-04
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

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

Not checked in route-18
~~~~~~~~~~~~~~~~~~~~~~~

The release run from an empty build folder was not repeated at ``0bd7cd6``, so the ECO's pass
rests on the rerun from route-18's build folder. The kit's DRC with its extra rules and density
(``make drc-full``) ran on both layouts apart from sign-off; its result is in
``runs/drc_full.rst``. The lock comparison was not applicable in the worktree and passes in the
checkout.
