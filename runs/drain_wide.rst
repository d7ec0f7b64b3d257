Drain for the widest spread
===========================

The wide run of the frozen RTL (commit ``01eadfa``) gave 12 updates per 1,000 cycles at
42 segments. The drain waited for each missing segment, and the check queue served its
entries in order, so a relocation of a resident segment waited behind one of an absent
segment. The synthesis estimate put the drain's slot lookup on the worst path
(``u_seg_cache.check_compare_macro_q`` through ``op_ready`` and the pick into
``u_drain.op_slot_q``, +0.058 ns).

Change
------

Commit ``cc06132`` lets the drain pass over entries of absent segments and request their
loads ahead, serves the two check entries of a bank in any order, and keeps a tag-equality
vector and a registered hit flag for every buffered way and check entry, so the pick has no
tag compare and no ``op_ready``. The banks give the drain ``dr_wait`` and ``dr_pass``.

Results
-------

Bench runs of the simulator on the committed testbench, wide run at seeds 1 to 6 and
workload run at its own seed and seeds 2 and 3.

=================================  ======================  ======================
figure                             ``01eadfa``             ``cc06132``
=================================  ======================  ======================
wide, seeds 1 to 6                 12, 19, 14, 8, 24, 22   28, 29, 25, 8, 12, 15
wide, mean                         16.5                    19.5
workload updates                   750                     691, 735, 710
workload lookups                   1,000                   1,000
cells in synthesis                 55,652                  61,502
worst path in the estimate         +0.058 ns, drain pick   +0.013 ns, drain classify
=================================  ======================  ======================

A probe of the wide run (a copy of the bench outside the repository, cycles 9,000 to 12,000)
showed the cause of the limit:

.. code-block:: text

   check_valid 3.45 absent 1.73 loading 1.67 evicting 0.92 loads 18 wbs 17
   rep_check 34 rep_set 0 done 25 commit 24

The link carried 6 loads per 1,000 cycles, close to its limit, and about one load went to
each relocation that completed. The log stays below DRAIN_WATERMARK in the run, so the scan
takes no part. The wide figure is therefore bounded by relocations and the link at about
30 per 1,000 cycles, as the design specification now derives (section Widest spread), and
the goal of 500 is not reached.

Timing
------

The synthesis estimate of ``cc06132`` (``estimate.txt`` with four paths of each kind) has
the drain's classify stage worst:

.. code-block:: text

   u_drain.check_valid_q[6] -> u_drain.set_hit_q[2]             slack 0.013
   g_bank[3].u_bank.bypass_hit -> u_way1.u_macro/A_MEN          slack 0.021
   u_seg_cache.bypass_half_q[1] -> g_macro[2] A_MEN             slack 0.041
   u_drain.op_valid_q[0] -> u_drain.set_equal_q[40]             slack 0.064

A version that registers the hit flags from the vectors alone, without the classifier's
compare, gave +0.037 ns with the cache's ``chk_match`` into ``u_drain.done_status`` worst,
but its workload run measured 999 lookups per 1,000 cycles and failed, so it was not kept.
Synthesis spends spare time on area, so these figures are close to zero by construction.

Not checked
-----------

The second and third attempts on the wide rate were not run. The only lever left is more
waiting check entries, and a load serves 1 + (W - 1) / 26 of them, so even 4 entries a bank
would raise the bound by about a fifth, while the cells already stand at 61,502 against
the limit of 62,000. The layout, equivalence, coverage and mutants were not run on this RTL.
The swept-victim rule and the skip of waiting sets are exercised by FLUSH in the runs, but
no run measures the scan at a full log.

Host words past a held relocation
---------------------------------

In the wide run the dispatch register mostly holds a relocation whose bank has a full GC
queue, and the in-order dispatch then stops the host stream too. A probe of
``+test=wide_long`` at seed 1 on ``d721b7b`` found the register held on a relocation in 87%
of the cycles from 8,000 to 67,000. The interface specification, section Ordering rules,
item 2, leaves free the order of a host update accepted after a relocation. Host words may
therefore go ahead of a held relocation, so that only relocations wait for the check queue
and the link.

Rules
~~~~~

The ingress has one dispatch register for each stream, and these rules order them.

1. Host words leave the host skid buffer in acceptance order. GC words leave the GC skid
   buffer in acceptance order.
2. A GC word leaves its skid buffer only when the host skid head is younger or the buffer is
   empty, and the host dispatch register is empty, leaving in that cycle or holds a younger
   word. Every older host update is then in its host queue at least one cycle before the
   relocation can enter its GC queue, as with one register, and the bank's gate against
   older host updates to the LPN is unchanged.
