Dory-MUS verification
=====================

The testbench ``dory_mus_tb`` drives ``dory_mus`` at its ports and judges every response
against a reference model written from the interface specification. It instantiates the
block once, as ``dut``, with its default parameters, and never looks inside it. The same
sources run in Verilator (``--binary --timing``) and in the four-state simulator.

Testbench
---------

The testbench consists of three files.

==========================  ======================================================================
file                        contents
==========================  ======================================================================
``tb/mus_ref_model.sv``     package ``mus_ref_model_pkg`` with the address hash, the flash image,
                            the per-LPN mapping history and the legality checks for lookups,
                            relocation outcomes and write-backs
``tb/mus_dma_model.sv``     module ``mus_dma_model``, the DMA and flash partner on ``seg_ld_`` and
                            ``seg_wb_``, with stream checks, back-pressure and load latency
``tb/dory_mus_tb.sv``       top ``dory_mus_tb`` with clocks, resets, drivers, monitors, the tests
                            and the watchdog
==========================  ======================================================================

The core clock period is taken from ``+period_ns`` (8.5 ns if absent) and the DMA clock
runs at 10.0 ns. Both resets are asserted at time zero. Inputs are driven 1 ns after the
rising edge of their clock and outputs are sampled at the edge, which keeps the bench free
of races against gated clocks in netlist runs. A word counts as taken at the edge where the
monitor saw ``valid`` and ``ready`` high, because a registered ``ready`` can fall at that
same edge, and the driver then presents the next word. Directed words are sent back to
back, and generated traffic gets random valid gaps. ``lkp_rsp_ready``, ``gc_done_ready``
and the DMA model's TREADY and TVALID are randomized per test. A test is chosen with
``+test=NAME`` and its random stream with ``+seed=N``. Several tests named with commas
(``+test=registers,cache``) run one after another in one simulation, and each test after the
first starts from a core reset with the bench's default settings. The sign-off command takes
at most twelve bench runs, so ``registers``, ``cache``, ``replace_waiting``,
``victim_waiting`` and ``victim_order`` share a run, ``starve``, ``starve_banks`` and
``wait_behind_loads`` another, ``smoke`` and ``done_at_decision`` a third, ``wide``,
``spread42``, ``spread21`` and ``link_pace`` a fourth, the other drain tests a fifth, and
``bist`` and ``bist_clean`` a sixth. The last line of a run is ``BENCH PASS`` or
``BENCH FAIL``, and a run stops after 40 errors or 2 ms of simulated time.

Directed tests aim words with the address hash of the interface specification. For a
fixed segment, bits 5:4 of the set decide the bank, so the bench replaces them and keeps the
other six bits of the set it wants. For a fixed set, the tag decides the bank, so the bench
takes the next unused segment that puts the set in the wanted bank.

The flash image starts with a hash of each LPN that has bit 31 set. Generated PPNs have
bit 31 clear and are never reused, so a value that comes from the wrong LPN, the wrong
segment or an older load is always detected. The bench sets its own state before it reads
it, and no output is judged before the first reset has been asserted.

Scoreboard rules
----------------

The reference model keeps, for each LPN, the host updates accepted since the last core
reset or BIST exit, the relocations with their acceptance and completion cycles, and the
value the LPN held at the start of that period. It applies the ordering rules of the
interface specification (section Mapping behaviour) as follows.

* A lookup accepted in cycle *t* may return the mapping of the newest host update accepted
  before *t*, or any mapping set later up to its response. A relocation whose COMMIT left
  before *t* and that was accepted after that update replaces it as the oldest legal value.
  A relocation accepted before that update counts only if its expected PPN matches a value
  the LPN held after the update.
* A relocation takes effect after every host update accepted before it and before its
  completion. It may report COMMIT only if its expected PPN is a value the LPN could hold
  in that span, and STALE only if some such value differs from its expected PPN.
* While another relocation of the same LPN is open, a check that depends on it waits for
  its completion and is then made. No check may remain open at the end of a run.
* MISS must carry PPN 0, and the flash image must hold a legal value. If a write-back of
  that segment is in progress on ``seg_wb_``, the check waits until it ends.
* Every GC word gets exactly one completion, matched on its LPN and new PPN. Malformed words
  must complete MALFORMED, well-formed ones COMMIT or STALE.
* Lookup responses leave in request order with the request's tag. At most 9 requests may be
  accepted whose responses have not been taken. A ``valid`` output, once high, holds with
  its data until it is taken.
* Every complete write-back may carry only values its LPNs held since the last reset, and
  after a reset or BIST every LPN's flash value must be one it has held.
* At the end of every test the log is flushed, every dirty segment is cleaned, and each
  LPN's flash value must be a value it may end at. Lookups of a sample of the LPNs must then
  equal the flash image.
* The ``stat_*`` counters are compared with the bench's counts at quiet points that follow
  a COUNTER_CLEAR written while the block was idle.
* From the assertion of ``core_rst_n`` until ``stat_ready`` rises, no core port may be ready
  or valid. While ``bist_ready`` is high, no input port may be ready and neither
  ``lkp_rsp_valid`` nor ``gc_done_valid`` may be high. When ``bist_ready`` rises, every
  lookup and GC word accepted before must have been answered, because the pipelines empty
  first. While ``dma_rst_n`` is asserted, ``seg_wb_tvalid`` and ``seg_ld_tready`` must be
  low. No ready, valid or status output may be unknown once reset has been asserted.

The DMA model checks each packet on ``seg_wb_``: a header with bits 63 to 20 clear, a load
request as a single beat with TLAST, a write-back of exactly 128 data beats, a constant
``tuser[0]``, and ``tuser[1]`` only on the TLAST beat of a write-back. It drops an aborted
write-back. It answers load requests in order with 128 beats taken from the flash image at
the time of the request. After a DMA reset it requires the cut write-back to be sent again
before any load request, and the loads that were still owed to be requested again first.
In the smoke and registers runs, where no lookup runs beside a load, it also requires every
load beat to be taken in the cycle it is offered. That is the link rate of one beat per DMA
cycle on which the design specification sizes the widest spread (section Widest spread).

Test plan
---------

The runs below are listed in ``design.json``. Design review findings are named by their row
in the design review table.

