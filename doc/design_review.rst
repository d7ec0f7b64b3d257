Dory-MUS design review
======================

Before any design work the plan was reviewed by reviewers who had no part in it. They
worked concrete cases through it step by step and reported only faults that they could
show with a failing case. The plan was then fixed. Rows DR-1 to DR-16 are the findings on
the plan, and rows R2-1 to R2-5 are cases found in the same way on the micro-architecture,
whose fixes the design specification contains. Rows R3-1 to R3-7 are the findings of a review
of the drain that passes over absent entries, made on the design specification of commit
``2c70e32``. Each was then checked against the RTL of commit ``cc06132``, and where a fix was
already built, only the specification's text changed. Rows ECO-1 to ECO-5 are cases found in the
same way on the relocation priority of the ECO revision, worked through the interface and
design specifications alone. Rows R12-1 to R12-5 are
the findings of one reading of the plan for release 1.2 (the release of waiting sets, laid by
ECO on both revisions) against the design specification, ``mus_drain`` and the ECO scripts.
Tests named ``+test=`` are runs of the testbench, and ``make model`` runs the Murphi models of
the ordering protocol.

.. list-table::
   :header-rows: 1
   :widths: 7 8 35 32 18

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - high
     - Bank 1's host queue is full behind a head that waits for a full set while a segment
       loads, and an update of LPN X sits in the ingress skid buffer. A lookup of X that
       searches only the queue, the pipeline and the log returns the old PPN.
     - A lookup also searches the host skid buffer and the dispatch register, youngest first,
       so it sees every host update accepted in an earlier cycle.
     - ``+test=races`` (lookup of X while its bank's host queue is held full behind a full
       set and a pending load)
   * - DR-2
     - high
     - Host update H (X to P3, sequence 500) waits behind a blocked head while relocation R
       (X, P1 to P2, sequence 501) takes the port, matches P1 and commits, and H then
       overwrites it. Letting relocations win makes this routine.
     - A relocation starts only when its bank's host queue holds no older host update to its
       LPN, and in-order dispatch keeps every older word ahead of it. The first fix, which
       made such a relocation stale, was replaced (R2-1).
     - ``+test=races``, and again with the relocation-priority threshold reached
   * - DR-3
     - high
     - R waits in the check queue while H to the same LPN is in the log, and the segment
       arrives. R reads the word at edge k and writes at k+2, H's merge writes P3 at k+1, R
       matches its old read and writes P2, and H's clear succeeds, so P3 is lost.
     - An operation on a cache word does not start while another on the same word is
       between A and C, except where the bypass register covers it.
     - ``+test=races`` (merge and check op on one word ready in the same cycle)
   * - DR-4
     - high
     - A core reset comes while a write-back is at beat 50 of 128 with TREADY low and a
       load at beat 41. The DMA-side ready stays high while the reader is in reset,
       ``seg_wb_tvalid`` drops without TLAST, and the following packets are misaligned.
     - A cut write-back is closed with a TLAST beat that carries the abort flag
       (``tuser[1]``), the rest of a cut load is discarded up to its TLAST, and the segment
       ports accept nothing new until both sides are out of reset. R2-3 and R2-5 refine it.
     - ``+test=core_reset`` (beats 0, 1, 64 and 127 of a load and of a write-back, TREADY
       high and low)
   * - DR-5
     - high
     - An update is in stage A when ``A_BIST_EN`` rises, its C write is ignored, and the
       patterns then leave valid bits set in every entry or clear every pending entry.
     - BIST is a mode change. The ports go not ready, the pipelines empty, the macro enables
       are held low for a cycle either side of the ``A_BIST_EN`` edge, and the log sweep and
       tag clear run on exit.
     - ``+test=bist``
   * - DR-6
     - high
     - The reset synchronizer flops sit on a scan chain, so shifting 0101 through them
       pulses the core reset every second clock and clears every core flop.
     - The reset synchronizer passes the raw reset pin while ``scan_mode`` is 1, and the
       reset crossing is constrained by mode.
     - Scan shift simulation through every chain with ``core_rst_n`` held high
   * - DR-7
     - high
     - The 330 um west strip must hold the 5,296 queue and skid flops after scan with their
       multiplexers, about 391,000 um2 in 531,300 um2, which is 74% at the start.
     - The west strip is about 470 um wide, the spine about 280 um and the east strip about
       135 um.
     - Density map of the first placement
   * - DR-8
     - medium
     - The outline was sized on the area before scan. About 9,000 scan flops at 14.5 um2
       more each raise the utilization to 55.4%.
     - Utilization is counted on the placed netlist with scan flops and macros, before the
       clock tree and repair, which gives a core of 2,494 x 1,663 um.
     - Floorplan check at the first placement
   * - DR-9
     - medium
     - The sizing rule can choose three banks, which sustain 375 updates per 1,000 cycles and
       load the busiest bank port above one slot a cycle. Six banks in a split bank column
       need 3,243 um of width against 2,631 um.
     - The bank count is chosen from 4 to 6, extra pairs stack in the cache column (1,740 um
       within 1,801 um at six banks), and the update goal becomes 125 per bank.
     - Trial synthesis cell counts at 3, 4, 5 and 6 banks
   * - DR-10
     - medium
     - A drained entry cost a read plus a compare-and-clear read and write, 3 x 0.125 slots
       a cycle, so the bank port needed 0.875 slots a cycle.
     - One drain read and one compare-and-clear drain both ways of a set, 0.69 slots a cycle
       in all.
     - ``+test=workload`` (update figure)
   * - DR-11
     - medium
     - Firmware polls one LPN of bank 0 every cycle. Strict lookup priority never grants
       bank 0's queues, its skid buffer fills and ready falls for every bank.
     - An operation that has waited 32 cycles takes the next slot, and lookups to that bank
       are held until it has started.
     - ``+test=starve``
   * - DR-12
     - medium
     - A workload that measured 992 lookups per 1,000 cycles met a goal that allowed 1% loss.
     - Lookup slots are reserved two cycles ahead in each bank and cache macro, so a lookup
       never waits at uniform spread, and the goal is 1,000.
     - ``+test=workload`` (lookup figure)
   * - DR-13
     - medium
     - The workload spreads LPNs only over cached segments, so no load or write-back runs
       and the link never limits the measured rate.
     - The design specification derives the widest spread from the link and the log size
       (42 segments), and a second workload run at that spread reports its figure. It also
       shows that the drain of this revision falls well short of that bound.
     - ``+test=wide``
   * - DR-14
     - medium
     - FIFO words written on one clock are read on the other without a bound. With 8.5 and
       10 ns periods the nearest edges are 0.5 ns apart, so setup fails, or a clock group
       fails the constrained check.
     - FIFO words are a qualified crossing with the same ``set_max_delay`` of one core
       period and no hold check as the synchronized crossings.
     - Sign-off crossings and constrained checks
   * - DR-15
     - low
     - A clock leaf at 8 sinks, the kit's fanout limit, fails the electrical check when a
       flop of the relocation-priority change joins it.
     - Leaves near the configuration registers and the bank arbiters are built with 7 sinks
       or fewer.
     - Electrical check of the relocation-priority change
   * - DR-16
     - none
     - The locked cell figure is 62,000, twice the estimate, so a netlist far above the
       planned size would pass the size check.
     - No change. The locked figure is a ceiling, because synthesis settings alone move the
       count by half. The planned size is held by the sizing step, which sets the bank count
       nearest 31,000 cells and reports the count.
     - Trial synthesis cell counts
   * - R2-1
     - high
     - X maps to P0. Host update X to P1 waits in the host queue behind a full set, and
       relocation (X, expected P1, new P2) arrives. The first DR-2 rule drops it as stale,
       although in acceptance order it follows the update and must commit.
     - The relocation waits until no older host update to its LPN is in the host queue and
       only then compares, so it commits and X ends at P2.
     - ``+test=races`` (held update, then matching relocation), ``make model``
   * - R2-2
     - high
     - A DMA reset cuts the end of a write-back that the core already took as finished when
       its last beat left the FIFO. The slot is refilled and the segment's latest mappings
       never reach flash.
     - A write-back is finished only when the DMA side has seen its TLAST beat accepted and
       that acknowledgement has crossed to the core. The slot stays EVICTING until then, and
       unacknowledged write-backs are sent again before any load.
     - ``+test=dma_reset``, ``make model``
   * - R2-3
     - high
     - A core reset comes between a load request and its data. The DMA then returns the old
       load, and its beats fill the slot of a new load of another segment.
     - The DMA side counts load requests accepted at the port less load TLAST beats
       received, keeps the count through a core reset, and discards that many complete
       loads.
     - ``+test=core_reset`` (reset between a load request and its first beat), ``make model``
   * - R2-4
     - high
     - Relocation R (X, expected P0, new P2) misses the log and waits for its segment. Host
       update X to P1 is then accepted and written into the log. R later finds P0 in the
       cache and commits, although an update that took effect before it holds P1.
     - Every host write to the log is broadcast to the drain unit, which marks a matching
       check-queue entry stale, and ``chk_cancel`` stops the one check op in flight.
     - ``+test=races`` (relocation waiting for a load, then a host update), ``make model``
   * - R2-5
     - high
     - The raw core reset acted on the DMA-side receiver directly, so ``seg_ld_tready``
       could change asynchronously to ``dma_clk`` and the DMA could see a ready that changed
       within its setup window.
     - The core reset's assertion reaches the DMA side only through a synchronizer. The
       DMA-side receiver and its TLAST tracking stay under the DMA reset alone and discard
       the beats that belong to the reset core.
     - ``+test=core_reset``, sign-off crossings check
   * - ECO-1
     - medium
     - Bank 0 at threshold 6 with its GC queue held at 6 or more and a lookup announced to
       it in every fourth cycle, so that writes can start only in odd cycles. Relocations
       win every contest, and host update H1 starts only when its wait reaches 32 cycles.
       The interface said that the loser of a contest starts in one of the next few cycles.
     - The interface states the real bound. The loser can lose every later contest while
       the count stays on the winner's side, starts when its wait reaches 32 cycles after
       the lookups already announced, and a full host queue then holds both streams in the
       ingress. The case's rate of one host start in 36 cycles assumes a relocation start
       every four cycles. A bank starts a relocation at most every fifth cycle, which the
       interface now states, so in that lookup pattern the update starts earlier. The rate
       is not given, because the 32-cycle bound is the only guarantee.
     - ``+test=races,priority`` (host behind relocations: single updates at threshold 0
       under a full GC queue and lookups every cycle, each in the log within 80 cycles of
       its acceptance, and an update that has waited 32 cycles ahead of a relocation that
       has not)
   * - ECO-2
     - medium
     - H0 and R1 are accepted in one cycle, H2 in the next and a write of threshold 1 after
       them. The write leaves the ingress in t+3, so the contest between R1 and H2 in t+4
       uses the old value, while the interface said that the new value holds from t+4.
     - The interface states that words leave the ingress in acceptance order, one a cycle
       and at least two cycles after acceptance, and that a write holds from the second
       cycle after it leaves (t+4 only with no older word in the ingress). In the case as
       given, R1 is also held by H0 through t+4, because the check for an older host update
       is registered, so H2 wins at either threshold. The test uses H0 on another LPN,
       which makes t+4 a contest.
     - ``+test=races,priority`` (threshold write behind a backlog: STALE, and COMMIT with
       the threshold written first)
   * - ECO-3
     - medium
     - At threshold 0 with ``gc_done_ready`` low, bank 0's completion buffer is full when R
       and a younger update of its LPN reach their heads. The interface called this a
       contest that R wins, but R cannot start, so the update goes first and R is stale.
     - The interface lists the completion-buffer entry, the check credit, the four cycles
       after the previous relocation and the cycle in the queue among the conditions of a
       contest, with the sizes (two entries, two credits, two completions in the output) and
       how they fill at the ports.
     - ``+test=races,priority`` (completion path full: four completions held, then STALE)
   * - ECO-4
     - low
     - At threshold 2, R1 starts in k with R2 behind it, and a younger update H of R2's LPN
       reaches its head in k+3. Whether R1 still counts in k+3 decided between COMMIT and
       STALE for R2.
     - The count at a contest is the relocations that wait in the queue, the head included.
       R2 cannot start before k+5, when R1 no longer counts, so H starts first and R2 is
       stale. The design specification states when ``gq_count`` takes and drops a
       relocation.
     - ``+test=races,priority`` (count after start: the head COMMIT, the second STALE)
   * - ECO-5
     - low
     - The leaves that clock configuration registers keep one free sink each. If the
       watermark and FLUSH flops sit on two leaves, two free sinks are left for the three
       new threshold flops.
     - None in the RTL, whose register has three bits. The design specification states that
       the three flops need three free sinks near ``u_config``, and the physical ECO must
       find the third on a leaf within reach without a new leaf driver. The ECO script puts
       each new flop on the leaf with a free sink, among those whose driver lies within
       150 um, whose clock arrival is closest to the mean of the registers that the flop
       exchanges data with. Up to run eco-07 it took the nearest leaf by distance alone,
       which joined ``gc_threshold[1]`` and ``[2]`` to the net of a balancing buffer, so
       ``gc_threshold[1]`` was clocked 0.447 ns before the core port registers' mean in scan
       mode.
     - Sign-off of run eco-08 (the ECO on a rebuild of route-20's flow) and the physical
       ECO's report of the leaves it chose: in scan mode at the slow corner each of the seven
       flops is clocked within 0.019 ns of its partners' mean arrival (``gc_threshold[1]`` at
       2.414 ns, where eco-07 had 1.983 ns), and the core port registers lie within
       0.243 ns of their mean, as in the base (sign-off allows 1.2 ns). Eco-10, the ECO of
       release 1.1, chose the same leaves, and its sign-off gives the same spread. No new
       leaf driver was added (sign-off's frozen check: no change to the clock tree).
   * - R3-1
     - high
     - FLUSH is 1 and bank 3 holds no entries, while banks 0 to 2 hold entries of 17 or more
       absent segments and every slot holds another swept segment. If bank 3 gave
       ``dr_pass`` only at a wrap, no slot would be swept again after the first 16 loads, and
       the skipped ways would find no victim, so the flush would never end.
     - The RTL already held ``dr_pass`` high whenever the bank runs no scan and no host update
       waits, and a bank that FLUSH has emptied runs no scan. The specification said "FLUSH
       low" and now gives the rule as built.
     - ``+test=flush_bank_empty``, which fails when the hold is dropped under FLUSH
   * - R3-2
     - medium
     - A host update into a full set whose two ways are both absent waits for a load. At a
       full log and 42 segments such waits need about 150 loads per 1,000 cycles against the
       link's 6.5, so the bound of 42 segments for 500 updates did not hold.
     - The derivation counts the waiting sets: new entries x P(set full) x P(both ways absent)
       must stay within 6.5 loads per 1,000 cycles at the fill where the drain keeps up. It
       gives 500 updates up to 21 segments and about 74 host updates at 42 segments.
     - The derivation, ``+test=wide``, which measures the 42-segment mix that relocations
       bound lower still, and ``+test=spread42`` and ``+test=spread21``, which report host
       updates alone at both spreads (the seed runs hold the 21-segment figure to 500)
   * - R3-3
     - medium
     - Skipped ways take 16 slots and queue 16 loads. A host update then waits for a full set
       whose ways both need loads, and its load queues behind 15 others for about 2,400
       cycles, in which the full host queue stops dispatch.
     - A way of a set that is not waiting takes a victim only while fewer than three slots are
       LOADING and no check entry or waiting set is parked, so a demand load waits behind
       three loads at most. Three keep the load stream busy across the DMA's latency.
     - ``+test=log_full``, which took no host update in three of four 3,000-cycle windows on
       ``cc06132``, ``+test=load_core_reset`` and ``+test=load_dma_reset``, which need three
       loads requested ahead, and ``+test=wait_behind_loads``, in which a waiting host update
       behind three loads requested ahead must be written within 1,200 cycles. With a DMA
       model that counts each load's latency from its request, the DMA of the derivation,
       it passes at 647 cycles on ``d7dc0f1``. The serial DMA latency of the other tests
       gives 1,275 in the starve run and 1,226 alone (Dory-MUS verification, section Drain
       test results).
   * - R3-4
     - medium
     - Two relocations of one absent LPN leave the check queue in order, and a third is pushed
       while the second still holds its younger flag. Each entry then waits for the other.
     - The RTL already cleared both flags of the remaining entry when the other leaves. The
       specification now says so.
     - ``+test=check_reorder`` (three relocations of one absent LPN), which deadlocks when the
       clears are removed
   * - R3-5
     - medium
     - A waiting set's way finds no victim in M while the only outstanding load ends with
       ``ld_done`` in the same cycle. If the park won, nothing would wake the way again.
     - The RTL already let the done pulse win. The specification now says so, and an
       assertion fails when an entry is parked with no load or write-back outstanding.
     - The assertion, in every run, and ``+test=done_at_decision``, which steps the waiting
       update one cycle a round over 24 rounds around the end of the only load. Whether a
       round meets the decision cycle cannot be seen at the ports.
   * - R3-6
     - medium
     - A dirty slot becomes INVALID after its write-back and keeps its tag, and the segment is
       then loaded into another slot. An encoder of the whole vector names the INVALID slot,
       and the merge is lost.
     - The RTL and the specification as built already encode the slot from the vector ANDed
       with the VALID slots. The specification now says why.
     - ``+test=core_reset`` and ``+test=bist``, in which slots keep their tags across the reset
       or tag clear and which fail without the AND, and the assertion that an operation issues
       only to a VALID slot
   * - R3-7
     - low
     - Both check credits of bank 1 wait for loads. If the relocation at the head of the GC
       queue counted its wait from reaching the head, it would raise ``lk_block`` for the
       length of a load and hold every lookup.
     - The RTL already counted only cycles in which the operation's request stands, which for
       a relocation needs a free credit and completion slot and for a host update a set that
       is not full. The specification now says so.
     - ``+test=lookup_hold``, whose longest hold is 5 cycles, against 611 with the count run
       from the head of the queue
   * - R12-1
     - high
     - A waiting set in bank 3 with way 0 on VALID slot 4, way 1 absent and slots 10 to 15
       INVALID. In the earlier sketch of the release, when way 0 merges in cycle *m*, way 1 is
       absent, not moving and not parked, joins the lowest class of candidates, enters the miss
       register in *m* + 1 and takes slot 10 as a load requested ahead in *m* + 2, so a load is
       requested for a segment that no entry needs. The sketch's skip term for parked ways
       cannot fire, because no way is parked when its partner merges.
     - An absent way of a waiting set is no miss candidate of any class while the other valid
       way hits a slot that is not INVALID or has merged, and once the other way has merged
       every open way that does not hit a VALID slot is skipped in the next cycle. The
       specification, the pipeline model and the drain patch follow this, with no register
       added and no skip term for parked ways.
     - ``+test=release_waiting`` (``make drain-test``), which fails on ``d7dc0f1`` with a load
       request for the absent way's segment and on the sketch with a load request and a
       release 17 cycles after the partner's load where 14 are allowed, and passes on
       release 1.2. The pipeline model's run ``pipeline_park`` finds a parked way skipped
       before another way has merged, and its invariants find both faults of the sketch (run
       record Release of waiting sets)
   * - R12-2
     - high
     - The ECO's cone script of release 1.1 finds replacement candidates only in the reach of
       new registers, and changed sinks by random patterns alone. On the drain change, which
       adds no register, it found no changed sink and wrote an empty patch; with its changed
       sinks found exactly (58, behind the miss choice and the skip and claim flags) it copied
       their whole changed fan-in, 933 cells against the drain ECO's limit of 100.
     - The script matches the new netlist to the base structurally and by proof and proves
       every sink in the reach of a changed net. For a change without new registers it takes a
       cut file (eco/drain/cut.py) that names the old candidate and skip terms of each way and
       their new terms, written from the base's own terms; it proves which routed nets carry
       each, moves the old nets' loads to the new terms and builds these with the fewest gates.
     - Closed. On route-22 the drain patch copies 51 cells where the search of release 1.1
       copied 949 on the final drain change, and all 5,372 flagged, changed and touched sinks prove equal to the changed
       RTL's netlist; a cut file without the merged part of the partner term is stopped by that
       proof (``make eco-cases``). Base 1.2 (drain-01) added 51 cells and moved 31 against the
       limits of 100 and 400 (run records Cone script on the drain change and Release 1.2)
   * - R12-3
     - high
     - A second ECO on a database that holds a first: both name their objects ``eco_cell_N``
       and ``eco_net_N``, so the second's creations collide, a failed creation went unchecked,
       and the ECO rules required a fresh synthesis of ``rtl/`` to equal the routed base's
       netlist, which base 1.2's netlist is not.
     - Each patch takes a prefix of its own (``drain_`` for the release of waiting sets,
       ``eco_`` for the relocation priority), the insertion stops with an error on any object
       that it fails to create, and the synthesis record is made once from ``rtl/`` and
       compared with route-22's netlist, while each ECO's base netlist is checked against its
       routed base by value in the cone script.
     - ``make eco-cases``, in which a patch cell named like a routed cell stops the insertion,
       and ``make RELEASE=1.1 eco``, whose patch and routed DEF equal eco-10's with the new
       rules (run record Release 1.1 from the two-release checkout). The relocation ECO was then
       laid on base 1.2, whose database holds the drain ECO's ``drain_`` objects, with its own
       ``eco_`` names (eco-12), and both ECO netlists passed sign-off's equivalence
   * - R12-4
     - medium
     - The relocation ECO has 5 cells of headroom on its base (it added 128, 254, 126 and 145
       cells on bases with equal figures), and base 1.2 changes that base.
     - The ECO revision 1.2 is made first on base 1.2's routed database, as a go or no-go,
       with eco-10 with the drain cone laid onto it as the fallback.
     - Go. ``make eco`` on base 1.2 (eco-12) added 137 cells and moved 15, against eco-10's
       145 and 30 on route-22. Every moved cell is a resized base cell, the only base cells that
       the repair leaves unlocked. The repair's log shows the final sizing toward the 0.5 ns
       margin resizing 21 base cells on eco-12 against 45 on eco-10, since the worst path stood
       at +0.054 ns after the repair rounds against +0.024 ns; why the rounds ended there on
       the changed base was not traced further. The fallback was not needed (run record Release
       1.2)
   * - R12-5
     - medium
     - The drain change and the relocation priority both edit the testbench and the run list,
       and the patch rule applied every patch in name order into one tree, so nothing built or
       checked base 1.2's sources alone.
     - The drain change is a patch set of its own (``eco/drain``), base 1.2 is ``rtl/`` with it
       and the ECO revision 1.2 is that tree with the relocation patches (``eco/priority``),
       regenerated on it and applied after it with no fuzz. ``rtl/`` stays release 1.1's
       source, and ``RELEASE=1.1`` rebuilds both of its revisions.
     - CI's function sign-off of each 1.2 revision on its own tree, and ``make drain-test``