3. A host update or malformed host word leaves in acceptance order with the GC stream,
   except while the GC dispatch register holds a relocation whose GC queue is full. It may
   then pass that relocation and the GC words behind it, as long as it is less than 16,384
   sequence numbers younger than the held relocation. The limit keeps the 16-bit modulo
   compares of the ingress and of the bank's gate exact.
4. A configuration word leaves only when it is older than the GC skid head and the GC
   dispatch register is empty or leaving. Rule 2 keeps every younger relocation behind it,
   so it keeps its place in acceptance order with both streams, as the interface
   specification, section Configuration registers, requires.
5. The ingress search for lookups covers the two host skid entries and the host dispatch
   register as before. A host update is in no other place before its host queue, which the
   bank searches.

The assertions ``relocation_behind_hosts`` and ``config_in_order`` in ``mus_ingress`` check
rules 2 and 4 in every simulation.

In the design specification, section Ordering rules, rows 1 and 2 of the table would
change. Row 1 would say that the host dispatch register releases host words in sequence
order. Row 2 would say that a relocation leaves the ingress only after every older host
update has entered its host queue, and that host words may pass a relocation held for a
full GC queue. Rows 3 to 6 stay as they are. The Units table would list a dispatch register
for each stream, and the section Widest spread would no longer say that the in-order
dispatch stops every stream.

Change
~~~~~~

Commit ``7958d78`` of a separate worktree, on ``d721b7b``, is kept as a patch outside the
repository. ``mus_ingress`` has a host and a GC dispatch register, and the banks take their
push fields apart (``hq_lpn``, ``hq_ppn``, ``hq_seq`` and ``gq_lpn``, ``gq_expected``,
``gq_new``, ``gq_seq``). The worktree commit ``b987261`` below it adds
``+test=wide_long`` to the testbench, the wide run with a window of ``+window`` cycles that
notes the rate of every 3,000 cycles. That test is not in the repository.

Results
~~~~~~~

The bench runs are the 12 of the design's list, and the wide and workload runs are at seeds
1 to 16. The long figures are from ``+test=wide_long`` with ``+window=180000``, and its word
counts are per 1,000 cycles of the window over all 16 seeds.

===============================================  ======================  ======================
figure                                           ``d721b7b``             ``7958d78``
===============================================  ======================  ======================
bench runs passed                                11 of 12                10 of 12
wide, minimum, mean, maximum                     8, 21.2, 38             10, 42.5, 95
wide over 180,000 cycles                         19, 19.3, 20            21, 23.1, 24
host and GC words, cycles 0 to 3,000             10.7 and 10.7           32.9 and 9.9
host and GC words, cycles 30,000 to 180,000      9.9 and 9.9             13.3 and 9.0
workload updates, minimum, mean, maximum         691, 722.1, 740         603, 649.4, 682
workload lookups, seeds below 1,000              4 (999)                 10 (998 or 999)
cells in synthesis                               61,502                  61,854
worst path in the estimate                       +0.013 ns               +0.035 ns
===============================================  ======================  ======================

Both trees fail the drain run in the full-log test, with no host update taken in windows 1
to 3 and FLUSH not emptying the log. ``7958d78`` also fails the workload run at its own seed
with 998 lookups per 1,000 cycles (631 updates).

Limit
~~~~~

Host words now flow until a host update finds its set full with both ways on absent
segments. It waits at the head of its host queue for a load, the queue fills behind it, and
the host dispatch register then stops the host stream in order. The probe at seed 1 shows
the host register held in 97% of the cycles from 8,000 to 67,000, against 23% for the GC
register.

.. code-block:: text

   cycle 40000 checks 7.88 words 21+15 loads 6 log 995 gc_held 347 host_held 965 host_wait 972 0 1000 371
   cycle 41000 checks 5.63 words 1+0 loads 6 log 995 gc_held 1000 host_held 999 host_wait 1000 0 719 417
   cycle 42000 checks 3.95 words 0+2 loads 6 log 995 gc_held 236 host_held 1000 host_wait 1000 0 0 0

The figure of the 3,000-cycle window is therefore a transient. The log grows from about 450
entries at the start of the window to 1,024 (DRAIN_WATERMARK in each bank) within about
40,000 cycles, sets fill, and the rate settles at 21 to 24. The design specification, section Widest spread, bounds host
updates at 42 segments at about 74 per 1,000 cycles with the log at the watermark, and here
relocations take a share of the same 6 loads per 1,000 cycles. In a probe of the workload run at its
own seed the log stands at the watermark through the whole window, where on ``d721b7b`` it
reaches it only near the end, so host updates wait for full sets more often and fewer words
are accepted.