.. list-table::
   :header-rows: 1
   :widths: 14 40 16 30

   * - Run
     - What it covers
     - Finding or case
     - Pass criterion
   * - ``+test=smoke``
     - Lookup latency on an idle block, updates in distinct sets, coalescing, LOG, CACHE
       and MISS results, malformed host and GC words, relocations in the log, in the cache
       and on a segment that must be loaded, DRAIN_WATERMARK, FLUSH, CLEAN with and without
       FLUSH, a second CLEAN, COUNTER_CLEAR, writes to the reserved and unused addresses
     - Configuration registers
     - Latency 8 cycles, exact log entry and resident segment counts, exact counters,
       4 write-backs from the first CLEAN and none from the second, all scoreboard rules
   * - ``+test=random +seed=1``, ``+seed=2``
     - Mixed traffic over 12 segments with 1% of words on 12 more, malformed words,
       configuration writes mid-traffic, back-pressure on ``lkp_rsp_``, ``gc_done_`` and both
       segment streams, random load latency, then a counted burst, FLUSH and CLEAN
     - DR-10
     - All scoreboard rules, exact counters after the burst, flash image after CLEAN
   * - ``+test=workload``
     - All three input streams always valid, LPNs uniform over the 16 consecutive segments
       0x08001 to 0x08010, warm-up until the cache is full and 1,000 cycles more, a window of
       3,000 cycles. The figures hold for consecutive segments, over which the values of k
       of the bank hash are about equally common (design specification, section Port budget
       per bank), and a spread with uneven values of k can stay below 500.
     - DR-10, DR-12
     - ``FIGURE updates_per_kcycle`` at least 500 and ``FIGURE lookups_per_kcycle`` at least
       1,000, all scoreboard rules
   * - ``+test=wide``
     - As workload, over the 42 segments that the design specification derives (section
       Widest spread), with loads and write-backs running
     - DR-13
     - ``FIGURE updates_per_kcycle_wide`` is reported, all scoreboard rules
   * - ``+test=spread42``, ``spread21`` (run after ``wide``)
     - Host updates alone, offered every cycle, LPNs uniform over 42 and over 21 segments,
       lookups as in the workload run, from an empty log for 20,000 cycles
     - R3-2
     - ``FIGURE updates_per_kcycle_spread42`` and ``updates_per_kcycle_spread21`` over the
       last 10,000 cycles, with ``FIGURE loads_spread42`` and ``loads_spread21``, the loads
       in that window. No pass limit in the bench, and the seed runs hold the 21-segment
       figure to 500 (section Seed runs).
   * - ``link_pace`` (run after ``spread21``)
     - DRAIN_WATERMARK 0, one update in each of 16 segments, then two more rounds of 16
       segments that each replace a dirty victim. TREADY stays high, and the DMA model offers
       each load's first beat in the cycle after its request and a beat in every cycle.
     - Design specification, section Widest spread
     - At least 32 write-backs and 48 loads timed, every write-back from header to TLAST
       within 135 DMA cycles and every load from first beat to TLAST within 134, with
       ``NOTE`` lines giving the least, greatest and mean spans. Release 1.3 takes 138 to
       140 cycles a write-back.
   * - ``+test=races``
     - Lookups of an update held in the ingress and of updates held in the bank queue,
       behind a full set and a slow load. A relocation behind an older held update, alone
       and behind seven relocations of the same bank. A held update followed by a matching
       relocation. A relocation waiting for its segment while a younger update of the same
       LPN, then of the other LPN of the same cache word, then of the same LPN with the
       expected PPN, enters the log under FLUSH. A check op in the cache against the
       broadcast of a younger update, and a drain read of a set whose compare-and-clear
       waits behind lookups (section Protocol model counterexamples).
     - DR-1, DR-2, DR-3, R2-1 (case a), R2-4 (case d), model counterexamples 1, 2 and 4
     - LOG results with the held values, DR-2 STALE, case a COMMIT ending at the new PPN,
       case d STALE ending at the update's PPN, the DR-3 relocation COMMIT with both LPNs
       of the word kept, STALE ending at the expected PPN, the relocation of the drained
       LPN COMMIT ending at its new PPN
   * - ``+test=core_reset`` (run with ``torn_writeback``)
     - Core reset alone in light traffic during a write-back at beats 0, 1, 64 and 127 with
       TREADY held low and running, during a load at beats 0, 1, 64 and 127, and between a
       load request and its first beat, then a load of another segment
     - DR-4, R2-3, R2-5
     - No port ready before ``stat_ready``, the cut write-back ends with TLAST and, when
       TREADY was held, ``tuser[1]``, the owed loads are taken, the held lookups are accepted
       within 2 cycles of ``stat_ready`` and answer MISS, the later load brings its own data
   * - ``+test=dma_reset`` (run with ``torn_load``)
     - DMA reset alone after 120 of 128 write-back data beats, during a load and while idle,
       with host, GC and lookup traffic running. Six DMA resets just after the TLAST of the
       first write-back of a CLEAN of 16 dirty slots, while a load needs a slot.
     - R2-2, model counterexample 3
     - Lookups accepted during the reset, ``stat_dma_up`` low during and high after it, the
       cut write-back sent again before any load, the cut load requested again, no mapping
       lost, at least one complete write-back sent again, with its own segment's data
   * - ``torn_load``
     - ``dma_rst_n`` falls at the DMA edge that writes a load's last beat into the load FIFO,
       and in a second round one edge later, with lookups of the segment's first, middle and
       last LPNs after the reset.
     - Design specification, section Core reset alone (FIFO crossings)
     - The load requested again or kept whole, CACHE results with the loaded values
   * - ``torn_writeback``
     - ``core_rst_n`` falls 4, 5 and 6 core edges after lookups are held back by the aged
       cache read of a write-back's last word, which brings the write of its last data beat
       into the write-back FIFO 5 edges after that fall.
     - Design specification, section Core reset alone (FIFO crossings)
     - Every write-back that leaves with ``tuser`` 00 carries its segment's data, a cut one
       ends with ``tuser[1]``
   * - ``make torn-words``
     - ``torn_load`` and ``torn_writeback`` under a top of their own that forces, at the reset
       edge, the FIFO entry part old and part new, the write pointers a step on and the reset
       request one reader cycle late in its first stage. It reaches into the design by name,
       which sign-off's bench may not, so it runs outside the run list. A copy of ``rtl/``
       whose pointers cross as fast as the requests (``tests/cases/torn_word_unmended.patch``)
       must fail it.
     - Design specification, section Core reset alone (FIFO crossings)
     - No torn word written into a segment slot, no load completed with it, no write-back
       beat with it and ``tuser`` 00 (run record Torn words at a reset)
   * - ``+test=bist``
     - ``bist_en`` raised in traffic, writes and reads on both halves of the address space,
       a masked write, wrong expected data in each half, a second entry, then traffic.
       ``bist_en`` raised while nine lookup responses wait for ``lkp_rsp_ready``. A host
       update, a relocation and a lookup presented 0 to 5 cycles after ``bist_en`` rises,
       and each looked up after the sweep. Four entries while FLUSH drains 240 updates.
       Twelve entries after a core reset, each with one update in every second set from
       set 2 of bank 2 (20 sets, each in a segment that is not resident), FLUSH, and
       ``bist_en`` raised 0 to 11 cycles after it.
     - DR-5
     - ``bist_ready`` rises and ``stat_ready`` is low, ``bist_fail`` 0, ``F00`` and ``FFF``
       in turn and 0 again on the next entry, all lookups answered, ``bist_ready`` low for
       60 cycles while responses are held, no update from before BIST seen after it,
       ``stat_ready`` after the sweep, ``bist_ready`` within the bound for the FLUSH
       (section below), all scoreboard rules afterwards
   * - ``bist_clean`` (run after ``bist``)
     - Four rounds, each with 16 dirty slots after FLUSH, ``bist_en`` raised and CLEAN taken
       on the host port 0, 1, 2 and 3 edges after the edge that samples ``bist_en`` high. No
       other word is offered.
     - Interface specification, section BIST mode
     - CLEAN taken at the intended edge, the 16 write-backs taken before ``bist_ready``
       rises, ``seg_wb_tvalid`` low from then until 2,000 DMA cycles after ``stat_ready``,
       and the updates in flash. Release 1.3 passes the round at 0 edges and loses the
       write-backs in the others.
   * - ``+test=starve`` (run with ``starve_banks``)
     - Lookups to bank 0 every cycle while 48 updates, 8 relocations and a FLUSH of bank 0
       are pending. Then 32 single updates, each with the lookups paused 16 to 47 cycles
       after it.
     - DR-11, model counterexample 5
     - All 48 updates in the log within 6,000 cycles, the relocations completed, the log
       empty after FLUSH, each single update in the log and no lookup held longer than 40
       cycles in the 200 cycles after the pause
   * - ``+test=registers`` (run with ``clear_counts``, ``cache``, ``replace_waiting`` and
       ``victim_waiting``)
     - Six updates held below the watermark while DRAIN_WATERMARK (257),
       GC_PRIORITY_THRESHOLD, COUNTER_CLEAR, CLEAN and four unused addresses are written one
       at a time with bit 0 set. The same writes with bit 0 clear while FLUSH is 1, then six
       more updates. Updates in pairs of tags A5C9B, 3E7F4, C1AE6, 5B2E1, 96A35 and F0F6D
       sharing a set in every bank, first in way 0 and then in way 1, drained by FLUSH.
     - Configuration registers, address hash
     - Six log entries and no load after each write, exact counters after COUNTER_CLEAR, no
       write-back from CLEAN, the log empty within 3,000 cycles under FLUSH, CACHE results
       with the drained values, all scoreboard rules
   * - ``clear_counts``
     - One count of each kind, then COUNTER_CLEAR followed in the next cycle by a host
       update, by a malformed host word, a malformed GC word in the clear's own cycle, and
       words just before a double clear.
     - Status port, COUNTER_CLEAR
     - All six ``stat_*_count`` outputs exact after each round (run record Counts after
       COUNTER_CLEAR)
   * - ``+test=cache`` (run after ``registers``)
     - Sixteen relocations, each loading its segment and going stale on a younger update
       before the data arrives, then a relocation on a seventeenth segment. Lookups every
       cycle to the words of cache macro 2 in one resident segment and bank, while 16 updates
       to the same macro in the other banks drain under FLUSH.
     - Victim choice, DR-11
     - The seventeenth segment loaded with no write-back, because no resident segment has
       changed since its load, and its relocation COMMIT. The log empty within 2,500
       cycles while the lookups still run, all lookups CACHE with the right value
   * - ``+test=skip_coalesce``, ``check_reorder``, ``victim_merge``, ``evicted_check``,
       ``load_core_reset``, ``load_dma_reset``, ``log_full``, ``flush_bank_empty``,
       ``lookup_hold`` (one run), ``starve_banks``, ``wait_behind_loads``,
       ``replace_waiting``, ``victim_waiting``, ``victim_order`` and ``done_at_decision``
       (in the runs above)
     - The drain that passes over absent entries and the check queue served out of order
       (section Drain and check queue tests)
     - Design specification, sections Drain and Check queue
     - As given in that section, all scoreboard rules

