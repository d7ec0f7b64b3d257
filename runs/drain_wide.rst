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