Not checked
~~~~~~~~~~~

The Murphi models were neither extended with the second dispatch register nor run. The pass
limit was never reached (the largest lead was 228 sequence numbers in three long runs), so
its compare is not exercised. The ECO revision was not applied on top of this change. The
loss of lookups in the workload run was not traced. Layout, equivalence, coverage, mutants
and the four-state simulation were not run.

More check entries a bank
-------------------------

The design specification, section Widest spread, bounds the wide run by the loads and by the
waiting check entries that each load serves, 1 + (*W* - 1) / 26 for *W* entries waiting on
random absent segments. A bank whose two entries both wait stops taking relocations. The
probe at seed 1 on ``d721b7b`` found 6.2 entries waiting on average, so a load serves about
1.20. Four entries and four check credits in each bank let up to 16 wait, and at 11 waiting
a load would serve 1.38, about 15% more.

Change
~~~~~~

Commit ``8652f96`` of the same worktree, on ``b987261``, is kept as a patch outside the
repository. ``mus_pkg`` sets ``CHECK_ENTRIES`` (4), which sizes the drain's check queue and
the bank's check credits. The younger and after flags become an age matrix
(``check_older_q``) and a same-LPN matrix (``check_after_q``) of each bank. The pick takes
the oldest ready entry, the completion the oldest complete entry, and a push the lowest free
entry.

A load chosen for the segment that most waiting entries need was not built. Loads are
already requested ahead for every absent entry as far as the free slots allow, so the number
of loads equals the number of distinct absent segments, and the choice changes only their
order. It would also need a tag compare for every pair of 16 entries, 120 compares of 20 bits.

Results
~~~~~~~

Same runs as above, and the probe covers cycles 8,000 to 67,000 of the long run. The
three-entry figures are from the same RTL with ``CHECK_ENTRIES`` at 3.

===============================================  ================  ================  ================
figure                                           ``d721b7b``       ``8652f96``       3 entries
===============================================  ================  ================  ================
bench runs passed                                11 of 12          11 of 12          10 of 12
wide, minimum, mean, maximum                     8, 21.2, 38       11, 21.4, 44      5, 20.1, 33
wide over 180,000 cycles                         19, 19.3, 20      21, 21.8, 23      20, 21.1, 22
check entries waiting, probe at seed 1           6.2               11.0              not measured
loads per 1,000 cycles, probe at seed 1          5.9               6.0               not measured
workload updates, minimum, mean, maximum         691, 722.1, 740   692, 727.9, 770   712, 744.7, 768
workload lookups, seeds below 1,000              4 (999)           4 (998 or 999)    8 (998 or 999)
cells in synthesis                               61,502            69,072            65,119
registers                                        15,140            16,231            15,695
worst path in the estimate                       +0.013 ns         +0.015 ns         +0.018 ns
===============================================  ================  ================  ================

All three fail the drain run in the full-log test as above. At three entries the workload
run also fails at its own seed with 999 lookups.

Limit
~~~~~

The rate over 180,000 cycles rises by 13%, close to the derivation, and the link stays at
6 loads per 1,000 cycles. The cell ceiling of 62,000 leaves 498 cells, and each added entry
costs about 950 cells (7,570 for eight), so no count above two fits. The derivation needs
about 480 waiting entries for 500 words per 1,000 cycles.

With the host pass of ``7958d78`` added, the wide run stops at seeds 7, 9 and 11 (0 per
1,000 cycles, 38 relocations open, FLUSH does not empty the log). The probe at seed 7 shows
16 check entries waiting and no slot in view, while loads still complete:

.. code-block:: text

   cycle 40000 checks 16.00 words 0+0 loads 6 log 313 seg 0000 gc_held 1000 host_held 1000
   cycle 41000 checks 16.00 words 0+0 loads 7 log 313 seg 0000 gc_held 1000 host_held 1000

Sixteen check entries and a waiting set can need more absent segments than the cache has
slots, and slots that have just loaded are then taken again before they are used. The
mechanism was not traced further. It was not seen with four entries alone, but nothing in
the RTL bounds the waiting sources to the 16 slots.

Not checked
~~~~~~~~~~~

The Murphi models of the check queue were not run with more entries. Layout, equivalence,
coverage, mutants and the four-state simulation were not run.