Drain and check queue tests
---------------------------

These tests follow the design specification's drain, which merges the entries of resident
segments while loads are outstanding, leaves the other entries in the log (skipped) and
requests their loads ahead, and its check queue, which serves a relocation of a resident
segment while an older one waits for its load. Each test ends with the final check of the
scoreboard rules, FLUSH, CLEAN and the flash image.

.. list-table::
   :header-rows: 1
   :widths: 16 46 38

   * - Test
     - Case
     - Pass criterion
   * - ``skip_coalesce``
     - Six tries, each with one set that holds a way of a resident segment and a way of an
       absent one, drained by FLUSH with a load latency of 400 DMA cycles. Host updates of
       the skipped way are sent at load beats 0, 64, 120 and 127, at the end of the load and
       4 cycles after it. In every second try two updates are followed by a relocation of
       the same LPN that compares in the log.
     - The resident way leaves the log before the load arrives (``stat_log_entries`` 1,
       lookup CACHE) while the skipped way answers LOG. The relocation COMMIT, and both ways
       CACHE with their newest values after the FLUSH.
   * - ``check_reorder``
     - In each bank a relocation on an absent segment waits for its load (300 DMA cycles)
       and a relocation on a resident segment follows it. Then eight tries of three
       relocations of one absent LPN, as in item 6 of the section Protocol model
       counterexamples.
     - The second relocation completes before the load arrives and the first only after
       it, both COMMIT. The three relocations of one LPN COMMIT, and the LPN ends at the
       PPN of the third.
   * - ``victim_merge``
     - All 16 slots swept (600 idle cycles after the last change), 15 of them dirty and
       one clean. One set holds a way of the clean slot's segment and a way of an absent
       segment, so the miss is decided while the merge into the clean slot is in flight.
       Four tries, the last two with 48 lookups on the merge's cache macro, which hold the
       merge in its operation register.
     - A write-back of another segment leaves before the load request of the absent
       segment, and the clean slot's segment stays resident (CACHE).
   * - ``evicted_check``
     - All 16 slots dirty and swept. A miss evicts one, whose write-back is held at beat 3
       by TREADY, and a relocation of an LPN of the victim is sent during the hold. In the
       second round a host update of that LPN follows the relocation.
     - A lookup of the LPN during the hold answers CACHE. In the first round the
       relocation does not complete while the write-back is held and then COMMIT, in the
       second it completes STALE.
   * - ``load_core_reset``
     - Eight updates on absent segments in sets 2 and 4 of every bank, drained by FLUSH with
       a load latency of 150 DMA cycles. A core reset falls at beat 64 of a load with
       another owed. Once with an empty cache and once with 16 dirty slots.
     - With an empty cache, three loads outstanding before the first arrives. The held
       lookups accepted within 2 cycles of ``stat_ready``, MISS for the eight LPNs, every
       owed load taken, and a later load CACHE with its own data.
   * - ``load_dma_reset``
     - As ``load_core_reset``, with a DMA reset and lookups running.
     - Three loads ahead as above. The cut load and every owed load requested again, in
       order, before any other load, the log empty under FLUSH, CACHE for the eight LPNs.
   * - ``log_full``
     - DRAIN_WATERMARK 511 and two updates in every set of every bank (2,048 entries) on 64
       segments, none of them resident. Then 12,000 cycles of host updates (40% coalescing),
       relocations and lookups on the same segments.
     - ``stat_log_entries`` reaches 2,048. Every window of 3,000 cycles accepts a host
       update. A waiting update may stand behind 16 replacements requested ahead and then
       need one of its own, 17 x 153 = 2,600 cycles at the link rate of the design
       specification (section Widest spread).
   * - ``flush_bank_empty``
     - All 16 slots hold other swept segments. FLUSH drains 20 entries, each on its own
       absent segment, in banks 0 to 2, while bank 3 holds nothing.
     - The log empty within 30,000 cycles. The 20 replacements, each a write-back and a
       load, take about 6,100.
   * - ``lookup_hold``
     - Two relocations of bank 1 wait for loads of 400 DMA cycles with both check credits,
       and a third waits for a credit, while 600 lookups of a resident segment in bank 1
       run back to back.
     - No lookup held longer than 40 cycles, the bound of the starve run, and every lookup
       CACHE.
   * - ``starve_banks``
     - The starve case in banks 1 to 3. With lookups to the bank every cycle, 16 updates
       of an absent segment, four relocations of them and a FLUSH of the bank.
     - The updates in the log within 3,000 cycles, the relocations completed within 3,000
       each, the log empty within 30,000 cycles, the starve run's bound for a FLUSH.
   * - ``replace_waiting``
     - All 16 slots resident and swept. Two rounds of two updates in each resident segment,
       all on one cache macro, and eight updates of absent segments, drained by FLUSH while
       600 lookups keep that macro busy, so that ways wait in the set buffers while misses
       replace slots.
     - The log empty within 20,000 cycles, and every value legal in lookups, completions,
       write-backs and the final flash image.
   * - ``victim_waiting``
     - After a core reset the 16 segments are loaded one at a time, so that they fill the
       slots in order, and all but the sixth are made dirty and swept. A host update then
       waits for a full set of bank 0 that holds a way of the sixth segment and a way of an
       absent one, while six check ops of banks 1 to 3 on the same cache macro are held
       there by 300 lookups. The absent way's miss takes the only swept clean slot, which
       belongs to the other way, still waiting for its macro.
     - The waiting update accepted and the relocations completed within 8,000 cycles, the
       log empty within 20,000 under FLUSH, and every value legal, also for the LPNs of
       the two absent segments at the offset of the waiting way.
   * - ``victim_order``
     - After a core reset, 32 relocations on new absent segments one at a time, each made
       stale by a host update of its LPN during its load (100 DMA cycles of latency), so
       that no slot takes an operation after its load. The first 16 fill the free slots,
       the other 16 each replace one of 16 untouched slots.
     - Every load takes the slot after the one the previous load took, round robin in
       slot order as the design specification chooses within a tier. The slot is the bit
       that rises on ``stat_seg_valid``, and in the last 16 rounds exactly one bit falls
       first, the same one. Each relocation completes STALE.
   * - ``wait_behind_loads``
     - All 16 slots clean and swept, then two entries in every bank on each of 24 absent
       segments with DRAIN_WATERMARK at 4 and a load latency of 150 DMA cycles counted from
       each request (``latency_from_request``). Once three loads are outstanding, two
       updates fill an odd set of bank 0 with ways on two more absent segments, a third
       update to that set waits, and a relocation of its LPN that expects its PPN follows
       its acceptance.
     - The relocation COMMIT within 1,200 cycles of the waiting update's acceptance, which
       shows that the update was written by then: three loads requested ahead, a
       write-back and its own load take about 3 x 151 + 153 + 151 = 757 cycles at the link
       rate.
   * - ``done_at_decision``
     - 24 rounds, each after a core reset: one dirty slot and 14 untouched ones, a check op
       on the dirty slot held in its operation register by 600 lookups on its macro, and a
       load into the last free slot for a relocation of LPN A that a host update of A then
       makes stale. A is in a set of bank 0 that also holds an absent entry, and a third
       update to that set is sent 12 to 35 cycles after beat 100 of the load, one cycle
       later in each round, so that the absent way's miss decision, which finds no victim,
       falls on each cycle around the end of the load in some round. A relocation of the
       third update's LPN that expects its PPN follows.
     - The waiting update written within 2,000 cycles of the end of the lookups in every
       round (its relocation COMMIT), the held check op COMMIT and the relocation of A
       STALE.
   * - ``release_waiting``
     - Eight rounds, every bank with the absent way in way 0 and in way 1: a host update
       waits for a full set with one way on a resident or loading segment and one on an
       absent segment, with INVALID slots free and a relocation on a third absent segment
       contending for the miss register, swept by 0 to 3 cycles against the update.
     - No load request for the absent way's segment and no write-back. Where the other way's
       segment is loading, the update's entry reaches ``stat_log_entries`` within 14 cycles
       of the step of ``stat_load_count`` for that load (design specification, section Drain
       pipeline). At commit ``1f11a7b``, ``make drain-test`` also ran it on
       ``d7dc0f1`` and on the earlier sketch, where it failed.
   * - ``wide`` (added check)
     - The wide run of the test plan.
     - At least one LOG and one CACHE result in the window of 3,000 cycles, so that the
       scoreboard judges lookups of pending and of resident mappings throughout.

