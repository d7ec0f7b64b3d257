Release of waiting sets
=======================

Release 1.1 sends the absent way of a waiting set to the miss register even when the other way
can merge, and skips only the ways that hit a LOADING or EVICTING slot, so a parked way holds
its set, and the host stream of every bank, until the next ``ld_done`` or ``wb_done`` (run
record Waits behind full sets). Release 1.2 changes two terms of each way in ``mus_drain``
(design specification, section Drain pipeline). The change is the patch set ``eco/drain``
(RTL, testbench and run list), applied to ``rtl/``, which stays the source of release 1.1.

Change
------

``way_candidate`` is cleared while the set waits and the other valid way hits a slot that is
not INVALID or has merged (``way_partner_merges``). ``way_skip`` also fires for an open way of
a waiting set that does not hit a VALID slot once the other way has merged. The earlier sketch
skipped ``way_moving || set_parked_q`` and removed the absent way only from the waiting class.
Its skip term for parked ways never fires, because no way of a waiting set is parked while the
other way hits a VALID slot, and once the other way had merged its absent way joined the
lowest class and took a victim.

The merged part of the candidate term came from reading the two terms: the merged way's slot
can be evicted and written back while the set is compared again after a replacement, and the
absent way would then find no present partner. No run reaches that case.

Synthesis along the record of release 1.1 (``make build/drain/synth/dory_mus.v``) gives 60,004
cells with 15,109 registers, against 59,970 for ``rtl/``. The change adds no register.

Directed test
-------------

``+test=release_waiting`` runs in the run of ``starve,starve_banks,wait_behind_loads``. In eight
rounds, every bank with the absent way in way 0 and in way 1, a host update waits for a full
set with one way on a resident or loading segment and one on an absent segment, with INVALID
slots free and a relocation on a third absent segment contending for the miss register. A round
fails on a load request for the absent way's segment, on any write-back, and, where the other
way's segment is loading, when the update is written more than 14 cycles after
``stat_load_count`` counts that load (design specification, section Drain pipeline).

``make drain-test`` runs it on the release, on ``rtl/`` (``d7dc0f1``) and on the sketch
(``tests/cases/drain_sketch.patch``), in 4.8 s:

.. code-block:: text

   release: NOTE 26881.2 ns: release of a waiting set, round 1: update written 14 cycles after stat_load_count counted the partner's load
   release: BENCH PASS
   base: ERROR 16519.8 ns: release of a waiting set, round 0: load requested for segment 08005 of the absent way of the waiting set
   base: BENCH FAIL (9 errors)
   sketch: ERROR 29983.8 ns: release of a waiting set, round 1: the waiting update was written 17 cycles after the partner's load ended, limit 14
   sketch: ERROR 36520.2 ns: release of a waiting set, round 1: load requested for segment 08010 of the absent way of the waiting set
   sketch: BENCH FAIL (12 errors)
   drain-test: the release passes, and the frozen RTL and the sketch fail

On the release the four rounds with a loading partner all measured 14 cycles. A probe outside
the repository showed the timeline of one round: load done in 7107, merge 7110, skip 7111,
set complete 7112, clear taken 7113, clear started 7114, update started 7117 and written in
its C in 7119, as the specification derives. The target was also run with ``DRAIN_TEST=smoke``,
a test that fails on none of the trees, and stopped with "not as expected: base sketch".

The release of ``d7dc0f1`` is caught only by the load request: with free slots its absent way
takes a free slot rather than parking, so its release time stays at 14 cycles. The bound's
terms for other banks' clears and for relocations (16 and 17 cycles) are derived and not
exercised, and the rounds with a resident partner have no port event for the merge, so they
only check that the update is written before any load ends.

Pipeline model
--------------

The pipeline model follows the two terms and adds three invariants: no miss for a waiting set
whose other way can merge, no way of a waiting set parked while its other way is VALID, and a
waiting set completes only with a merge. A new run, ``pipeline_park``, has one slot for the
three segments, so that a waiting set's way parks behind a relocation's load.

==================  ===========  ======
run                 states       search
==================  ===========  ======
pipeline_order      3,926,262    81 s
pipeline_lookup     727,020      15 s
pipeline_commit     5,052,288    98 s
pipeline_miss       4,040,001    66 s
pipeline_checks     11,627,604   193 s
pipeline_park       1,961,572    30 s
==================  ===========  ======

The fault that release 1.1's runs did not reach, a parked way of a waiting set skipped before
another way has merged, is found by ``pipeline_park`` ("a waiting set completes only with a
merge") and not by ``pipeline_miss``. Both faults of the sketch are found (model README,
section Faults put in by hand). The message model was not changed or run.

Rates
-----

``make seed-rates`` over seeds 1 to 64, on a copy of the drain-patched tree and on ``rtl/``
(``make seed-rates RELEASE=1.1``):

=================================  ========================  ========================
figure (per 1,000 cycles)          release 1.2               release 1.1
                                   (min, mean, max)          (min, mean, max)
=================================  ========================  ========================
updates, workload                  666, 697.6, 736           666, 697.6, 736
lookups, workload                  1,000, 1,000.0, 1,000     1,000, 1,000.0, 1,000
updates, wide run (42 segments)    6, 19.0, 33               6, 19.1, 33
host updates, 21 segments          110, 147.5, 179           51, 75.5, 106
loads, 21 segments (window)        29, 34.0, 38              39, 42.3, 46
host updates, 42 segments          24, 35.2, 49              22, 30.6, 47
loads, 42 segments (window)        30, 35.3, 42              43, 47.9, 53
=================================  ========================  ========================

The workload run has all 16 segments resident, so no waiting set has an absent way, and its
figures do not move. At 21 segments the host rate doubles and the loads fall by a fifth,
because no load is requested for a set that needs none. Every run ended in BENCH PASS, and the
only misses are the 64 runs of ``spread21`` below the 500 of the seed script's goals, which
the pending row wide_rate covers. The runs of release 1.2 were made once before and once after
the merged part of the candidate term and gave the same figures.

Not checked
-----------

The bound's contended terms, the case that the merged part of the candidate term covers, and
the rates at 16 and 18 segments at 64 seeds were not run.
