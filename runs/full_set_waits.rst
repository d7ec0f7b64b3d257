Waits behind full sets
======================

The host-only run at 21 segments (``spread21``) gave 51 to 106 host updates per 1,000 cycles
over 64 seeds on ``d7dc0f1`` (``make seed-rates``), against the 500 that the design
specification then derived for that spread, with about 4.2 loads per 1,000 cycles. The link
was not full, and the cause was not known.

Cause
-----

Every host update that finds its set full waits at the head of its bank's host queue. The
queue holds four updates, and the ingress dispatches host words in order through one register,
so the host stream stops for every bank soon after one bank starts to wait. In the runs below
the stream was held in 92.5% of the window's cycles, and the dispatch register held an update
for a full host queue in the same share of cycles. The earlier derivation counted only the waits
that need a load, and only as a load on the link. It left out that every wait holds the
stream, for about 13 cycles when the set has a way to merge and for 300 to 450 cycles when a
segment must be replaced first. That term is what was wrong. The rate that follows from it is
about 0.13 a cycle at 21 segments and about 0.3 at 16, so host updates alone reach 500 at no
spread. The design specification, section Widest spread, now derives it.

The RTL adds a fault of its own. A waiting set with one way on a resident segment and one on
an absent segment sends the absent way to the miss register, which replaces a segment for a
set that needs none and parks the way. The other way merges after about 13 cycles, but the
parked way is skipped only when it hits a LOADING or EVICTING slot, so the set completes, and
the host update is released, only at the next ``ld_done`` or ``wb_done``. Such waits lasted
144 cycles on average where waits with both ways resident lasted 20. The design
specification, section Drain pipeline, now releases such a set (the absent way asks for no
victim while the other way can merge, and a parked way is skipped once another way has
merged), and the pipeline model follows it. The RTL stays frozen, and the change is left to a
later release.

Counted terms
-------------

``make rate-probe`` binds ``tb/mus_rate_probe.sv`` into the testbench and counts over the
spread test's own window (cycles 10,000 to 20,000 after the host stream starts). The table
gives the means over seeds 1 to 8 of ``spread21``, per 1,000 cycles unless stated, on the RTL
of ``d7dc0f1`` and on a sketch of it with the release of waiting sets, kept outside the
repository. A wait is classed by what its set held when the drain first compared it, and
its row gives the waits per 1,000 cycles at their mean length in cycles.

=====================================================  ==============================  ============  ============
term                                                   derivation (earlier form)       as built      released
=====================================================  ==============================  ============  ============
host updates                                           500                             74.3          137.5
fill *f*                                               0.53 (at least 0.5)             0.501         0.502
coalesced share, 8 *f* / *S*                           0.19                            0.195         0.194
new entries                                            0.81 of the updates             59.8          110.9
full sets, share of updates                            *f*\ :sup:`2` (1 - 8 *f* /      0.189         0.185
                                                       *S*) = 0.20
full sets that need a load, share                      at least 0.057                  0.121         0.086
log entries on absent segments, share of ways read     at least 0.24                   0.362         0.328
waits, way to merge, other way resident or loading     about 10 cycles, no cost        7.9 at 20     14.1 at 20
waits, way to merge, other way absent                  about 10 cycles, no cost        4.3 at 144    9.1 at 21
waits that need a load                                 a load each on the link         1.7 at 415    2.2 at 309
host stream held, share of cycles                      not counted                     0.925         0.862
set buffer held, share of bank cycles (waiting sets)   --                              0.40 (0.32)   0.35 (0.22)
waiting set in the set buffer, mean cycles             --                              94            34
scan passes per bank                                   about 0.5 at 500 updates        0             0.08
loads                                                  at most 6.5                     4.22          3.65
cycles with a load outstanding, share                  --                              0.946         0.757
load beats, share of DMA cycles                        --                              0.635         0.548
write-backs (each replacement began with one)          --                              4.25          3.62
victims for waiting sets                               one a wait that needs a load    5.21          1.85
victims for skipped ways                               --                              3.29          5.40
merges per load                                        about 26                        13.9          30.4
=====================================================  ==============================  ============  ============

The terms of arrival hold: fill, coalescing and the share of full sets match the derivation.
The share of full sets that need a load is twice the least that the derivation gives, because
the scan merges the entries of resident segments and leaves the others, and no bank completed
a scan pass in the window, so no slot was swept and the victims of waiting sets were segments
whose entries were still in the log. The waits' cost is the term that the derivation lacked.