The bench cannot see the drain's pick, miss or victim decisions, so each case is set up
from the ports so that the decision can go only one way under the specification. The case of
``victim_merge`` rests on the drain pipeline of the design specification, in which the miss
of the absent way is decided in the cycle after the pick that issues the merge, so a
change of that timing can move the case out of reach unseen. The return of the scan to a
skipped way is not seen at the ports either, so the last tries of ``skip_coalesce`` only
make it likely that an update lands near it.

BIST entry under FLUSH
----------------------

The design goes on draining while FLUSH is 1 and BIST entry is pending, so ``bist_ready``
rises only once the log is empty. Every entry in a segment that is not resident then needs
a load of 128 beats, and once all 16 slots are in use a write-back of 129 beats as well. At
one beat per DMA cycle, the bench allows 4,000 cycles plus 200 DMA cycles for each load and
write-back that the FLUSH needs, plus the DMA model's load latency. The bist run's FLUSH
entries need 20 loads and 4 write-backs, which gives 9,647 cycles, and ``bist_ready`` rises
after about 4,200.

A bank that stays idle in the cycle it starts a drain read lets BIST entry be decided at
that read. The set then reaches the cache after the sweep, and a later lookup returns an
update from before BIST. The empty set in front of each full one gives the rest of the block
an idle cycle at such a read. With the bank's idle output built without its drain-start
term, the bist run fails in the entries raised 0 to 2 cycles after FLUSH. With the updates in
consecutive sets the drain never goes idle and the case does not arise.

Protocol model counterexamples
------------------------------

Each counterexample of the protocol models (model README, section Counterexamples) has a
directed test, numbered here as there. The bench cannot force an internal event to a cycle,
so each test aims its words and sweeps an offset so that the event falls in the critical
cycle in some of the tries.

1. Younger update rewriting the expected PPN (races run). A relocation waits in the check
   queue for a load of 200 DMA cycles, and a host update then writes the relocation's
   expected PPN again. The relocation must complete STALE and the LPN end at that PPN.
2. Drain read overtaking a compare-and-clear (races run, six tries). After a core reset,
   which points the log scan at set 0, set 0 of bank 2 holds X at PPN A and Y, both in
   segments that are not resident. Lookups to bank 2 run in two of every three cycles, so
   writes to the bank start only once aged while drain reads still start. FLUSH reads the
   set, X is updated to B, and a host update to a third LPN of the set waits for the full
   set. A relocation of X from B back to A is sent 2 to 32 load beats before the end of the
   second load, so that it ages ahead of the compare-and-clear. The relocation must commit
   and X must end at A. With the drain read allowed while the clear register is full, four
   of the six tries fail with X at B.
3. Write-back outstanding at a victim choice (dma_reset run, six rounds). All 16 slots are
   dirty, CLEAN starts, and an update to a new segment needs a slot under FLUSH. The DMA
   reset falls between the TLAST of the first write-back and the next core clock edge,
   which would carry the acknowledgement into the core, at one to six sevenths of that
   interval. The write-back is then sent again, which the bench sees as a second complete
   write-back of the segment, and the DMA model checks that it carries only values of its
   own LPNs. Five of six rounds send it again, and the run fails if none does. The block
   reads a resent write-back before it sends any later load request, so the data of the
   segment loaded into a wrongly chosen slot cannot reach the resent packet. The test
   therefore checks the port contract of the case but would not expose a wrong victim
   choice by itself.
4. Check op against a younger broadcast (races run). For offsets of 0 to 15 cycles after a
   relocation of a resident LPN, a host update of the same LPN is sent. In the present
   revision the outcomes change from STALE to COMMIT between offsets 2 and 3, and a probe
   of the internal signals in a copy of the bench showed that the broadcast of offset 3
   arrives in the cycle of the compare. The bench accepts either outcome in every try and
   does not require the change to occur, so a change of the pipeline depths can move the
   case to another offset or out of the sweep unseen. Every LPN must end at the update's
   PPN.
5. Operation starting in the cycle its wait reaches 32 (starve run). One update to bank 0
   waits behind lookups every cycle, which pause for 6 cycles after 16 to 47 cycles, so
   that in one try the update starts in the cycle its wait reaches 32. After each update
   no lookup may be held longer than 40 cycles. With an aged flag that stays set when the
   operation starts in that cycle, the try with a pause after 28 cycles holds the lookups
   for good and the run fails.

6. Younger flag left set in the check queue (``make model-messages_checks``, drain run,
   test ``check_reorder``). Relocations R1, R2 and R3 of one absent LPN are sent back to
   back, each expecting the new PPN of the one before. R1 and R2 fill the bank's two check
   entries, and R3 is pushed into R1's entry once R1 has completed. If R2 kept its younger
   flag, R2 and R3 would each wait for the other. Eight tries hold R2 back after the load
   with 0 to 56 lookups on the LPN's cache macro, and in the last four also with merges of
   24 entries of the other banks on that macro under FLUSH, so that its operation register
   is full when R1 leaves. All three relocations must COMMIT within 4,000 cycles and the
   LPN must end at R3's PPN. The bench cannot see whether R2 was still unpicked when R3
   was pushed.

The faulty versions named in items 2 and 5 were built from copies of the RTL outside the
repository. Items 1 and 4 are decisions of the specification and have no faulty version,
and the wrong victim choice of item 3 and the flag of item 6 were not built.

Where the specification leaves a choice
---------------------------------------

The bench accepts either outcome wherever the interface specification allows more than
one, with the exceptions noted here.

* A relocation that waits for its segment completes STALE once a younger host update of
  its LPN has taken effect in the log (ordering rule 2), and the races run requires STALE in
  that case. Whether the update reached the log before the compare cannot be seen at the
  ports in general, so the random runs accept either outcome. The bench accepts STALE for
  any relocation that a younger host update of its LPN precedes, including one that
  rewrites the expected PPN, which only the races run sends.
* A load that was requested before BIST may fill a slot after the sweep with flash
  contents. After BIST the bench checks only the value of a lookup, not that it is MISS.
* The specification empties the pipelines before ``bist_ready`` rises, and the bench takes
  this to include every accepted GC word, which must complete before it. The specification
  gives no time for the entry, and the bench accepts a wait for a whole FLUSH (section BIST
  entry under FLUSH). After a core reset no completion of an earlier word may appear.
