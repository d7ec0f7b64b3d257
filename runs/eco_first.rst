First functional ECO on route-13 (eco-01)
==========================================

The relocation-priority change (patch of commit ``1d13258``) was laid onto the saved routed
database of route-13 with ``make eco``, with ``ECO_BASE_DIR`` and ``ECO_BASE_SYNTH`` pointing to
the saved copy. The sources were a clean checkout of commit ``1d13197`` (the RTL of ``01eadfa``)
with the ECO scripts of commit ``3b42cf6``. The change
adds the 3-bit threshold register in ``u_config`` and one registered flag per bank
(``gc_priority``), and gives ``gc_wins`` one more term in each arbiter. ``make eco`` ran three
times before the result below.

Finding the patch
-----------------

The patched RTL was synthesized along a record of the base's synthesis, which gave the base's
netlist byte for byte when made again. A structural comparison of the two netlists still
marked 10,952 register and macro inputs as changed, because synthesis draws the gates anew
across the whole block. The patch is therefore found by function. Every net is simulated on
4,096 random patterns, and an input counts as changed when its value differs, or when the new
registers reach it and z3 cannot prove it equal. That gave 236 changed inputs of existing
registers and macros, all in the four bank arbiters (ages, ``read_host``, ``read_relocate``,
``read_set``, ``read_tag``, ``lk_block`` and the log macros' ``A_ADDR``), plus the 21 inputs of
the seven new flops.

With the new flops held at 0 the new netlist acts as the base, so each new net has a base net
that it replaces. The cheapest replacements that mend changed inputs without changing any
other were kept:

.. code-block:: text

   replace _015149_ by the complement of _003883_ (1 new gates at most): 59 sinks mended
   replace _015223_ by _013952_ (3 new gates at most): 52 sinks mended
   base nets replaced: 7 after 13 trials, old sinks left to rewire: 0
   routed nets replaced: 13
   copied cells: 77
   sinks proved equal to the new netlist: 310, in 2820 proofs

The seven base nets are carried by 13 nets of the routed database, since repair had cloned
and inverted some of them. Their loads were moved to the copied cones, and 15 gates that then
drove nothing were removed.

Failures and fixes
------------------

The first database failed equivalence with the patched RTL:

.. code-block:: text

   suspect: g_bank[1].u_bank.gc_priority$_DFF_PP0_ (sg13g2_sdfrbpq_1) net at its data,
   should be the complement of the golden's _4233_
   Verdict: NOT-EQUIVALENT (exit 1)

The patch itself was right. The new flop's ``SCE`` had been taken from a net named
``scan_en_0_1129``, which the base's repair had put behind three inverters, so the flop sat in
shift mode when ``scan_en`` was low. Each new flop now takes the enable net of a nearby scan
flop that has room, which has the right polarity by construction.

The second database met equivalence but missed setup by 0.142 ns on the reset's recovery
paths to ``g_bank[3].u_bank.gc_pop`` and ``u_ingress.sequence_count``. All seven new flops
had been hung on the root of the reset tree, ahead of a chain of 30 buffers. The patch now
offers every buffered copy of a net, and each new pin takes the copy nearest to it.

Result
------

The third database met the flow's timing after one repair round (-1.131 ns, then +0.003 ns),
and ``make eco-equivalence`` proved the ECO netlist equal to the patched RTL. The sign-off
figures come from ``signoff run signoff/dory_mus_eco.toml --only frozen,equiv,slack,electrical
-j 4``, which passed all four checks.

==================================  ==================  ==================
figure                              route-13            eco-01
==================================  ==================  ==================
setup slack, slow corner            +0.040 ns           +0.039 ns
hold slack, scan mode, fast corner  +0.057 ns           +0.058 ns
registers in synthesis              14,542              14,549
cells added                         --                  107 (limit 150)
cells moved                         --                  5 (limit 400)
cells resized                       --                  13
cells removed                       --                  15
nets rerouted                       --                  501
==================================  ==================  ==================

The 107 added cells are the 7 scan flops, the 77 copied gates and 23 repair buffers, 18 of
them for hold. The new flops joined seven clock leaves that had 7 sinks each and are now at
the fanout limit of 8. The scan shift simulation of the ECO netlist passed on all eight chains
(``scripts/scan_shift.tcl``, 18 passed), with the core chains from 1,976 to 1,980 flops.

Whole sign-off
--------------

``signoff run signoff/dory_mus_eco.toml -j 4`` then ran on the same database for 34 minutes and
ended in ``SIGNOFF FAIL`` with 22 checks passed. Every layout and timing check passed, among
them frozen, equiv, rtl, slack, electrical, corners, crossings, antenna, grid, placement,
routing (no violation), DRC and LVS. The failures all come from one bench run on the patched
RTL of that revision:

.. code-block:: text

   FAIL  bench        15 of 16 items passed, 836 s
         fail run/test=workload: BENCH FAIL (1 errors), after: ERROR 58977.2 ns:
         workload: 999 lookups per 1000 cycles, goal 1000
   SIGNOFF FAIL dory_mus_eco (not signed off): 22 passed; failed: bench, coverage, mutants,
   gatesim, power, ir, goals, record

Coverage, mutants, gate-level simulation, power and IR stop on the same workload run, and the
goals check misses the two bench figures for the same reason. The goals on added and moved
cells passed. The miss lies in the RTL of ``01eadfa`` with the patch, not in the layout, and
commit ``d7dc0f1`` changes the bank aging for this rate in the base RTL that follows. The record
check wants a row for ``dory_mus_eco`` in ``runs/signoff.csv``, which only a passing run gives.

Not checked
-----------

``check-floorplan`` and ``check-tree`` read placed or clock-tree DEFs and were not run on the
routed ECO database. Power and IR have no figure for the ECO, since their workload run fails.
The final base will be a new routed database in ``build/route``, and the ECO has not been run
on it.