Lines from the probe at seed 1 as built, then with the release:

.. code-block:: text

   PROBE host_updates_per_kcycle 79.10
   PROBE waits_hit_absent_per_kcycle 4.30
   PROBE waits_hit_absent_mean_cycles 121.1
   PROBE waits_hit_absent_to_merge_cycles 12.9
   PROBE waits_hit_absent_parked_share 0.814
   PROBE waits_hit_only_mean_cycles 18.6
   PROBE waits_no_hit_mean_cycles 414.4
   PROBE host_stream_held_share 0.9208
   PROBE loads_per_kcycle 4.30

   PROBE host_updates_per_kcycle 127.60
   PROBE waits_hit_absent_mean_cycles 20.9
   PROBE waits_hit_absent_parked_share 0.000
   PROBE host_stream_held_share 0.8724

Rate against spread
-------------------

``+probe_segments`` spreads the host updates of the ``spread21`` test over another count of
segments in the probe's runs alone. Seeds 1 to 4, and 1 to 8 at 21 segments. The derived rate
is that of the design specification, section Widest spread, with the least share of waits that
need a load.

========  ==============  ============================  ============================
segments  derived         as built, seeds (mean)        released, seeds (mean)
========  ==============  ============================  ============================
16        290             347 331 335 337 (338)         333 328 339 342 (336)
17        --              186 199 175 218 (195)         not run
18        230             135 105 138 166 (137)         292 272 251 217 (258)
19        --              112 102 112 104 (108)         not run
21        130             79 67 84 71 70 81 62 79 (74)  127 128 125 151 123 137 156
                                                        150 (137)
42        30              35 30 30 36 (33)              40 44 35 36 (39)
========  ==============  ============================  ============================

At 16 segments no wait needs a load, and still 53 waits per 1,000 cycles of about 20 cycles
each hold the stream in 66% of the cycles. With ``+probe_watermark=128`` the rate there rose
to 393 (fill 0.32, where the scan then sets the fill), and at 21 segments to 175.

Release of waiting sets
-----------------------

The sketch changes two lines of ``mus_drain``: the skip takes ``way_moving || set_parked_q``
where it took ``way_moving``, and a way of a waiting set is a miss candidate only while the
other way of its set is invalid or absent. On it the 12 bench runs of the design's list all
end in BENCH PASS, with the workload run at 694 updates and 1,000 lookups per 1,000 cycles
(717 and 1,000 on ``d7dc0f1``) and ``spread21`` at 151 (70 on ``d7dc0f1``) in the run of
``+test=wide,spread42,spread21``.

Synthesis at 8.5 ns with ``tools/synth.tcl`` (``THREADS=2``):

=====================================  ======================  ======================
figure                                 ``d7dc0f1``             released
=====================================  ======================  ======================
block, cells (registers)               59,970 (15,109)         59,726 (15,109)
block, worst slack in the estimate     +0.017 ns, cache to     +0.017 ns, port to
                                       segment engine          ingress
drain alone, cells (registers)         17,072 (2,514)          17,098 (2,514)
drain alone, area                      258,767 um2             259,090 um2
drain alone, worst slack               +0.045 ns               +0.085 ns
=====================================  ======================  ======================

The drain alone was synthesized with ``-top mus_drain`` and a clock on ``clk``, from a copy of
the synthesis script outside the repository. The change costs about 26 cells and no register.
The new terms feed ``set_skipped_q`` and the miss choice beside terms that were already there,
and no drain path came near the worst in either estimate. The block's count fell by 244,
which is synthesis drawing the cells anew, not the change.

The pipeline model with the release found no error in its five runs (``make
model-pipeline_miss`` and the others, one at a time). A parked way of a waiting set skipped
before the other way merged, put into the model by hand, changed no reachable state, so the
model does not cover that part of the release (model README, section Faults put in by hand).

Not checked
-----------

The release was not made in the repository's RTL, which is frozen, so none of its layout,
equivalence, gate-level simulation, coverage, mutants or seed runs was run. Its workload run
was run at the bench's seed only. The message model was neither changed nor run, because it
lets a waiting set skip more freely than the block does. The share of waits that need a load
is bounded from below in the derivation, not derived, and the probe classes a wait by its
first compare alone. A rate of 500 host updates per 1,000 cycles needs a lower fill or a
dispatch register for each bank, and neither was tried. The probe's host update rate agrees
with the bench's figure within one update per 1,000 cycles at every seed, and its classes were
not checked otherwise.