* CLEAN is taken to write back a segment changed since its last load or write-back, so a
  second CLEAN with no change in between writes nothing.
* A write-back cut by a core reset while TREADY runs may still complete normally if its
  last beat leaves before the reset reaches the DMA side.
* A malformed GC word's completion is matched on the LPN and PPN fields of the word, and
  otherwise on the oldest open malformed word.

Not covered
-----------

The scan port is held at 0 and is covered by the scan shift simulation, not by this
testbench. The relocation priority threshold has no effect in this revision, so the second
DR-2 case only loads the GC queue to the threshold. The bench assumes ``NUM_BANKS`` = 4 when
it aims words at a bank, and the update goal of 500 holds only for that count. The wide run
reports its figure without a goal, in the bench and in the seed runs, because the design
specification expects the 42-segment mix to stay below 34 words per 1,000 cycles (section
Widest spread). ``spread42`` and ``spread21`` report their host update rates without a goal
in the bench as well, so that the function sign-off judges the other runs. The seed runs hold
``spread21`` to the goal of 500, which the specification now derives to be out of reach for
host updates alone at every spread, so its seeds stay listed as misses.

The bench does not judge which resident segment is replaced when several are clean, nor
whether a write-back carries a word merged while it was being read, because both values are
legal and the segment stays dirty. It bounds no rate other than those named above, so a
change that only slows or speeds the drain or the load stream elsewhere goes unseen.

``done_at_decision`` aims at a miss decision that finds no victim in the cycle of the last
outstanding ``ld_done``. The bench cannot see the decision cycle, so whether one of its 24
rounds met it exactly was not confirmed, and the same cycle against a ``wb_done`` has no
test. No drain test aims at a merge steered to an INVALID slot that still holds the
segment's tag while the segment is loaded into another slot, which needs several INVALID
slots with old tags that the ports do not set up. The seed runs cover the workload and wide tests only, and the drain tests were
run at their fixed seed. No gate-level simulation was run with the new tests.

Seed runs
---------

``make seed-rates`` runs the workload, wide, ``spread21`` and ``spread42`` tests at seeds 1
to ``SEEDS`` (64 when not given), two runs at a time, and prints the minimum, mean and
maximum of each figure over the seeds, with a copy in ``rates.csv`` of its work folder. A
run that fails, prints no figure or gives a figure below its goal is listed as a miss, and
the target then fails. The goals are 500 updates and 1,000 lookups per 1,000 cycles in the
workload run and 500 host updates per 1,000 cycles in ``spread21``. The wide and
``spread42`` figures and the loads of both spread runs are reported without a goal (section
Not covered). Before the seeds the target runs one seed with the lookup goal raised
to 1,001 (``tests/cases/seed_goal_above_reach.tcl``), and it fails unless that seed is listed
as a miss.

The table gives minimum, mean and maximum over 64 seeds. The frozen RTL ran with the bench
of commit ``aabda0e``, the drain of ``cc06132`` with that of ``fd54ce0``, that of ``1f4338f``
with ``22a5ea6`` and that of ``d7dc0f1`` with ``8483b3a``. The later benches print notes and
add checks but change no figure of these two tests.

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Figure
     - ``01eadfa`` (frozen)
     - ``cc06132``
     - ``1f4338f``
     - ``d7dc0f1``
   * - ``updates_per_kcycle``
     - 702, 745.5, 784
     - 676, 720.8, 763
     - 676, 720.8, 763
     - 666, 697.6, 736
   * - ``lookups_per_kcycle``
     - 997, 999.6, 1,000
     - 998, 999.7, 1,000
     - 998, 999.7, 1,000
     - 1,000, 1,000, 1,000
   * - ``updates_per_kcycle_wide``
     - 6, 17.7, 28
     - 6, 20.3, 38
     - 6, 20.3, 38
     - 6, 19.1, 33
   * - workload seeds missed
     - 23
     - 18
     - 18
     - 0

Every workload miss is the lookup goal, missed by one to three lookups (frozen RTL: 19 seeds
at 999, 3 at 998 and 1 at 997; ``cc06132`` and ``1f4338f``: 14 at 999 and 4 at 998). The
fixed seed of the bench gives 1,000 on every revision, so the bench run alone did not show
it. ``d7dc0f1`` meets the lookup goal at all 64 seeds. The wide rate stays
below the 34 that the design specification expects at this spread. The runs of ``01eadfa``
and ``cc06132`` still held the wide figure to 500 and listed all 64 wide seeds as misses as
well.

With the bench of ``832243b`` on ``d7dc0f1`` (``make seed-rates``, 64 seeds, in the
four-state simulator) the workload and wide figures are those of the table above, and the
two host-only runs give the figures below. The loads are counted in the same window of
10,000 cycles as the rate.

==================================  ========  ========  ========  ======
figure                              minimum   mean      maximum   goal
==================================  ========  ========  ========  ======
``updates_per_kcycle_spread21``     51        75.5      106       500
``loads_spread21``                  39        42.3      46        --
``updates_per_kcycle_spread42``     22        30.6      47        --
``loads_spread42``                  43        47.9      53        --
==================================  ========  ========  ========  ======

All 64 ``spread21`` seeds are listed as misses, and the target fails for them. The other
192 runs pass. At 21 segments the block takes 51 to 106 host updates per 1,000 cycles with
about 4.2 loads per 1,000 cycles, below the link's 6.5. The design specification had derived
500 for that spread, and now derives at most about 130, because every full set holds the
host stream (section Widest spread, run record Waits behind full sets). At 42 segments the
rate stays near the 30 that it derives there.

``make rate-probe`` runs one test (``PROBE_TEST``, ``spread21`` when not given) at the seeds of
``PROBE_SEEDS`` with ``tb/mus_rate_probe.sv`` bound into the testbench, and prints the means of
its ``PROBE`` lines over the seeds. The probe reads the RTL by hierarchical names and counts
over the spread tests' window. ``PROBE_ARGS`` can add ``+probe_segments=N``, which spreads the
host updates over N segments, and ``+probe_watermark=N``, which writes DRAIN_WATERMARK, both
when the host stream starts. The design's bench runs never load the probe. The target fails
when a run does not end in BENCH PASS or prints no window, as it did for ``PROBE_TEST=smoke``.

Results
-------

Drain test results
~~~~~~~~~~~~~~~~~~

Each test was run alone in the four-state simulator on the frozen RTL and on the drain of
commit ``cc06132``, and in its run of the bench list on every new drain, in the four-state
simulator and in the sign-off command's bench check.

.. list-table::
   :header-rows: 1
   :widths: 20 32 16 16 16

   * - Test
     - ``01eadfa`` (frozen)
     - ``cc06132``
     - ``1f4338f``
     - ``d7dc0f1``
   * - ``skip_coalesce``
     - fails: in all six tries the resident way stays in the log until the load arrives
     - passes
     - passes
     - passes
   * - ``check_reorder``
     - fails: in all four banks the relocation of the resident segment completes only after
       the other load
     - passes
     - passes
     - passes
   * - ``victim_merge``, ``evicted_check``, ``load_core_reset``, ``load_dma_reset``,
       ``flush_bank_empty``
     - pass
     - pass
     - pass
     - pass
   * - ``lookup_hold``
     - passes, longest hold 5 cycles
     - passes, 5 cycles
     - passes, 5 cycles
     - passes, 5 cycles
   * - ``log_full``
     - passes
     - passes alone, fails in the drain run
     - passes
     - passes
   * - ``starve_banks``, ``replace_waiting``, ``victim_waiting``
     - pass
     - not run
     - not run
     - pass
   * - ``victim_order``, ``done_at_decision``
     - not run
     - not run
     - not run
     - pass
   * - ``wait_behind_loads``
     - not run
     - not run
     - not run
     - passes, 647 cycles against 1,200