Both patches also apply to ``22a5ea6``, whose drain takes host updates in every window of the
full-log test. There both pass the drain run, the wide figures of ``8652f96`` are the same,
and those of ``7958d78`` are 16 to 95 (mean 45.8). The workload results and failures match the
tables above.

Review fixes, timing and size
-----------------------------

A review of the design specification of ``2c70e32`` (design review, rows R3-1 to R3-7) found
seven faults. Five were already fixed in ``cc06132`` and needed only the specification's
text. Two needed RTL. Loads requested ahead for skipped ways could queue 15 loads in front of
the load that a waiting host update needed, and the full-log test, added after ``cc06132``,
took no host update in three of its four 3,000-cycle windows. Commit ``1f4338f`` lets a
skipped way take a victim only while fewer than three slots are LOADING and nothing is
parked, and the derivation of the widest spread now counts the waiting sets (500 updates per
1,000 cycles up to 21 segments, about 74 host updates at 42).

Commit ``2cdd9d4`` pipelines the drain. The classifier registers its source in one cycle and
compares in the next, the hit flags come from the vectors a cycle after that, each way keeps
its macro, the victim of each tier group is registered before M, and a set completes from
its registered merged flags. Commit ``c32c13f`` removes the sixteen 20-bit compares of the
retag, clearing the replaced slot's bit in every vector and comparing the absent sources
again, counts sweeping in rounds of all banks (2 bits a slot in place of 8), and reuses the
stale compare of a check entry for its cancel.

=============================  ===========================  ===================  ====================
synthesis                      cells (registers)            worst slack          drain endpoints
                                                            (estimate)           among the 20 worst
=============================  ===========================  ===================  ====================
``cc06132``                    61,502 (15,140)              +0.013 ns, drain     10
                                                            classify
``2cdd9d4``                    61,707 (15,201)              +0.055 ns, drain     0
                                                            pick
``c32c13f``                    59,627 (15,109)              +0.060 ns, drain     0
                                                            pick
``d7dc0f1``                    59,970 (15,109)              +0.017 ns, cache     3
                                                            to segment engine
=============================  ===========================  ===================  ====================

Each row is ``THREADS=2 KIT_DIR=build/kit`` synthesis with ``tools/synth.tcl`` and
the ``func`` constraints on a copy of the commit's RTL, with ``report_checks
-group_path_count 20`` added for the last column. That report uses ideal clocks and fan-out
wires before repair, and its worst endpoints are the status counters behind ``gc_done_ready``
(-1.81 ns). On ``d7dc0f1`` the drain's endpoints in it are three bits of ``swept_victim_q``
(ranks 12, 13 and 19, -0.93 to -1.14 ns), and in the estimate the drain's worst path is
``u_seg_cache.bypass_half_q`` to ``u_drain.done_status`` at +0.066 ns:

.. code-block:: text

   Path from u_seg_cache.check_compare_macro_q[0] to u_seg_engine.ld_word[4]     slack 0.017
   Path from u_seg_cache.check_compare_macro_q[0] to g_macro[0] A_MEN            slack 0.033
   Path from u_seg_cache.check_compare_macro_q[0] to u_seg_cache.bypass_half_q[4] slack 0.052
   Path from u_seg_cache.bypass_half_q[4] to u_drain.done_status[0]               slack 0.066

Synthesis spends spare time on area and draws the cells anew on any change of the text, so
the worst slack moved by 0.04 ns between commits whose drain was the same (``c32c13f`` and
``d7dc0f1`` differ only in the bank's wait count). Synthesized alone at 8.5 ns, the drain
has 18,554 cells at ``cc06132``, 18,883 at ``2cdd9d4`` and 17,592 at ``c32c13f``.

=================================  ======================  ======================
wide run, seeds 1 to 64            ``cc06132``             ``d7dc0f1``
=================================  ======================  ======================
minimum, mean, maximum             6, 20.3, 38             6, 19.1, 33
=================================  ======================  ======================

The wide figures are from ``make seed-rates`` with the committed testbench (for
``cc06132``, its RTL in a copy of the tree). The wide run stays bounded by relocations and
the link, as before.

Not checked here: the layout, gate-level simulation and equivalence of the new RTL. The
function sign-off (``--only design,bench,coverage,mutants``) of ``d7dc0f1`` with the
testbench of ``a40ca64`` passed design, bench and coverage (99.5% lines, 99.1% branches) and
failed mutants at 83.3% of all (25 of 30, below 85), with control at 90%. Three survivors
are in the drain (``victim_fresh``, the miss register's load enable and one bit of the vector
clear) and one in the bank's new wait count (``age_relocate``), and each needs a sharper
test.