``wait_behind_loads`` is judged with the DMA that its bound assumes. When
``latency_from_request`` is set, the DMA model counts each load's latency from its request,
and the loads queued behind the one being sent count down beside it. A load whose latency
has run out is then sent in the cycle after the previous load's last beat. The test sets
``latency_from_request`` for its own loads and clears it before its final checks. Every
other test keeps the serial latency, which starts only after the previous load's last beat.
At 150 DMA cycles a serial load takes about 278 DMA cycles (327 core cycles), where the
bound counts 151.

The runs below were made on ``d7dc0f1`` in the four-state simulator with the bench of
commit ``004164b``. The serial figures come from a copy of that bench with the setting left
clear, which is not committed. The earlier record of 1,275 cycles for the test run alone was
in fact made in the starve run.

===============================================  =========================  ==============  ======
run                                              DMA load latency           update written  result
===============================================  =========================  ==============  ======
``+test=wait_behind_loads``                      from the request           647 cycles      pass
``+test=wait_behind_loads``                      after the previous load    1,226 cycles    fail
``+test=starve,starve_banks,wait_behind_loads``  from the request           647 cycles      pass
``+test=starve,starve_banks,wait_behind_loads``  after the previous load    1,275 cycles    fail
===============================================  =========================  ==============  ======

.. code-block:: text

   NOTE 436113.8 ns: host update behind loads requested ahead: 3 loads outstanding, update written within 647 cycles
   ERROR 443653.2 ns: host update behind loads requested ahead: the relocation behind the waiting update completed 1275 cycles after the update, limit 1200

The first line is from the committed bench and the second from the copy with the setting
clear. The 647 cycles lie within the 757 that the pass criterion derives. The bench built
with Verilator gave 647 cycles in both runs with the setting as well.

The test now shares the starve run, which grows from 43,169 to 60,393 cycles and stays
shorter than the drain run (173,186 cycles). All twelve runs of the bench list pass in the
four-state simulator, and the other eleven give the same logs as with the bench before the
change. The ECO revision's patched sources pass all twelve runs of the ECO bench list, with
647 cycles. The function sign-off was not run with either list, so the coverage and mutant
figures below are those of the bench of ``832243b``.

The rules that ``victim_merge``, ``evicted_check`` and the two reset tests check held in the
frozen design as well, so these tests pass there. None of the four was seen to fail on a
faulty design.

In the drain run ``log_full`` follows eight tests, and the LPNs that they touched join its
traffic through coalescing updates, relocations and lookups, which spreads its new entries
over many more absent segments than its own 64. On the drain of ``cc06132`` the block then
took no host update after the first 6,000 cycles of traffic, while loads went on at the link
rate:

.. code-block:: text

   NOTE 1033034.8 ns: log full: window 0, 14 updates, 20 loads, 2047 entries
   NOTE 1058534.8 ns: log full: window 1, 7 updates, 20 loads, 2047 entries
   ERROR 1084034.8 ns: log full: no host update taken in window 2, in which 19 loads completed
   ERROR 1109534.8 ns: log full: no host update taken in window 3, in which 20 loads completed
   ERROR 1364543.2 ns: log full before FLUSH: not quiet after 30000 cycles: 1 host, 1 GC, 0 lookups queued, 0 lookups and 9 relocations open
   ERROR 1534551.8 ns: log full: host words not accepted after 20000 cycles (host_ready 0)
   ERROR 2000000.0 ns: watchdog: the test did not finish within 2 ms of simulated time

The log stayed at 2,047 entries with FLUSH set and nine relocations never completed,
although loads went on arriving. The frozen RTL takes 15 to 23 host updates in each window
of the same run, and the drain of ``1f4338f``, which requests loads ahead for skipped ways
only while fewer than three slots are LOADING, takes 17 to 43.

Sign-off checks
~~~~~~~~~~~~~~~

The function sign-off (``--only design,bench,coverage,mutants``) was run on the committed
state of each new drain, in a copy of the repository so that files edited meanwhile in the
working tree did not enter it. The last two columns are on the present RTL, before and after
the tests ``victim_order``, ``done_at_decision``, ``spread42`` and ``spread21`` joined the
bench list.

.. list-table::
   :header-rows: 1
   :widths: 24 15 15 15 15 16

   * - Figure
     - ``01eadfa`` (frozen)
     - ``cc06132``
     - ``1f4338f``
     - ``d7dc0f1``
     - ``d7dc0f1``
   * - bench of commit
     - before the drain tests
     - ``5c28cbc``
     - ``22a5ea6``
     - ``ae49500``
     - ``832243b``
   * - ``updates_per_kcycle``, ``lookups_per_kcycle``, ``updates_per_kcycle_wide`` (fixed
       seed)
     - 750, 1,000, 12
     - 691, 1,000, 28
     - 691, 1,000, 28
     - 717, 1,000, 14
     - 717, 1,000, 14
   * - bench runs passing
     - 12 of 12
     - 11 of 12
     - 12 of 12
     - 12 of 12
     - 12 of 12
   * - lines, branches covered
     - 99.3%, 98.5%
     - not judged
     - 99.4%, 98.9%
     - 99.7%, 99.5%
     - 99.7%, 99.5%
   * - mutants over all modules (26 of 30 needed)
     - 27
     - not judged
     - 25
     - 25
     - 26
   * - mutants in control logic (14 of 20 needed)
     - 19
     - not judged
     - 19
     - 18
     - 18
   * - simulation time of all runs
     - about 10 s
     - 12.2 s
     - 12.1 s
     - 16.8 s
     - 23.5 s
   * - verdict
     - pass
     - fail (bench)
     - fail (mutants)
     - fail (mutants)
     - pass

The frozen RTL's figures come from the sign-off of run route-13. On ``cc06132`` coverage and
mutants could not judge, because they need every run to pass with no mutant. A copy of the
project whose drain run left out ``log_full`` gave 99.5% and 99.1% there, and the same
mutant counts and survivors as ``1f4338f``. That copy is not committed.

With the bench of ``ae49500`` the mutant check on ``d7dc0f1`` missed its bar of 26 by one.
With that of ``832243b`` it passes at 26 of 30 (86.7%) and 18 of 20 in control logic
(90%). The draw is the same. ``victim_order``
catches ``!slot_dirty_q[s]`` stuck at 0 in ``victim_fresh``: slot 15 is never taken from the
untouched tier, and the run reports

.. code-block:: text

   ERROR 83890.8 ns: victims among untouched slots: round 31 replaced slot 0 after slot 14, expected slot 15 with every slot untouched

The bound that catches it is the round-robin order within a tier of the design
specification (section Slot states), seen on ``stat_seg_valid``. The others survive:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Mutant
     - Status
   * - ``lookup_start`` of bank 2 never reset, ``read_started_q[2]`` stuck at 0, bit 0 of
       ``check_passed_q`` inverted in its increment
     - Survivors of the frozen RTL in the same places, with the reasons given below.
   * - the load condition of the miss register's copied equality vector inverted
       (``miss_take`` in the logic of ``miss_equal_q``)
     - Survives since ``cc06132``. Run with the mutant build of the sign-off command of
       ``1f4338f`` on 13 tests and on the random, workload, wide and ``log_full`` tests at
       seeds 1 to 8, it moved only the random run, by 680 cycles, with every value and
       outcome legal.
   * - bit 5 of a ``not`` inverted in the logic of the set buffers' equality vectors
       (``set_equal_q``)
     - First drawn on ``d7dc0f1``. The inverted bit is in the clear mask of way 0 of bank 2,
       so bit 5 is cleared when another slot takes a new tag and kept when slot 5 does.
       ``replace_waiting`` and ``victim_waiting`` were written for it, but neither they nor
       ``skip_coalesce``, ``victim_merge``, ``evicted_check``, ``log_full``,
       ``starve_banks`` and the wide run ended a single cycle apart under it. A further
       test, in which ways of all four banks waited on every slot in turn for a macro held
       by lookups while relocations replaced other slots (16 tries, 66,877 cycles), also
       ended in the same cycle with and without it, and it was not added to the bench.
   * - bit 1 of bank 2's relocation age inverted in its increment (control)
     - First drawn on ``d7dc0f1``. ``starve_banks`` polls bank 2 with relocations pending,
       and the run ends in the same cycle under the mutant.

On ``1f4338f`` a mutant that set bit 1 of the claimed flags of a new set (``set_claimed_q``)
also survived, and it changed only when things happened. ``starve_banks`` was written for a
survivor of ``d7dc0f1``'s first run, bit 3 of bank 1's drain-read age stuck at 0, and
catches it. The specification gives no time for a miss decision or a relocation's start
below its 32-cycle age, so a mutant that only moves them cannot be told from the design at
the ports.

The four survivors of the frozen RTL cannot be told apart from the design at the ports, for
the reasons below.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Mutant
     - Reason
   * - ``lookup_start`` of bank 2 never reset (``mus_log_bank``)
     - The flop takes ``lookup_announced``, which is 0 under reset, and the reset
       synchronizer holds the block in reset for several clock edges, so the flop is 0
       before the reset is released.
   * - ``!slot_dirty_q[s]`` stuck at 0 in ``victim_fresh`` (``mus_drain``)
     - One slot can no longer be chosen among slots loaded and not yet used. When all 16
       slots are of that kind another one is taken, and the interface specification leaves
       the choice among clean slots open. The same change on every slot hangs the cache run.
   * - ``read_started_q[2]`` stuck at 0 (``mus_seg_cache``)
     - The bypass of cache macro 2 is lost. In the runs it serves only lookups that read a
       word in the cycle before a merge or a check op writes it. The log still holds a
       merged entry and answers the lookup, and a check's COMMIT completion leaves only after
       its write, so the older cached value is legal in both cases (ordering rule 3).
   * - bit 0 of ``check_passed_q`` inverted in its increment (``mus_drain``)
     - A check op no longer goes ahead of merges after three passes and waits for a pick
       with no set pending. The drain leaves such picks often, and in a FLUSH of 921 entries
       beside eight relocations every completion came in the same cycle as without the
       change. Only the time of a completion can change, and the specification gives no
       time for it.

ECO revision
------------

The ECO revision is tested with this testbench as patched for it. ``make eco-src`` applies
the RTL and testbench patches to a copy of the sources, and the ECO revision's sign-off
configuration runs the patched bench on the patched RTL. The reference model is unchanged,
because the ECO changes no legal outcome. A relocation and a younger host update of its LPN
may take effect in either order in both revisions (ordering rule 2), and the threshold only
decides which order occurs. Every case below is therefore judged at ``gc_done``, where the
relocation completes COMMIT when it won its contest and STALE when the update went first.
The patch adds the tests ``priority`` and ``priority_timing``, which run after the races test
in one simulation (``+test=races,priority,priority_timing``), so the bench keeps twelve runs.
It also moves the DR-2 cases and case a of the races test into a task that the priority test
runs again at threshold 0. CI runs the design and bench checks of the ECO revision's sign-off
configuration after ``make eco-src``, into ``build/ci/eco_function``. The step took 72 s
with 4 threads, 70 s of it in the bench check, and fails without a run when a patch does not
apply, which was seen on a copy of the repository with one context line of the RTL patch
changed.

Priority test
~~~~~~~~~~~~~

Each contest uses fresh sets of bank 1. The LPN of the relocation and those of the
relocations queued behind it are first written into the log. Lookups to bank 1 in every
cycle then hold the bank's writes while the relocation is sent with the PPN that the log
holds, followed by the other relocations of the bank and a host update of the relocation's
LPN. The lookups stop 4 cycles after the last word is accepted, before either head has
waited 32 cycles, so the first free write cycle is a contest. The relocation must complete
COMMIT if it wins and STALE if the update goes first, and a lookup of the LPN must then
return the update's PPN. The contests run in this order, and every one gave the expected
outcome in the runs below.

.. list-table::
   :header-rows: 1
   :widths: 46 14 14 12

   * - Case
     - Threshold
     - Queued
     - Outcome
   * - Reset value, after the power-up reset
     - 6
     - 5, 6, 8
     - STALE, COMMIT, COMMIT
   * - Threshold 0, then 0 written as ``32'hFFFF_FFF8``
     - 0
     - 1, 4, then 1
     - COMMIT
   * - Threshold 6
     - 6
     - 5, 6
     - STALE, COMMIT
   * - Threshold 7
     - 7
     - 6, 7, 8
     - STALE, COMMIT, COMMIT
   * - Thresholds 1 to 5, one below the threshold and at it (a count below 1 has no
       contest)
     - 1 to 5
     - 1, then 1 and 2 up to 4 and 5
     - STALE below, COMMIT at the threshold
   * - Write between the queued relocations and the update
     - 7 to 0, 0 to 7
     - 6
     - COMMIT, STALE
   * - Write after the update, 4 cycles before the lookups stop
     - 0 to 7, 7 to 0
     - 6
     - STALE, COMMIT
   * - The update has waited 32 cycles and the relocation fewer, because four completions
       held on ``gc_done_*`` kept it from starting, and the lookups do not stop
     - 0
     - 1
     - STALE
   * - The relocation has waited 32 cycles, the update was sent 12 cycles later
     - 7
     - 1
     - COMMIT
   * - Both have waited 32 cycles, the relocation accepted one cycle before the update, and
       the lookups do not stop
     - 7, 1
     - 1
     - STALE, COMMIT
   * - After a core reset with threshold 0 written before it
     - 6
     - 5
     - STALE
   * - ECO-2: update of another LPN and the relocation in one cycle, the update of the
       relocation's LPN next, then a write of 1, with no lookups
     - 6 to 1
     - 1
     - STALE
   * - ECO-2 with threshold 1 written first
     - 1
     - 1
     - COMMIT
   * - ECO-3: four completions of bank 1 held, then the relocation and the update
     - 0
     - 1
     - STALE
   * - ECO-4: two relocations, the head wins and the second follows the update
     - 2
     - 2
     - COMMIT, STALE

The test then sends 64 relocations with a wrong expected PPN to eight LPNs of bank 1 at
threshold 0, with lookups at one a cycle over all banks, and six single host updates to
bank 1 among them (ECO-1). Each update must be in the log, by ``stat_log_entries``, within
80 cycles of its acceptance, which covers the ingress behind queued relocations, the
32-cycle wait and the pipeline. The longest took 26 cycles in the runs below, so this case
did not bring an update to its 32-cycle wait. Last, DR-2 (both variants) and case a run at
threshold 0 and must give STALE, STALE and COMMIT, followed by the final check.

In the case where both have waited 32 cycles, the relocation leaves the ingress in the cycle
before the update and is in its queue one cycle longer, but it may start only from its second
cycle there, so both requests stand from the same cycle. Both count the same lookups, reach
32 together and raise ``lk_block``, and the contest falls after the two lookups already
announced. If only one side reached 32 it would win at both thresholds, so the pair of
outcomes shows that the threshold decided. The bench checks that the two words were accepted
in consecutive cycles and that a lookup was answered later than 8 cycles after its
acceptance, which is how ``lk_block`` shows at the ports. A copy of the bench that printed the
bank's wait counts, outside the repository, showed both at 32 in the contest.

Timing test
~~~~~~~~~~~

The test ``priority_timing`` places each contest in a known cycle, so that the cycle from
which a threshold decides is checked exactly. Lookups to bank 1 in every cycle hold its
writes. When the last of them is accepted in cycle t, its A stage in t+4 is the last cycle
that holds the port (design specification, section Lookup pipeline), and the relocation at
the head of the GC queue meets the younger update of its LPN in t+5. One relocation is
queued, so it wins at threshold 0 or 1 and loses at 7.

A threshold word accepted in cycle w into an empty ingress leaves it in w+2 and decides
every contest from w+4 (interface specification, section Relocation priority). The contest
in t+5 therefore meets the new value when w is t+1 or earlier and the old value when w is
t+2. A relocation that joins the count is checked in the same way. Accepted in w, it is in
the GC queue from w+3, so at threshold 2 the head relocation wins the contest in t+5 only
when the second one was accepted in t+2 or earlier. The bench stops the lookups and sends
the word at the chosen offset, and it checks from the acceptance cycles that the offset
arose.

==============================  ==============  ===============  =======
case                            offset (w - t)  deciding         outcome
==============================  ==============  ===============  =======
threshold 7 to 1                2               7                STALE
threshold 7 to 1                1               1                COMMIT
threshold 7 to 1                0               1                COMMIT
threshold 1 to 7                2               1                COMMIT
threshold 1 to 7                1               7                STALE
second relocation, threshold 2  3               count 1          STALE
second relocation, threshold 2  2               count 2          COMMIT
==============================  ==============  ===============  =======

A threshold word held in the ingress is tested behind relocation W of bank 2, whose GC queue
holds eight relocations, so that W waits in the ingress and the threshold word of 1 waits
behind it. Lookups in pairs, two to bank 1 and two to bank 2, hold the writes of both banks
while the words are sent, starting from threshold 7. The last pair to bank 2 is accepted in
cycle t. The head relocation of bank 2 then starts in t+5, the count drops two cycles after
its C stage, in t+9 (design specification, section ECO revision), W leaves the ingress in
that cycle and the threshold word in t+10, so the new value decides from t+12. Lookups to
bank 1 go on for 6 or 7 more cycles, which puts its contest in t+11 (STALE) or t+12
(COMMIT). Two host updates of bank 3 follow the threshold word. The bench checks that the
second of them was accepted only after t+5, so that the ingress was held, that the lookups to
bank 1 ended 6 or 7 cycles after those to bank 2, and that no lookup was held. In the runs
below the threshold word was accepted 14 cycles before bank 2 could start.

Each case fails with "the case did not arise" when the cycles it relies on did not occur.
These checks were seen to fail on copies of the bench outside the repository, one change
each: the update sent three cycles after the relocation, the lookups stopped with the update
in the case where both wait 32 cycles, the word queued one step late, one idle cycle before
the last lookups to bank 1, and eight relocations of bank 2 in place of nine.

Faults
~~~~~~

The twelve runs of the ECO list were made in the four-state simulator on nine faulty copies
of the patched RTL, built outside the repository, each with one change to the priority logic
of ``mus_log_bank``. On every copy the run ``races,priority,priority_timing`` failed and the
other eleven passed. The table gives the checks that failed. The bench before this change
had no check that failed on the faults in rows 3, 4, 8 and 9.

.. list-table::
   :header-rows: 1
   :widths: 4 30 38 28

   * - No.
     - Change
     - New checks that failed
     - Earlier checks that failed
   * - 1
     - ``gc_count_next > cfg_gc_threshold`` in place of ``>=``
     - Thresholds 1 to 5 at the threshold, both waited 32 cycles at threshold 1, threshold
       7 to 1 at offsets 1 and 0, 1 to 7 at offset 2, the second relocation at offset 2,
       the held word in its first cycle
     - Reset value and threshold 6 with 6 queued, threshold 7 with 7 queued, ECO-2 with
       threshold 1 written first
   * - 2
     - ``gc_count_next + 1`` compared, one relocation too many
     - Thresholds 2 to 5 one below the threshold, the second relocation at offset 3
     - Reset value with 5 queued (both), threshold 6 with 5 queued, threshold 7 with 6
       queued, the writes of 7 before and after the update
   * - 3
     - ``gq_count`` compared in place of ``gc_count_next``, so the count is a cycle late
     - The second relocation at offset 2
     - None
   * - 4
     - The flag compares a copy of the threshold delayed by one cycle
     - Threshold 7 to 1 and 1 to 7 at offset 1, the held word in its first cycle
     - None
   * - 5
     - ``gc_wins`` compares ``gq_count`` with ``cfg_gc_threshold`` directly, so a new
       threshold decides a cycle early
     - Threshold 7 to 1 and 1 to 7 at offset 2, the held word a cycle before it decides
     - ECO-2 with the write behind a backlog
   * - 6
     - A relocation that the threshold prefers is eligible beside an update that has waited
       32 cycles
     - None
     - The update waits 32 cycles first
   * - 7
     - An update that the threshold prefers is eligible beside a relocation that has
       waited 32 cycles
     - None
     - The relocation waits 32 cycles first
   * - 8
     - The relocation wins only while the update has not waited 32 cycles
     - Both waited 32 cycles at threshold 1
     - None
   * - 9
     - The relocation also wins whenever it has waited 32 cycles
     - Both waited 32 cycles at threshold 7
     - None

Every new check failed on one fault at least. A case with the threshold word accepted 3
cycles after the lookups failed on none of them and was removed, because the case at
offset 2 already holds any early threshold. On the base RTL the same run fails in all 22
checks that expect the threshold to let the relocation win.

Results
~~~~~~~

The figures below come from ``signoff run signoff/dory_mus_eco.toml --only
design,bench,coverage,mutants -j 4`` at commit ``348cee8``. All twelve runs pass, and so do
coverage and mutants. The bench's runs took 17.5 s together in Verilator, the run
``races,priority,priority_timing`` 1.7 s and 101,831 cycles.

===============================  =======================================
figure                           value
===============================  =======================================
``updates_per_kcycle``           713 (goal 500)
``lookups_per_kcycle``           1,000 (goal 1,000)
``updates_per_kcycle_wide``      14
lines and branches               99.7%, 99.5% (goal 90%)
mutants over all modules         27 of 30 caught (85% needed)
mutants in control logic         18 of 20 caught (70% needed)
===============================  =======================================

The draw holds no mutant in the logic that the ECO adds. Its five survivors are
``lookup_start`` never reset in bank 2, ``read_started_q[2]`` stuck at 0 in the cache, in the
drain ``miss_take`` inverted in the logic of ``miss_equal_q`` and, in control logic, bit 0 of
``check_passed_q`` in its increment and bit 1 of bank 2's ``age_relocate`` in its increment.
Every contest of the priority tests is in bank 1, so the last one is not reached by them.
``signoff run signoff/dory_mus.toml --only design,bench -j 4`` at the same commit passes all
twelve runs of the base, whose bench this change leaves as it was (14.4 s in Verilator,
updates 717 and lookups 1,000 per 1,000 cycles).

The workload run at 64 seeds (``+test=workload +seed=1`` to ``+seed=64``, in the four-state
simulator on commit ``1f4338f``) shows that the lookup goal holds at seed 1 by chance in both
revisions. Every miss is of one or two lookups (999 or 998). In the one miss that was traced,
a relocation that had waited 32 cycles behind host updates held the lookups.

==========================  ============  ============
figure                      base          ECO revision
==========================  ============  ============
updates per 1,000 cycles    676 to 763    698 to 772
mean                        721           734
seeds under 1,000 lookups   18 of 64      7 of 64
fewest lookups              998           998
==========================  ============  ============

Not covered
~~~~~~~~~~~

The directed cases now cover a contest in which both sides have waited 32 cycles, thresholds
1 to 5 one below and at the count, the exact cycle from which a threshold word decides, in an
empty ingress and behind a full GC queue, and the cycle from which a new relocation counts.
The following is still not covered.

* The cycle-exact cases use one or two queued relocations and the thresholds 1, 2 and 7.
  The edge is not swept at other counts or thresholds, nor in banks other than bank 1.
* A threshold word is held only behind a full GC queue of another bank. Behind a full host
  queue, or behind a queue of the contest's own bank, it is not tested.
* Both sides reach 32 cycles only with the update accepted one cycle after the relocation,
  one relocation queued and thresholds 7 and 1. That both counts stood at 32 was seen in a
  printing copy of the bench, and the bench itself sees it only through the pair of outcomes
  and a held lookup.
* The faults of the table were run in the four-state simulator only, and none of them lies in
  the configuration register or its decode, which the threshold cases reach only through
  their outcomes.
* The workload and wide runs use the reset value only. Gate-level simulation, equivalence and
  timing of the patched RTL belong to the layout of the ECO and were not run here.
