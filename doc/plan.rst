Dory-MUS design specification
=============================

Dory-MUS is the mapping-table update serializer of a DRAM-less SSD controller. It takes
host mapping updates and garbage-collection (GC) relocations, orders them per logical page
number (LPN), holds them in a set-associative log of four banks and drains the log into a
cache of 16 mapping-table segments. Segments are loaded from flash and written back to it
over two AXI4-Stream ports. Lookups from the firmware's read path search the same
structures. What is seen at the ports and registers is specified in the interface
specification, which this document implements.

The block is one flat level, ``dory_mus``, in IHP SG13G2. It contains 12 single-port SRAM
macros and about 60,000 standard cells before scan, about 15,100 of them flops, with
``NUM_BANKS`` = 4. The sizes were planned for 31,000 cells, and the section Floorplan gives
both the derivation and the sizes as built. The core logic
runs on ``core_clk`` at 117.6 MHz. The DMA side of the segment streams runs on ``dma_clk`` at
100 MHz, which is asynchronous to the core clock.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Instance
     - Module
     - Contents
   * - ``u_ingress``
     - ``mus_ingress``
     - Two-entry skid buffers for the host and GC streams, opcode decode, sequence stamp,
       bank hash and one dispatch register
   * - ``u_config``
     - ``mus_config``
     - Configuration registers, written by host words with the configuration opcode
   * - ``u_lookup``
     - ``mus_lookup``
     - Request skid buffer, hash and slot match, announce register, response merge and
       response FIFO
   * - ``g_bank[b].u_bank``
     - ``mus_log_bank``
     - Host queue (4), GC queue (8), lookup slot, arbiter, A/R/C pipeline with bypass
       register, drain port, compare-and-clear register, completion buffer (2), reset sweep,
       BIST compare and the two ways ``u_way0`` and ``u_way1``
   * - ``u_drain``
     - ``mus_drain``
     - Set buffer and check queue (2) of each bank with their tag-equality vectors, classifier,
       source pick, miss register, an operation register per cache macro, segment tags and
       slot states (16), slot replacement, and the load and write-back request registers
   * - ``u_seg_cache``
     - ``mus_seg_cache``
     - Four 512x64 macros (``g_macro[m].u_sram``), each with its own client arbitration, read
       register, bypass register and BIST compare, and one compare stage for check ops shared
       by the four
   * - ``u_seg_engine``
     - ``mus_seg_engine``
     - Load and write-back sequencing, the two asynchronous FIFOs, the DMA-side stream
       registers and the reset handling between the domains
   * - ``u_status``
     - ``mus_status``
     - Merge of all relocation completions onto ``gc_done_*``, counters and status outputs
   * - ``u_bist``
     - ``mus_bist``
     - BIST port registers, mode sequencing and the sticky fail flags
   * - ``u_core_reset``, ``u_dma_reset``
     - ``mus_reset_sync``
     - Reset synchronizers of the two domains

Macros, clock gates and synchronizers sit behind wrappers. ``mus_sram_256x64`` and
``mus_sram_512x64`` each hold one macro as ``u_macro`` (``RM_IHPSG13_1P_256x64_c2_bm_bist`` and
``RM_IHPSG13_1P_512x64_c2_bm_bist``), with ``A_DLY`` tied to 1 and ``A_BIST_CLK`` on the
``A_CLK`` net. ``mus_clock_gate`` holds one ``sg13g2_slgcp_1`` whose test enable is ``scan_en``.
Clock gates serve large register arrays that are written rarely (queue storage, FIFO words,
segment tags), and each drives at most about 64 flops of one array. ``mus_sync`` is a
synchronizer of two stages, or three where a parameter asks for them, whose flops are named
``sync_q``, and each stage feeds only the next.

Formats
-------

Words at the ports
~~~~~~~~~~~~~~~~~~

A host word (64 bits) holds an opcode, an LPN and a PPN, and a GC word (96 bits) holds an
opcode, an LPN, the expected PPN and the new PPN, from the top bit down. The bit positions
and opcodes are given in the interface specification, section Ports. Every accepted word
takes a 16-bit sequence number in acceptance order, and the host word takes the lower
number when both streams deliver in one cycle. At most about 60 words are in flight at once
(skid buffers, dispatch register, 48 queue entries and the pipelines), far fewer than half
of the 65,536 sequence numbers, so a modulo compare orders any two of them.

Bank, set and tag
~~~~~~~~~~~~~~~~~

The bank, set and tag functions are defined in the interface specification, section
Address hash. The tag ``lpn[27:8]`` is also the segment number, and because the set is
``lpn[7:0]`` XORed with a fold of the tag, the LPN is rebuilt from tag and set as
``{tag, set ^ fold(tag)}`` (``mus_pkg::rebuild_lpn``). The bank is the XOR of nibbles 1,
2, 4 and 6 of the LPN modulo ``NUM_BANKS`` (``mus_pkg::bank_hash``). Over GF(2) the two bank
bits and the eight set bits are independent functions of the LPN, but not within one
segment, where the bank follows set bits 5:4 as the interface specification, section Address
hash, gives. LPNs reach every set of every bank only over segments that take all four values
of k there, and load the sets evenly only where those values are equally common. The first
hash, the XOR of all seven nibbles, equalled ``set[1:0] ^ set[5:4]``, so each bank could use
only 64 of its 256 sets whatever the segments, which the testbench found.

Log entry
~~~~~~~~~

A log entry is one 64-bit word, packed by ``mus_pkg::pack_entry``. An all-zero word is an
empty entry.

=========  =================  ===========================================
bits       field              x of the pins on the macro edge
=========  =================  ===========================================
[63:54]    PPN [31:22]        672 to 774 um
[53:43]    sequence [10:0]    549 to 661 um
[42]       valid              538 um
[41:22]    tag                258 to 526 um
[21:0]     PPN [21:0]         11 to 247 um
=========  =================  ===========================================

The order follows the macro's pins. Address and control pins lie at the middle of the pin
edge (x = 376 to 408 um), data bits 31 and 32 lie beside them, and bits 0 and 63 lie at the
ends, at a pitch of 11.24 um. Valid and tag decide the way select, which every bit's
multiplexer needs, so they sit around the address pins, and the PPN and sequence bits lie
outward. The sequence field keeps the low 11 bits of the sequence number of the word that
last wrote the entry.

Segment words
~~~~~~~~~~~~~

A segment holds the 256 mappings of LPNs ``256*seg`` to ``256*seg + 255`` in 128 words.
Word *w* holds LPN ``256*seg + 2*w`` in bits [31:0] and LPN ``256*seg + 2*w + 1`` in bits
[63:32], as on the segment streams. An LPN therefore lives in word ``lpn[7:1]``, half
``lpn[0]``. Cache slot *s* keeps word *w* in macro ``w[1:0]`` at address ``32*s + w[6:2]``,
so the 16 slots fill the four 512x64 macros exactly and consecutive words fall in
different macros.

Bank pipeline
-------------

Each bank has one port into its two ways, used by one operation a cycle at most. An
operation passes three stages.

.. list-table::
   :header-rows: 1
   :widths: 10 10 80

   * - Stage
     - Cycle
     - Work
   * - A
     - k
     - The arbiter starts the operation and drives address, ``A_MEN`` and ``A_REN`` of both
       ways
   * - R
     - k+1
     - Both macros read, and their outputs are registered at the end of the cycle with no
       logic in between
   * - C
     - k+2
     - Both ways and the bypass register are compared, the write of both macros is driven,
       and the bypass register is loaded with what was written

An operation that may write reserves the port in its C cycle, so the arbiter starts
nothing two cycles after it. The reservation is made whether or not C then writes. The
bypass register holds the set and both ways' words that C wrote in the previous cycle.
An operation started in k+1 read its set before that write landed, and its C uses the
bypass words in place of the read data when the sets match. Operations started in k+3 or
later read the written data from the macros. Back-to-back operations on one set therefore
always see each other. The compare-and-swap decision takes the one C cycle, from the
registered read data to the macro pins, and its timing is derived in the section Timing
budgets.

Operations
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Operation
     - Rule
   * - Lookup (reads)
     - Announced by ``lk_valid`` and ``lk_lpn`` in cycle T, its A is in T+2 exactly. Its
       result (``lk_res_valid``, ``lk_res_hit``, ``lk_res_ppn``) is registered at the end of
       its C and valid in T+5. While a lookup is announced the arbiter starts no operation
       that writes, because it would write in T+2.
   * - Host update (writes)
     - Takes the head of the host queue. C overwrites the entry when the LPN is present
       (coalescing), else writes a free way. When the set is full C writes nothing, the update
       stays at the head and the bank drains that set first. The update is not started again
       until a compare-and-clear of that set has passed C. The head is popped only when C has
       written it, and only one host update is in the pipeline at a time.
   * - Relocation (writes)
     - Takes the head of the GC queue. It starts only when no host update to its LPN with an
       older sequence number (16-bit modulo compare) is in the host queue, the head in flight
       included, and only with a completion-buffer slot and a check credit free. When the LPN
       is present, C writes the new PPN and reports COMMIT if the entry holds the expected PPN,
       and reports STALE with no write otherwise. When the LPN is absent, the relocation is
       pushed to the check queue. Only one relocation is in the pipeline at a time.
   * - Drain read (reads)
     - Reads a set chosen by the bank: a full set that a host update waits for, else the set
       under a scan pointer, which moves on after each read. It runs while the bank holds more
       entries than DRAIN_WATERMARK, while FLUSH is 1 and entries remain, or while a host
       update waits for a full set. It starts only when ``dr_ready`` is high, no drain read of
       the bank is in flight, the compare-and-clear register is empty and no compare-and-clear
       is in R or C. In C it presents both ways' valid bits, tags and PPNs on ``dr_*``, bypass
       applied, and ``dr_wait`` when the read was started for a waiting host update. A set
       with no valid way produces no ``dr_valid``. The bank also gives the drain ``dr_pass``
       (section Drain).
   * - Compare-and-clear (writes)
     - Comes from the drain through a one-entry register (``clr_valid``, ``clr_ready``). In C,
       each way in ``clr_way_mask`` is cleared only if it is valid with the same tag and PPN as
       were drained, so an entry that a host update has changed meanwhile stays in the log.
   * - Sweep (writes)
     - After reset and on ``sweep_start``, writes all-zero words to the 256 sets of both ways,
       one set a cycle. No operation starts in the ``sweep_start`` cycle, because a drain read
       started then would return entries from before the sweep. The queues accept nothing
       until ``sweep_done`` rises.

A relocation that completes in the log writes its COMMIT or STALE completion into the
bank's two-entry completion buffer and returns its own check credit. A relocation pushed to
the check queue keeps its credit until its completion has been accepted. Each bank has two
check credits, so the eight-entry check queue cannot overflow.

Two outputs leave the pipeline registered. The host write broadcast (``hw_valid``,
``hw_lpn``) is valid in the cycle after a C stage that wrote a host update, and the check
push (``chk_push_*``) is valid in the cycle after the C stage of a relocation whose LPN was
absent.

A drain read waits for the last compare-and-clear because a second read could otherwise
overtake the clear of the first. The second read takes an entry that a host update has
changed since the first, a later write that restores the drained PPN lands ahead of the
clear, and the clear then removes that mapping while the second merge leaves the older PPN
in the cache. In the block the restoring write is a relocation that moves the LPN back to
the drained PPN. The message model found this sequence (``make model-messages_order``), and
the pipeline model reproduces it (``make model-pipeline_lookup``).

The bank's ``idle`` output, which the BIST entry waits for, is high only while no sweep runs
and the queues, the compare-and-clear register, the completion buffer, the lookup slot and
all three stages are empty. It is also low in a cycle in which the bank starts a drain read.
The macros are held from the cycle after every unit is idle, and a read started in that
cycle would hand the drain entries from before BIST, which it would merge after the sweep.

Arbiter
~~~~~~~

The arbiter starts at most one operation a cycle, and never in a reserved cycle. It takes
the first that is ready in this order:

1. the announced lookup, whose cycle is reserved two cycles ahead
2. an operation that has waited 32 cycles or more
3. compare-and-clear
4. host update
5. relocation
6. drain read

The wait count of an operation runs only in cycles in which its request stands. A host
update that waits for a full set has no request, and a relocation has one only while the
gate of ordering rule 2 is open and a completion-buffer slot and a check credit are free, so
neither counts while it waits for the drain or for a load. A drain read requests only while
``dr_ready`` is high. Of those cycles the count takes only the ones in which the port is
newly claimed, by the start of another operation or by a lookup announced in that cycle
(``port_claimed``). A cycle that an earlier claim still holds, the A cycle of a lookup
announced two cycles before or the reserved C cycle of a write started two cycles before,
does not count, because its claim was counted when it was made. Such a cycle lies two
cycles after the counted cycle that made its claim, and a counted cycle makes one such claim
at most, so an operation reaches 32 within 64 cycles. A firmware loop that polls one
bank announces a lookup in every cycle, and every cycle counts as before.

An operation that has waited 32 cycles raises ``lk_block`` (registered), and the lookup unit
then announces no new lookup to this bank until that operation has started. Lookups already
announced keep their slots, and a lookup held in the skid head holds those behind it, so
every aged start costs the lookup port one to four cycles whenever the head is for that
bank. With every cycle counted, relocations that lost the host update's contests while a
burst of lookups took the other free cycles reached 32 in nearly half of the workload
windows, and 28 of 64 seeds measured 998 or 999 lookups per 1,000 cycles (commit
``c32c13f``, run record Workload update rate). The wait count of an operation clears in the
cycle it starts, so an operation that starts in the cycle its wait reaches 32 leaves no flag set
(``make model-pipeline_order``). This keeps a firmware loop that polls one bank from
starving its updates. The choice between a host update and a relocation sits in one block
(``gc_wins``), and the GC queue's occupancy ``gq_count`` is kept beside it for the change
described in the section Relocation priority.

BIST compare
~~~~~~~~~~~~

While ``bist_mode`` is 1, both ways take the BIST commands through ``A_BIST_EN`` and their
BIST pins. While ``bist_mode`` or ``mem_hold`` is 1, no functional operation starts and
``A_MEN`` is 0. A BIST read in cycle k (``men``, ``ren`` and address bit 8 clear) reaches the
read register at the end of k+1, is compared in k+2 with the ``bist_din`` of cycle k, which
the bank holds for two cycles, and a mismatch pulses the way's fail bit in k+3. The cache
macros compare their read registers in the same cycle and register their fail pulses beside
the macros, so every fail bit rises in the sequencer in k+4. Until commit ``01eadfa`` the
banks compared the macros' data pins directly, one cycle earlier, and the cache's compare ran
straight into the sequencer's sticky flags: sign-off of route-09 found -0.724 ns on that path,
and the flow's worst path of route-09a ran from a way's data pins through the compare.

Lookup pipeline
---------------

A lookup takes a fixed path from acceptance to response. Cycle *t* is the cycle in which
the request is accepted, and T = *t* + 2.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Cycle
     - Work
   * - t
     - The request enters the two-entry skid buffer (``lkp_req_ready`` comes from a flop)
   * - t+1
     - Bank, set and tag are computed, the tag is compared with the 16 segment tags, and
       the announce register is loaded
   * - t+2 (T)
     - ``lk_valid[bank]`` and ``lk_lpn`` go to the bank, ``cl_valid``, ``cl_slot`` and
       ``cl_word`` to the cache on a slot hit, ``search_lpn`` to the ingress and every
       bank, the search results are registered, and the bank starts no writing operation
       (it would write in t+4)
   * - t+3
     - The cache macro starts no check op (it would write in t+5)
   * - t+4
     - Bank A
   * - t+5
     - Bank R, cache A
   * - t+6
     - Bank C, result registered, cache R, data registered at the macro
   * - t+7
     - Merge of the search, log and cache results into the response register
   * - t+8
     - ``lkp_rsp_valid`` with the response

The merge takes the first of these that hits: the ingress search, a bank search (any
bank), the log result, and the cache word (bits [31:0] for an even LPN, [63:32] for an
odd one). Otherwise the result is MISS with PPN 0. The ingress search finds the youngest
host update to ``search_lpn`` in the host skid buffer or the dispatch register, and each
bank's search finds the youngest one in its host queue. Both searches are combinational in
T, so an update that moves from the dispatch register to a host queue in that cycle is
seen on one side or the other.

A request whose bank has ``lk_block`` high, or whose cache macro (``word[1:0]``) has
``cl_block`` high, waits in the skid head, unannounced, until both are low. Requests stay in
order, so a held request holds those behind it. The response FIFO covers every request
between acceptance and the FIFO's output, so nothing is lost while ``lkp_rsp_ready`` is low,
and with ``lkp_rsp_ready`` high and no block a request is accepted every cycle.

Drain, check queue and segment cache
------------------------------------

Drain
~~~~~

The drain unit holds a one-set buffer and a two-entry check queue for each bank, one
operation register for each cache macro, a miss register, and the segment tags and slot
states. It moves every log entry whose segment is VALID into the cache and passes over the
others, so that a load never holds up entries of resident segments. A way whose segment is
absent asks for a load and stays in the log for a later pass of the bank's scan. Only a set
that a host update waits for is held until one of its ways has merged.

Every way of a set buffer and every check entry keeps a 16-bit vector of tag equality with
the 16 slot tags (``set_equal_q``, ``check_equal_q``). The vector is computed once, in the
compare stage, and is kept exact afterwards. When slot *s* takes a new tag in M, bit *s* is
cleared in every vector, which is exact for every entry whose segment was present, and every
source with an absent way or entry is marked not known and is compared again, which finds
the entries of the new tag. Slot tags change only at a replacement, so the pick cycle needs
no tag compare. An INVALID
slot keeps its last tag, so a vector can have a bit set on it beside the bit of the slot
that now holds the segment. Every use of a vector is therefore taken with the slot states:
an entry is said to hit a slot in a state when its vector and that state have a common
slot, and to be absent when its vector has no common slot with the slots that are not
INVALID. The slot number of a hit is encoded from the vector ANDed with the VALID slots.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Register
     - Contents
   * - set buffer, per bank
     - ``set_valid_q``, set index, ``set_wait_q`` (the read was for a waiting host update),
       and per way: valid, tag, PPN, equality vector, macro, hit flag and slot, and the flags
       known (classified), issued, merged, skipped, parked and claimed (in the miss register)
   * - check entry, two per bank
     - valid, LPN, expected and new PPN, equality vector, and the flags known, younger
       (the other entry of the bank is older), stale, resolved, commit, parked and claimed
   * - operation register, per macro
     - valid, check, bank, way or check entry, slot, row and half
   * - classifier
     - valid, source (one of eight) and check entry of the source held between S and K
   * - miss register
     - valid, source (bank, check or set, way or entry), tag and equality vector
   * - victim
     - the round-robin choice of tiers 1 to 3 and of tiers 4 to 6, each with its dirty flag,
       and the limit on loads requested ahead, registered every cycle for M
   * - check stages R and C
     - valid, bank, entry and slot of the one check op in each stage

Drain pipeline
~~~~~~~~~~~~~~

A set leaves the bank's C stage in cycle *c* and follows these stages. A check entry pushed
in cycle *c* follows the same stages from S on.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Cycle
     - Work
   * - *c*
     - ``dr_valid``, set, ways and ``dr_wait`` are written into the set buffer at the end of
       the cycle.
   * - S, *c* + 1 or later
     - The select stage takes one source that is not known, round robin over the four set
       buffers and the four check queues, and registers it (``classify_valid_q``,
       ``classify_source_q``, and ``classify_entry_q`` for a check entry). It takes a new
       source when it is empty or its source is compared in that cycle, and never the source
       that it holds.
   * - K, S + 1 or later
     - The compare stage compares the registered source's tags (both ways of a set, or one
       check entry, read from the buffer in this cycle) with the 16 slot tags. The vectors,
       the known flags and, for a set, the macro of each way (``set_macro_q``) are written at
       the end of K, and the source's hit flags are cleared. K holds its source while the
       miss register is full, because a replacement in M rewrites a slot tag. A check entry
       that leaves and is pushed again before K is compared with its new LPN, and a push in
       the K cycle itself clears the known flag that K sets.
   * - K + 1
     - The hit flag and the slot number (``set_hit_q``, ``set_slot_q``, ``check_hit_q``,
       ``check_slot_q``) are registered from the new vector and the VALID slots, as in every
       cycle.
   * - P, K + 2 or later
     - A way or check entry is ready when it is known, its hit flag is set, it is not issued
       and its macro's operation register is empty (``op_valid_q`` low). The pick grants one
       source, as described below, and writes the operation registers of its ready ways at
       the end of P. In the same cycle a known way that hits a LOADING or EVICTING slot is
       marked skipped, and one absent entry is chosen for the miss register. No pick is made
       while the miss register is full, nor in the cycle after a replacement or tag clear, in
       which a registered hit flag may still name a slot that has left VALID.
   * - A, P + 1 or later
     - The cache takes the operation (``op_ready``), and a merge writes its half in this
       cycle and sets the way's merged flag.
   * - A + 1 or later
     - The set completes in the first cycle in which each of its valid ways is merged or
       skipped and no way is in the miss register. With a merged way it loads the clear
       register at the end of that cycle, when the register is free, and with none it frees
       the set buffer at once. Completion reads the merged flags alone, so ``op_ready`` does
       not reach the clear register.
   * - clear + 1
     - The bank takes the compare-and-clear (``clr_ready``) with the merged ways alone in
       ``clr_way_mask``, and the set buffer is freed at the end of the cycle.

The operation register is refilled only after it has emptied, so ``op_ready`` does not
enter the pick and an operation register serves a macro at most every second cycle. The
pick grants one source a cycle, round robin over the banks. Sets go first, because a host
update may wait for one, but a check that has been passed over three times goes next. When
both ways of a set need one macro, the second waits for a later pick. A merge writes the PPN
into half ``lpn[0]`` of word ``lpn[7:1]``, in macro ``lpn[2:1]``. The drain writes the cache
before it clears the log, so an entry is never absent from both. One compare-and-clear is
outstanding at a time, and the banks are served round robin.

A set read for a waiting host update (``set_wait_q``) skips no way until another way of the
set has merged. Its ways that hit a LOADING or EVICTING slot wait for the slot to become VALID.
An absent way of such a set is no miss candidate of any class while another valid way of the
set hits a slot that is not INVALID or has merged, because that way will merge, or has merged,
without a load. Only when
every valid way of the set is absent does a way go through the miss register, where it takes a
victim or is parked. Once another way has merged, every open way of the set that does not hit
a VALID slot is skipped in the next cycle, absent and parked ways included, so the set
completes with no victim taken and no load requested for it, and the host update is started
again. A wait holds the host stream of every bank (section Widest spread), so a set must not
wait for a load that it does not need.

The release takes no register. In each way of each bank the drain adds two terms:

* ``way_candidate`` is cleared while ``set_wait_q`` is set and the other way is valid and
  hits a slot that is not INVALID or has merged (``way_partner_merges``);
* ``way_skip`` is set for an open way whose other way has merged (``way_may_skip``) when it
  hits a LOADING or EVICTING slot, as before, or when its set waits and it does not hit a
  VALID slot.

No way of a waiting set is parked while its other way hits a VALID slot. The way entered the
miss register only while every valid way of its set was absent, a slot becomes VALID only at
an ``ld_done``, and every ``ld_done`` clears the parked flags. A merge of the other way
therefore never finds a parked way, and a skip term for parked ways is not needed.

After the merge in cycle *A*, the other way is skipped at the end of *A* + 1 and the set
completes in *A* + 2, unless a way is still in the miss register.

The bank takes the clear in *A* + 3 and starts it in *A* + 4, and the host update starts in the
cycle after the clear's C and is written in its own C in *A* + 9. The clear register serves the
banks round robin. Each of the other three banks can put one clear ahead, which holds the
register for two cycles, so three clears move the update's C to *A* + 15. A relocation of the
bank can reserve the cycle of the clear's or the update's A for its own C, and the bank's next
relocation starts five cycles later at the earliest. In the ECO revision a relocation can also win
the update's contest at the threshold (section Relocation priority). The update is therefore
written by *A* + 16 in the base and by *A* + 17 in the ECO revision. This leaves out lookups
announced to the bank and a replacement for another source in *A* to *A* + 2, which marks the set
not known and adds its S and K. The merge is not visible at the ports, so the testbench counts
from the step of ``stat_load_count`` for the load of the merged way's segment. The step comes in
*L* + 1 for an ``ld_done`` in *L*, and the merge in *L* + 3. The update's entry reaches
``stat_log_entries`` three cycles after its C, in *L* + 15, so with no other clear and no
relocation in the bank the test allows 14 cycles from the step.

The RTL of commit ``d7dc0f1`` (release 1.1) does not release waiting sets. It makes every
absent way of a waiting set a miss candidate, which replaces a segment for a set that needs
none, and it skips only the ways that hit a LOADING or EVICTING slot, so a parked way holds
its set, and the host stream, until the next ``ld_done`` or ``wb_done``. An earlier sketch of
the release skipped ``way_moving || set_parked_q`` and removed the absent way only from the
candidates of waiting sets. Its skip term for parked ways never fires, and once the other way
had merged the absent way joined the lowest class of candidates, took a victim and requested
a load that no entry needed. Release 1.2 makes the change as above (section RTL freeze).

Misses and loads
~~~~~~~~~~~~~~~~

An entry is a miss candidate when it is known, absent, not parked and not claimed, and a way of
a waiting set only while no other valid way of its set hits a slot that is not INVALID or has
merged (section Drain pipeline). The miss
register takes one candidate in a cycle in which it is empty, check entries first, then the
ways of waiting sets, then other ways, the lowest bank first. It decides in the next cycle
(M), in which nothing is picked or compared, so no other tag changes meanwhile.

The victim is chosen in two steps. In every cycle, and so in the cycle in which the miss
register is loaded, the round-robin choice within the first of tiers 1 to 3 that has a slot
and the one within the first of tiers 4 to 6 are registered (``swept_victim_q``,
``other_victim_q``, each with its dirty flag), together with the limit on loads requested
ahead. M takes the first of the two that holds a slot and that the miss entry may use, and
drops it when a pick or a write-back request of the cycle before has taken it, in which case
no victim is found. Nothing else can change a registered victim's eligibility in that cycle:
an INVALID slot becomes LOADING only in M, a merge or a committing check op works on a slot
that was busy already, and a load or write-back that ends only adds slots, which the next
miss sees.

In M the entry is absent when its copied vector has no common slot with the slots that are
not INVALID. When it is absent and a victim is found, the victim is replaced. A victim that
is INVALID or clean becomes LOADING and takes the miss tag, bit *s* is cleared in every
vector, and the sources with an absent way or entry are compared again. A dirty victim becomes EVICTING and keeps its tag. A way of a set that is not
waiting is then marked skipped, whatever the outcome. A check entry or a way of a waiting
set is parked when it found no victim while a load or write-back is outstanding, or when its
victim was dirty. Parked flags clear on every ``ld_done`` and ``wb_done``, and the entry is
then a candidate again. A done pulse in the M cycle wins over the park, so an entry whose
only outstanding transfer ends in M is tried again rather than parked with nothing left to
wake it. A candidate that found no victim with nothing outstanding is tried again, because
only an operation in flight held it up. An assertion checks that no entry is parked while
no load or write-back is outstanding.

Load requests are started from the slot states, one at a time, so every replacement leads
to a load request as soon as the link takes it. The segment engine serves the requests in
acceptance order, so a load that a relocation or a host update needs queues behind every
load requested before it. A way of a set that is not waiting therefore takes a victim only
while fewer than three slots are LOADING and no check entry or way of a waiting set is
parked. In M it is otherwise given no victim and is skipped. A demand load then waits
behind three loads at most, about 450 cycles, where it could wait behind 15 (about 2,400
cycles) with loads requested for every skipped way. Three outstanding loads keep the load
stream busy when the DMA answers within about one load's transfer time (151 cycles).

The drain and the cache are connected by these signals. All of them come from the drain
except ``op_ready`` and ``chk_match``.

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Signal
     - Bits
     - Meaning
   * - ``op_valid[m]``
     - 1
     - The operation register of macro *m* holds a merge or a check op
   * - ``op_ready[m]``
     - 1
     - The cache takes the operation of macro *m* in this cycle, which is its A cycle
   * - ``op_address[m]``
     - 9
     - Slot and row of the word, ``{slot, lpn[7:3]}``
   * - ``op_half[m]``
     - 1
     - Half of the word, ``lpn[0]``
   * - ``op_check[m]``
     - 1
     - 1 for a check op, 0 for a merge
   * - ``op_new[m]``
     - 32
     - PPN that a merge writes
   * - ``check_new``, ``check_expected``
     - 32 each
     - New and expected PPN of the check op that is in its C cycle
   * - ``chk_cancel``
     - 1
     - The check op in its C cycle must not write
   * - ``chk_match``
     - 1
     - In the check op's C cycle, high when the half equals ``check_expected`` and
       ``chk_cancel`` is low, which is when the new PPN is written

Two signals from each bank serve the drain alone. ``dr_wait`` comes with ``dr_valid`` and
is high when the read was started for a waiting host update. ``dr_pass`` is a registered
pulse when the bank's scan pointer wraps from set 255 to set 0, and it is held high in
every cycle in which the bank runs no scan and no host update waits, because such a bank
holds nothing that the drain would take. The bank scans while it holds more entries than
DRAIN_WATERMARK, or while FLUSH is 1 and entries remain, so a bank that FLUSH has emptied
holds ``dr_pass`` high too. Otherwise a flush with one bank empty would leave no slot
swept, and the skipped ways of the other banks would find no victim.

Check queue
~~~~~~~~~~~

Relocations whose LPN was absent from the log wait in their bank's check queue. The queue
is a pool of two entries, and an entry is pushed into the free one, entry 0 first, with its
younger flag set when the other entry is valid, and its after flag set when the other entry
also holds the same LPN. Both flags of the remaining entry clear when the other entry
leaves, also in the cycle of a push, so two entries never both wait for each other. Entries
are served in any order: an entry whose segment is VALID is picked while the other waits
for a load. An entry whose after flag is set is not picked, so relocations of one LPN
compare in acceptance order. At most one check op of each bank is between its pick and its result,
and check ops of different banks can be in flight together.

A check op is picked like a set and goes to the operation register of its macro. In its C
cycle the drain drives ``check_new``, ``check_expected`` and ``chk_cancel`` from registers
loaded in R from the entry, and the cancel register also takes a matching broadcast of the
R cycle. The cache answers on ``chk_match`` in the same cycle, and the result
goes out as COMMIT or STALE. When the segment is absent, the entry asks for a load through
the miss register.

A host update to the same LPN that is written into the log after a relocation was pushed
makes that relocation stale. The drain sees such writes on the host write broadcast and
marks every matching entry of the bank, which then completes as STALE without a cache
operation. For a check op in flight, ``chk_cancel`` is high in its C cycle if a matching
broadcast came in any cycle from its push up to the cycle before that C, and the op then
writes nothing and reports STALE. The mark does not compare PPNs, so the relocation
completes STALE even when the host update wrote exactly the PPN that it expects, as the
interface specification, section Ordering rules, item 2, states (``make model-messages_order``).
A check op whose C comes in the cycle of the broadcast or earlier is ordered ahead of the
host update. It may commit, and the log keeps the update's mapping, which the drain merges
later (``make model-pipeline_order``).

An entry completes when it is resolved, when its result is in C, or when it is stale and
not in flight. One completion register is shared by the banks, round robin, and an older
entry of a bank goes first. The check credit of an entry returns to its bank
(``chk_credit_return``) when its completion has been accepted by the status unit.

Slot states
~~~~~~~~~~~

The 16 segment tags and slot states are flops in the drain unit. A slot is visible to
lookups (``seg_valid``) while it is VALID or EVICTING.

========  ======================================================================================
state     meaning
========  ======================================================================================
INVALID   holds no segment
LOADING   a load has been requested into the slot, and its data has not all been written
VALID     holds its segment, clean or dirty, and takes merges, check ops and lookups
EVICTING  dirty victim whose write-back is under way, visible to lookups, and no new operation starts on it
========  ======================================================================================

A merge or a committing check op marks its slot dirty. A load ends with ``ld_done`` and
leaves the slot VALID and clean. A round ends in the cycle in which every bank has given
``dr_pass`` since the round began, the pulses of that cycle included. A slot is swept once
three rounds have ended since its ``ld_done``. The last two of them give every bank two
pulses after the load, which guarantees one full pass of every bank's scan, so the log holds
no entry of the slot's segment that the drain could have merged. Each slot keeps its count
of round ends in two bits, cleared by ``ld_done``, and four flops hold the banks that have
passed in the current round.

A victim is chosen round robin in the first tier that has one:

1. INVALID slots
2. swept clean slots that have taken an operation since their load
3. swept dirty slots, while no slot is EVICTING
4. clean slots that have taken an operation since their load
5. dirty slots, while no slot is EVICTING (none at all if any dirty slot is held but none can go)
6. clean slots just loaded, which have taken no operation

A way of a set that is not waiting takes a victim from tiers 1 to 3 alone, so a skipped
entry never evicts a segment whose log entries have not been passed over. Check entries and
waiting sets take every tier, because a relocation or a host update is held until they
compare. A slot just loaded is taken only when no dirty slot is held, because the sources
that asked for it would otherwise lose it and load it again. A slot is never a victim while
an operation on it is in flight, while it is LOADING or EVICTING, or between its write-back
request and its ``wb_done``, whatever its state. Without the last rule a slot written back by
CLEAN could be reloaded with another segment, and a DMA reset that lost the acknowledgement
would send the write-back again with the new segment's data (``make model-messages_reset``).

An INVALID or clean victim leaves view at once and becomes LOADING. A dirty victim becomes
EVICTING and its write-back is requested. It becomes INVALID only on ``wb_done``, which the
segment engine gives once the DMA side has seen the write-back's TLAST beat accepted at the
port, and only then can a load be requested into it.

Load data is never written into a slot sooner than 8 cycles after the slot stopped being
visible, which covers a lookup that matched the old tag in *t* + 1 and reads the macro in
*t* + 5. The drain starts no load request within eight cycles of any slot leaving view, and
an assertion checks the rule at the request port. The count restarts from a register one
cycle after a slot leaves view, and no load starts in that cycle, which keeps the victim
choice out of the count. With load data let in one cycle after
the slot leaves view the pipeline model finds a lookup that returns foreign data, and with
two or three cycles it finds none, so the rule keeps a margin (``make model-pipeline_lookup``).
An entry that hits a LOADING or EVICTING slot is skipped or waits, so a segment is held in
one slot at most.

CLEAN writes back every dirty VALID slot once. The slot stays VALID and is marked clean
when its write-back request is accepted, and any later write marks it dirty again. The tag
clear after BIST makes every slot INVALID and empties the miss register.

Segment cache
~~~~~~~~~~~~~

Each of the four cache macros has its own port arbitration, read register and bypass
register. Its read data is registered at the end of R right at the macro. The bypass register
takes every write of the previous cycle with a mask of the halves written, and a read whose R
cycle meets a write to the same word takes those halves from the bypass in C. Merges and load
data are written in their A cycle. A check op reads in A and compares and writes in C. The
four macros share one compare stage, so at most one check op starts a cycle, an aged one
first, else the one of the lowest macro. A macro starts nothing in a lookup's read cycle or
in the C cycle of its own check op, so a write to a word between a check op's A and C falls
in its R cycle, where the bypass covers it.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Client
     - Rule
   * - Lookup read
     - Announced by ``cl_valid`` in T and read in T+3 exactly, with ``cl_res_data`` valid in
       T+5, bypass applied. No check op may start on that macro in T+1.
   * - Merge
     - Writes one half with the bit mask in the cycle the cache takes it. It needs no read
       and no reservation, and the other half of the word is left as it is.
   * - Check op
     - Reads in A. In C it writes ``check_new`` into the half only if the half equals
       ``check_expected`` and ``chk_cancel`` is low, and ``chk_match`` gives the outcome in
       that cycle. C is reserved whether or not it writes.
   * - Segment-engine read
     - Write-back data, read only. Data is valid two cycles after the grant, in grant order.
   * - Segment-engine write
     - Load data, whole words, write only.

At each macro a client that has waited 32 cycles goes first, and otherwise the operation
register comes before the segment-engine read, which comes before the segment-engine write.
A client that has waited 32 cycles raises ``cl_block`` of its macro (registered) until it has
started, and lookups to that macro are then held. The BIST compare works as in the banks,
with fail bits [3:0] for macros 0 to 3.

Segment engine
~~~~~~~~~~~~~~

The segment engine serves the drain's requests in acceptance order. A write-back reads the
slot's 128 words through the cache and sends the header and 128 data beats. A load request
sends its header beat, and load data from the DMA is written into the slot of the oldest
outstanding load, after which ``ld_done`` pulses. ``wb_done`` pulses only when the DMA side
has seen the write-back's TLAST beat accepted at the port. That acknowledgement crosses to
the core as a Gray count of completed write-backs. Headers and write-back data cross to the
DMA side in one asynchronous FIFO of 16 words, and load data crosses to the core in another.

Ordering rules
--------------

The rules are those of the interface specification, section Ordering rules, and are
numbered as there.

.. list-table::
   :header-rows: 1
   :widths: 5 27 68

   * - No.
     - Rule
     - How it is enforced
   * - 1
     - Host updates to one LPN in acceptance order, with coalescing
     - One dispatch register releases words in sequence order, and a bank's host queue is a
       FIFO with one host update in the pipeline at a time. The head is popped only after C
       wrote it, and the bypass register gives C the word written in the cycle before. A
       compare-and-clear clears only an entry that still holds the drained PPN, and the
       bank's next drain read waits until it has passed C.
   * - 2
     - A relocation after every older host update to its LPN, then compare
     - In-order dispatch puts every older word into its queue first. A relocation starts only
       when its bank's host queue holds no older host update to its LPN. It then compares
       in the log, or, when the LPN is absent, in the cache through the check queue. A host
       write after the push marks it stale, and ``chk_cancel`` stops the bank's check op in
       flight. A merge to the same word writes only its own half, and a merge written in a
       check op's R cycle reaches its C through the bypass.
   * - 3
     - A lookup sees every host update accepted in an earlier cycle and every COMMIT
       whose completion has left
     - The searches in T cover the skid buffer, the dispatch register and the host queues.
       The log read in T+2 cannot meet a write in that cycle, and C applies the bypass. The
       cache read in T+3 follows the log read, the drain writes the cache before it clears the
       log, EVICTING slots stay visible, and a slot is not refilled within 8 cycles of leaving
       view.
   * - 4
     - MISS for an LPN with no pending entry and no resident segment
     - Loads are requested only by the drain unit. A lookup never waits for a load.
   * - 5
     - One completion for each GC word
     - A relocation starts only with a completion-buffer slot and a check credit. Malformed
       GC words go to a completion buffer in the ingress, which accepts GC words only while
       that buffer has room. The status unit merges all completion sources.
   * - 6
     - ``seg_wb_`` order, and a write-back before a later load of the same segment
     - The segment engine sends requests in acceptance order. The drain requests a load
       into a dirty victim's slot only after that write-back's acknowledgement, and chooses
       no slot as a victim while its write-back is unacknowledged.

Two Murphi models check these rules at the smallest size at which requests collide, and
``make model`` runs them outside CI. The message model follows the messages between the
units, and a message that a state does not expect is an error. The pipeline model follows
one bank and one cache macro cycle by cycle, with the stalls and bypasses given above and no
others. Both check ownership, data, order and deadlock. The runs are ``model-messages_order``,
``model-messages_lookup``, ``model-messages_reset``, ``model-pipeline_order``,
``model-pipeline_lookup`` and ``model-pipeline_commit``, and every rule of this document that
a run decided names that run. Their sizes, run times and counterexamples are recorded with
the models, and the testbench has a directed test for each counterexample.

Clocks, resets and modes
------------------------

Clocks
~~~~~~

============  =================================  ===========================================
clock         uncertainty (hold, setup)          domain
============  =================================  ===========================================
``core_clk``  0.05 ns, 0.25 ns                   every unit but the DMA side of the segment engine
``dma_clk``   0.05 ns, 0.30 ns                   segment stream registers and the DMA side of both FIFOs
============  =================================  ===========================================

The periods are those of the interface specification, section Clocks and resets. No clock
is divided or generated inside the block.

Every crossing goes through ``mus_sync`` or is qualified by a synchronized signal:

* the Gray write pointers of both FIFOs, through three stages
* the Gray read pointers of both FIFOs, through two stages
* the reset requests and their acknowledgements between the domains, through two stages
* the Gray count of acknowledged write-backs, through three stages
* the FIFO words, which are written on one clock and read on the other through a multiplexer
  selected by the reader's pointer and qualified by the synchronized writer's pointer.

The first stage of each synchronizer has a ``set_max_delay -ignore_clock_latency`` of half a
core period (4.25 ns), and the FIFO words one of a core period (8.5 ns), each with no hold
check. The half period also bounds the skew between the bits of a Gray pointer. A reset
request set by the reset that tears a pointer is ordered against it by the check of section
Core reset alone. No clock groups and no blanket false paths are used.

Reset synchronizers
~~~~~~~~~~~~~~~~~~~

Each domain has its own reset pin. ``mus_reset_sync`` asserts its output asynchronously and
releases it through two flops. While ``scan_mode`` is 1 it passes the raw reset pin instead,
so that shifting through its flops never pulses a reset. Every flop with a reset uses the
synchronized reset of its own domain. Each domain learns of the other's reset only through
``mus_sync``.

Core reset alone
~~~~~~~~~~~~~~~~

The effect at the ports is given in the interface specification, section Resets. The core
side clears, and each bank then runs its sweep, which takes 256 cycles. The core reset's
assertion reaches the DMA side only through a synchronizer, never directly, so
``seg_ld_tready`` and the TLAST tracking stay under ``dma_rst_n`` alone. The DMA side then
closes an open write-back with a TLAST beat that has ``tuser[1]`` = 1, and beats after the cut
carry no meaning. It discards the rest of a load in progress and every load requested before
the reset and not yet returned. It knows how many by a count, kept in the DMA domain through
the core reset, of load requests accepted at the port less load TLAST beats received. A load
header that waits in the port register when the core reset comes keeps TVALID and is
counted when it is accepted, so its data is discarded too (``make model-messages_reset``).

Both FIFOs are cleared on both sides through synchronized reset requests. The write pointers
have no asynchronous reset and are cleared only while the reader is stopped, so a reset never
clears a pointer under its reader. Their write enables, the write-back FIFO's choice between a
header and a data word, and the enable of the acknowledge count come from flops that the
writer's reset clears at once, however. A reset that falls at a writing edge can therefore
leave the word and the binary pointer part old and part new, and the Gray pointer or count old
or new. The reader must learn of the reset before it can see such a pointer. The write
pointers and the acknowledge count cross in three stages and the reset requests in two, and
each first stage is bound to half a core period, so the request reaches the reader no later
than the pointer that left at its edge, and the reader stops before it takes the word. The
request may reach its first stage up to one reader edge after the pointer reaches its own,
because it has a stage less. This holds while

*G* + *S*\ :sub:`w` + *S*\ :sub:`r` + *W* <= *P*

where *G* is the latest arrival of the reset request at its first stage less the earliest
arrival of the reset at a flop of the writer's side of the segment engine, *S*\ :sub:`w` the
writer's clock skew between those flops and the Gray pointer's, *S*\ :sub:`r` the reader's
clock skew between the pointers' first stages and the request's, *W* the reader's setup
uncertainty plus 0.4 ns for the request's setup and the writer flop's recovery, and *P* the
reader's period (8.5 ns for the DMA reset, whose pointers the core reads, and 10 ns for the
core reset). ``make reset-order`` and ``make eco-reset-order`` measure each term on the
routed layouts, one corner a session, and fail on a negative margin; ``make signoff`` runs
both.
The entries stay until the other side has taken the reset request, and write-back
acknowledgements still in flight are dropped then. Each side starts its stream again two
cycles after the handshake ends, once the cleared pointers, a stage later, have arrived. The segment ports accept nothing new from the core until both sides
are out of reset. The core ports stay closed until the DMA side has taken the core reset,
which holds because the log sweep lasts far longer than the crossing.

DMA reset alone
~~~~~~~~~~~~~~~

The DMA side clears at once under its own reset. The core side keeps its list of outstanding
requests (write-backs not acknowledged and loads not completed) and waits for ``dma_up``, the
DMA side's release synchronized into the core. It then sends the unacknowledged write-backs
again, reading their slots again (the drain keeps them EVICTING or VALID), then the
unfinished loads, and only then any new request. Load data already written for an unfinished
load is overwritten. The host, GC and lookup ports go on throughout.

Modes
~~~~~

======  ======================================  ========================================
mode    case analysis                           clocks
======  ======================================  ========================================
func    ``scan_mode`` = 0, ``scan_en`` = 0      ``core_clk`` 8.5 ns, ``dma_clk`` 10.0 ns
scan    ``scan_mode`` = 1, ``scan_en`` free     both 40 ns (25 MHz shift)
======  ======================================  ========================================

In scan mode both shift and capture are timed. Scan flops replace the functional flops after
the floorplan, and the chains are stitched by location after a first global placement.
There are eight chains. Chains 0 to 6 hold the core-domain flops, balanced within 5% of each
other, and chain 7 holds every DMA-domain flop. No chain mixes clocks or ends on a
synchronizer's first stage. ``scan_en`` also drives the test enable of every clock gate, so the
gated arrays shift like the rest. ``scan_out`` is tied to 0 in the RTL and connected when the
chains are stitched.

BIST
~~~~

BIST is a mode change, because BIST patterns overwrite the log and the cache. Its effect at
the ports is given in the interface specification, section BIST mode. The port register of
``bist_en`` sets ``quiesce``, which clears ``core_enable``, and the ready flops of the core
ports follow. The sequencer then waits for a cycle in which every unit is idle. The drain is
idle only with no write-back requested or unacknowledged and no slot still marked by CLEAN,
and the segment engine only with no request outstanding. CLEAN and COUNTER_CLEAR act one
cycle after the ingress has released their word, through the configuration unit's pulses, so
the configuration unit counts as busy while a pulse is pending. A CLEAN taken up to the
edge at which the ports close thus marks its slots before the sequencer can find every unit
idle, and its write-backs are taken before ``bist_ready`` rises. The macros' enables are then held low for one cycle (``mem_hold``), after which
``bist_mode`` sets ``A_BIST_EN`` on every macro and ``bist_ready`` rises. The BIST port commands are registered at the port,
and the registers are held at 0 outside BIST and around each ``A_BIST_EN`` edge. When
``bist_en`` falls, ``bist_ready`` and ``bist_mode`` fall, the enables are held low for one more
cycle, and the sweep and the tag clear run as after a core reset. ``bist_fail`` clears when
``bist_en`` rises.

Floorplan
---------

Sizes
~~~~~

==========================  ======  ====================  ==============
macro                       count   size                  area
==========================  ======  ====================  ==============
256x64 (log ways)           8       784.48 x 118.78 um    93,181 um2
512x64 (segment cache)      4       784.48 x 191.34 um    150,102 um2
all macros                  12                            1,345,854 um2
==========================  ======  ====================  ==============

The cells take about 0.68 mm2 before scan, which is the estimate for about 31,000 cells.
Scan replaces about 9,000 flops, and each scan flop adds 14.5 um2 (``sg13g2_dfrbpq_1`` at
49.0 um2 against ``sg13g2_sdfrbpq_1`` at 63.5 um2), so the cells take about 0.81 mm2 with
scan. Utilization is counted on the placed netlist with its scan flops and macros, before
the clock tree and repair. At 52% the core is (0.811 + 1.346) / 0.52 = 4.148 mm2, and a
rectangle of 1.5:1 is 2,494 um wide and 1,663 um high.

As built, the cells far exceed that estimate. Synthesis of the RTL of run place-07 (commit
d5d8d8b) gave 52,435 cells with 14,255 flops, and the drain change of commit d7061f1 brought
it to 55,226 cells with 14,177 flops, against about 9,000 flops in the estimate. Most of the
flops are storage, and each array of them also needs its read multiplexers. In synthesis of
commit 050de23 the GC queues hold 3,456 flops, the host queues 1,216, the completion buffers
488, the words of the two asynchronous FIFOs 1,104, and the drain's set buffers and check
queues about 1,180. Scan replaces every flop.

The floorplan counts the cells with their scan flops and without the buffers of synthesis.
The frozen RTL (commit ``01eadfa``) takes 1.282 mm2, so at 52% the core is
(1.282 + 1.346) / 0.52 = 5.054 mm2, which at 1.5:1 on the rows of 3.78 um comes out
2,753.28 um wide and 1,837.08 um high (5.058 mm2, 51.9% at the start). This outline is
fixed from the freeze on, with a die of 2,773.44 x 1,859.76 um, and later RTL keeps it
(section RTL freeze). The macros, channels and pin edges keep their planned sizes, so the
extra area goes to the three strips, which come out 29% wider than planned (section
Columns). Placement of the frozen RTL, with its port, scan enable and repair buffers, fills
54.3% of the core (route-14).

The RTL of commit ``d7dc0f1``, with the drain changed after the freeze, takes 1.347 mm2 at
the start. In the fixed core 52% leaves 1.284 mm2 for the cells beside the macros, so this netlist starts
63,000 um2 (1.25 points) over the plan, at 53.2%, and placement brings it to 55.6%
(route-16). Because the outline may not grow, the placed design is held to 51.5% to 56.5%
of the core:

- at least the planned 52% less half a point, below which logic is missing against the
  frozen RTL,
- at most 3 points over the planned 52% for the buffers that placement adds (2.4 points on
  both netlists), and 1.5 points more for the RTL after freeze. One point of the core is
  50,580 um2, so the 1.5 points leave about 12,800 um2 (about 570 cells of 22.5 um2) for
  later changes.

Columns
~~~~~~~

Data flows from west to east, and the core is divided into five columns.

=================  ==========  ===============  =====================================================================
column             planned     fixed core       contents
=================  ==========  ===============  =====================================================================
west strip         470 um      607.8 um         ingress, configuration, the bank queues
bank column        804.5 um    804.5 um         four bank pairs, each with its channel
spine              280 um      361.9 um         lookup unit at the north end, drain unit in the middle, status and BIST at the south end
cache column       804.5 um    804.5 um         two cache pairs, each with its channel
east strip         135 um      174.6 um         DMA side of the segment engine
=================  ==========  ===============  =====================================================================

The widths add up to the core width. A macro column is the macro width with a halo of
10 um on each side. The floorplan keeps the macro columns and scales the three strips by one
factor so that they fill the rest of the core width: (2,753.28 - 2 x 804.48) / 885 = 1.293
on the fixed core. The west strip holds the queue and skid flops (5,296 after scan at
63.5 um2) with their read multiplexers, about 391,000 um2 in 470 x 1,663 um, so it starts
near 50% density.

The drain after the freeze keeps this split. It has 2,514 registers against 1,961 in the
frozen RTL, and placement puts them in the spine (1,206), in the cache column's bands below
and above the cache pairs (478), in the west strip, where the check queue's LPN and data
words and the completion registers sit near the banks' pushes and the ``gc_done_*`` pins
(586), and in the bank channels (244). Placed, the spine is 48% full, the west strip 50%, the cache
column 31% and the east strip 35% (rows counted without macros and halos), and the fullest
channel mouth is 44.0%. The first global route leaves 6 gcell edges short of tracks, and
after its repair rounds 60, of which 58 carry one wire each into a pin edge of bank 0 or
bank 1 and two lie one track over at bank 0's east mouth. Detailed routing then ends with no
violation, so no column is widened (route-16).

Each bank is a face-to-face pair. Way 0 is placed mirrored (MX) with its pins up, and way 1
above it unmirrored with its pins down, across a channel of 120 um (110 to 130 um allowed).
The channel holds the bank's read registers, compare-and-swap logic, bypass register and
arbiter, and measures 784.5 x 120 um, about 94,100 um2. Both ways have bit *k* at the same
x, so the datapath is bit-sliced under the pins, and the tag compare sits at the middle near
the address pins. A pair is 2 x 118.78 + 120 = 357.6 um high. The pairs are stacked with
20 um gaps, bank 0 at the south, so the column is 4 x 357.6 + 3 x 20 = 1,490 um high. The
bank queues reach their channel from its west mouth, and the lookup and drain units from its
east mouth.

The cache column holds two pairs of 512x64 macros in the same arrangement. The plan gave
them 100 um channels (about 78,400 um2 each), a pair 2 x 191.34 + 100 = 482.7 um high and
a column of two pairs 985 um high, placed at mid-height beside the drain unit. As built the
cache channels are 160 um high, so a pair is 542.7 um and the column 1,105 um high. About
400 nets cross each cache channel's west mouth, where 100 um carry 474 horizontal tracks on
Metal3 and Metal5: the RTL of commit ``ab250e1`` left 8,494 violations after 49 minutes of
detailed routing in 100 um channels (route-08), while both 140 um (route-09a) and 160 um
(route-09) routed with none, and 160 um left the flow 0.1 ns more setup slack. The column
still fits the core's height with room to spare.

Macro positions snap to the 3.78 um rows. In place-07 the bank channels are therefore
119.36 um high and the gaps between bank pairs 21.08 um, so the bank column is 1,490.9 um
high, and the cache channels were 99.72 um high (160.2 um in route-13).

The macros block Metal1 to Metal4, so no signal crosses a macro column vertically, and
only Metal5 crosses it horizontally. Signals run in the channels and the gaps between
pairs.

With five or six banks the extra pairs stack in the cache column above the cache pairs. At
six banks that column is 985 + 20 + 2 x 357.6 + 20 = 1,740 um high. The core at six banks is
at least 1,801 um high (the same cell area with two more pairs of macros), so it fits.

Placement rules
~~~~~~~~~~~~~~~

Every macro keeps a halo of 10 um. No channel mouth is filled above 45% density, and at
least 30% of the area around each bank arbiter is left free for the relocation-priority
change. The read outputs of the cache macros are registered within a few tens of microns of
their pins, because their read path leaves little time (section Timing budgets).

As built, the density limits are placement blockages that serve global placement alone,
because the legalizer treats a partial blockage as a full one. After legalization the
fullest channel mouth is 36.5% full and the fullest arbiter area 47.1% in route-25 (run
record Channel mouth limits). A step before global placement puts every read register of the log
and cache macros on a free site in the three rows beside its pin, and the farthest one lies
38 um from its pin in place-05.

Pins
~~~~

Pins sit in bit order, grouped by interface. The west and east edges use Metal3 and the
north and south edges Metal2.

=====  ================================================================  ====  =============================
edge   ports                                                             pins  placement
=====  ================================================================  ====  =============================
west   ``host_*``, ``gc_*`` (with ``gc_done_*``)                         228   level with the bank column
north  ``lkp_req_*``, ``lkp_rsp_*``                                      78    above the spine's lookup unit
east   ``seg_ld_*``, ``seg_wb_*``, ``dma_clk``, ``dma_rst_n``            138   level with the segment engine
south  ``bist_*``, ``stat_*``, ``scan_*``, ``core_clk``, ``core_rst_n``  292   ``core_clk`` below the spine
=====  ================================================================  ====  =============================

The 228 west pins over the 1,490 um of the bank column leave a pitch of 6.5 um.

Power grid
----------

Signals route on Metal1 to Metal5. The grid uses Metal1 followpins on the cell rows,
horizontal Metal5 straps and vertical TopMetal1 straps, and the supply pins (VDD and VSS)
are the TopMetal1 straps. TopMetal2 is left free for the chip. Each macro's ``VDD!``,
``VDDARRAY!`` and ``VSS!`` pins are vertical Metal4 stripes at a pitch of 11.24 um, and Metal5
straps run across every macro to connect them. ``VDD!`` and ``VDDARRAY!`` both connect to VDD.

The stripes do not span the whole macro. ``VSS!`` runs the full height, but 64 of the 68
``VDD!`` stripes end 38.8 um from the pin edge, and ``VDDARRAY!`` starts 45.5 um from it.
Each macro therefore needs a VDD strap over the band next to its pin edge and another over
the array band beyond 45.5 um, besides its VSS straps. In a mirrored way the pin edge is at
the top.

The static drop is at most 3% of the supply on each rail, 36 mV at the typical 1.2 V,
measured from the TopMetal1 pins. The block is one level, so the whole 3% is its own.

The grid as built has these layers, with one change to how they are joined. The rows carry
Metal1 rails 0.44 um wide, which are fed straight from the TopMetal1 straps by stacked vias.
The TopMetal1 straps are 3.6 um wide, with one VDD and one VSS strap in every 60 um, 30 um
apart. The Metal5 straps over the rows are 1.6 um wide and lie in the middle of a row. Each
net has one every 32 rows (120.96 um), so a VDD or a VSS strap comes every 60.48 um, and they
are joined to TopMetal1 alone, not to the rails. Over each macro and its halo the row straps give way to the macro's own Metal5
straps, 2.0 um wide, with a VDD and a VSS strap in every 20 um, which join the macro's Metal4
stripes to TopMetal1.

In the first grid (run grid-01) the grid generator left the rails beside each Metal5 strap
unjoined, because a strap of the other net over or beside a rail leaves no room for the
rail's via stack to TopMetal1. Joining the rails to Metal5 directly lays vias along the
whole length of every strap, which closes Metal2 to Metal4 to vertical routes there. A strap
in the middle of a row lets the stacks pass 0.7 um beside it (run grid-02). With a strap of
each net every 16 rows the straps took so many Metal5 tracks that the global route crowded
211 gcell edges against 85 without straps, and at 32 rows the crowding is as without straps
(runs route-04 and route-06). The static drop has not been computed, so
whether the grid meets the 3% limit is open.

Clock tree
----------

The core tree reaches every flop of the core domain (about 9,000 planned, 13,471 as built)
and 12 macros, whose ``A_CLK`` and ``A_BIST_CLK`` share one net. ``core_clk`` enters on the
south edge below the spine, near the middle of the die. A trunk runs north along the spine,
with branches west and east along the channels and the gaps between pairs, and no trunk
crosses a macro column. The farthest sinks, at the north corners of the west strip, lie about
3.1 mm of route from the pin. The DMA tree is local to the east strip.

Insertion delay is at most 3.0 ns in each domain at the slow corner, from the clock port to
every sink, macros included, so that it matches the FTL processor and the flash channel
blocks. The macro clock pins and their read registers are balanced on the same branch, so
that the read paths lose no time to skew. Leaves near the configuration registers and the
bank arbiters are built with 7 sinks or fewer, so that the relocation-priority change can
add a flop to each within the kit's fanout limit of 8.

The tree as built follows this outline. A chain of ``sg13g2_buf_16`` repeaters, at most 800 um
apart, runs from the ``core_clk`` pin north along the middle of the spine to a hub at
mid-height. Each branch level hangs on the hub's wire through a buffer of its own, so that
no level waits for another. The branch levels are the channels of a column's pairs and the
bands below and above the column, six on the west side and four on the east side, and each
branch runs from the spine through its column to the strip beyond. A region is one of the
five columns at one branch level. Each region has a tap for its registers and another for
its clock gates, because the registers behind a gate come one gate and one subtree later. A
macro's clock pin and its read registers fall in the same region and hang on the same tap.

Before the taps are formed, every clock gate is placed at the centre of its registers' bounding
box. Placement leaves a gate beside its enable logic, while the 64 PPN registers of a GC entry
spread over up to 1.7 mm between the bank and the check queue, and a gate at one end of that
spread gave the latest sink of the block (3.109 ns routed, run route-18). The enable crosses
the distance instead, inside a core period.

The tree builder then adds the subtrees below every tap and every clock gate, with at most 8
sinks a leaf, each leaf at most 100 um across and aimed at 0.15 ns of slew at its sinks at
the slow corner, and a net still wider than 8 is cut in halves, each with a buffer. Without
the span and slew limits (route-09) some leaves reached sinks 737 um apart, and 23 clock pins
were over 150 ps at the typical corner. Every
register tap and every clock gate then gets ``sg13g2_buf_2`` buffers ahead of it until its
latest sink is within 0.06 ns of the latest sink of the tree. Every leaf that clocks a
configuration register or one of the arbiter registers that the relocation-priority change
touches (``gq_count``, the wait counts, ``lk_block`` and the R-stage flags of the host update
and the relocation) keeps at most 7 sinks: its farthest other sink moves to the nearest leaf
of the same tap with room within 150 um, or else to a leaf of its own, a copy of the leaf's
driver fed from the same net. Registers of the DMA domain that placement drew
west of the east strip are moved into it, so that the DMA tree stays in the strip. The DMA
tree is padded at its root like a clock gate, to the latency of the core tree. In scan mode
``scan_en`` is timed against both clocks, and with the DMA tree at 0.58 ns against 2.4 ns for
the core no arrival of ``scan_en`` met hold in both domains (run route-03). Setup and hold are
then repaired at the slow and fast corners with the tree propagated, hold with a margin of
0.1 ns.

The figures below are for run route-19, on the RTL of commit ``d7dc0f1`` with the flow of
``bd8be31``, from ``make check-tree`` and the report of the tree stage. They are at the slow
corner, with wires estimated from the placement. Sign-off of the routed layout read the latest
core sink at 2.672 ns and the mean port-register arrival at 2.429 ns.

=====================================  ======================================================
figure                                 as built
=====================================  ======================================================
``core_clk`` sinks                     14,439, the 12 macro clock pins among them
``core_clk`` insertion delay           2.018 to 2.323 ns
``core_clk`` port registers            mean arrival 2.257 ns, the farthest 0.165 ns from it
taps                                   39, latest sinks 2.228 to 2.323 ns after balancing
balance target                         2.280 ns, set by a clock gate of the done slots
buffers                                72 trunk and branch, 94 of split nets, 664 balancing
leaves                                 2,935, of which 798 have 8 sinks
leaves of the change's registers       42, the widest with 7 sinks
DMA registers moved into the strip     33
``dma_clk`` sinks                      706
``dma_clk`` insertion delay            2.254 to 2.263 ns
=====================================  ======================================================

Routing and closure
-------------------

Signals and clocks route on Metal2 to Metal5, with pin access on Metal1; nothing but the
grid lies on TopMetal1, and TopMetal2 stays empty. Global routing repairs slew, load and
setup on its routes in up to six rounds, each routing incrementally what the repair
touched, then hold with a margin of 0.1 ns, and puts antenna diodes where bridges will not
do. Nets longer than 1,000 um are cut. Detailed routing follows, and the repair on extracted
wires takes up to four rounds of slew and load (with 20% in hand), setup (to a margin of
0.5 ns) and hold, each routed and extracted again.

The flow reads the extracted wires as sign-off does. Extraction is at the rules' nominal
corner, and each corner reads a copy of the SPEF whose capacitance unit carries sign-off's
factor, 1.12 at the slow corner and 0.88 at the fast one. Every via has the technology LEF's
resistance (20 ohm a cut on Via1 to Via4), which the platform's RC file had cut to a tenth.
The constraints are read again after the wires, so that the port budgets count from the
routed tree's mean arrival. On the layout of route-09 the flow had read -0.026 ns of setup
where sign-off read -0.724 ns; with the vias and the factor it read -0.759 ns.

The last stage before fill gives registers that still miss setup a later clock (useful
skew). In each of up to three rounds, every such register whose own paths keep 0.05 ns
after the added latency gets its clock through one more buffer (``sg13g2_buf_2``, about
0.15 ns, or ``sg13g2_buf_1``, about 0.08 ns, whichever its paths can give), shared by such
registers of one leaf; hold is repaired, and the changes are routed and extracted again.
The registers left out are listed in the stage's report with their figures.

Density fill
~~~~~~~~~~~~

The routed database holds filler cells but no metal or Activ fill. Fill is added when the
GDS is written, on the kit's filler datatype 22, so that the kit's density rules pass on the
block. The rules and their limits are:

=======================  ===========================================  ==============
rule                     what is measured                             limit
=======================  ===========================================  ==============
M1.j, M2.j to M5.j       Metal1 to Metal5 over the whole block        35% to 60%
M1Fil.h to M5Fil.h       Metal1 to Metal5 with fill, any 800 um       25% to 75%
                         square, stepped by 400 um
AFil.g, AFil.g1          Activ over the whole block                   35% to 55%
AFil.g2, AFil.g3         Activ, any 800 um square                     25% to 65%
TM1.c, TM1.d             TopMetal1 over the whole block               25% to 70%
TM2.c                    TopMetal2 over the whole block               at least 25%
=======================  ===========================================  ==============

The block puts nothing on TopMetal2, which belongs to the chip, so TM2.c is a rule of the
chip and stays open on the block. No fill lies within 5 um of the die edge or within 5 um of
a block pin on the pin's layer. On Metal1 to Metal4, which the macros use, fill keeps 1.0 um
from each macro's outline, because the macros draw metal up to their edge. Metal5 and
TopMetal1 are filled over the macros as well.

Metal fill is cut from a grid of square cells, and each piece of fill is the free part of one
cell, at least as wide as the kit's minimum. The block is divided into tiles of 8 by 8 cells.
A tile whose drawn metal is below its target takes pieces until it reaches the target or
runs out of room, in a dithered order so that the fill spreads over the tile. A macro inside
a tile is counted at 37%, the lowest density that the macros show on Metal1 to Metal4. A
tile first takes the pieces that keep 1.0 um from other metal of the layer, and only where
those fall short does it widen them, cell by cell, to the kit's minimum spacing of 0.42 um
(MFil.c). Opening the free part of a cell to the least width can still leave a step that is
narrower on the diagonal, or a slot between the keep-outs of neighbouring wires. Each such
fault is cut back by the fill spacing, on the kit's 5 nm grid, and the piece is opened again.
A piece that still holds a fault after three rounds is dropped.

===========  =======  ======  ===========  ===============  =========  ======
layer        cell     gap     least width  spacing          tile       target
===========  =======  ======  ===========  ===============  =========  ======
Metal1 to 5  5 um     0.6 um  1.0 um       1.0 or 0.42 um   44.8 um    45%
TopMetal1    10 um    3.0 um  5.0 um       4.9 um           104 um     35%
Activ        5 um     0.6 um  1.0 um       1.1 um           none       none
===========  =======  ======  ===========  ===============  =========  ======

The cell is the largest fill width that the kit allows (MFil.a2, TM1Fil.a1, AFil.a), and the
gap is at least the kit's fill spacing (0.42 um on Metal1 to Metal5 and Activ, 3.0 um on
TopMetal1). The target of 45% is set 10
points above the global minimum because tiles under dense logic cannot reach it. In a 200 um
square of dense logic (1,500 to 1,700 um by 1,000 to 1,200 um on route-18), Metal2 is drawn
at 24% and only 12.6% of the square lies 0.42 um or more from it. TopMetal1 carries only the straps, so every tile takes fill at the 4.9 um spacing of the
layout platform's fill settings.

Activ fill lies only outside every cell and macro, at 1.1 um (AFil.c) from the outline of
each cell, which covers the NWell overhang and the cell's Activ, GatPoly and contacts. Filler
cells count as cells, because the kit's filler cells already carry Activ at their lower edge
and on the top tap and GatPoly across their middle. No place inside them lies 1.1 um from
GatPoly and contacts. The room outside the cells, after the 1.1 um spacing and the edge
margin, is about 252,000 um2 (4.9% of the die), mostly in the macro halos and between the
rows and the die edge. The fill takes 3.9 points of it, which lifts Activ from 33.3% to
37.2%.

Note that the fill exists only in the GDS. The sign-off's extraction reads the routed
database, so the coupling between fill and signal wires is not in its timing. ``make
fill-timing`` extracts the fill with the routed database and times both, and the integration
notes, section Metal fill and timing, give what it costs. On Metal1 to
Metal4 most pieces are widened to the kit's minimum spacing, because the tiles under dense
logic cannot reach their target otherwise (run record of the metal fill).

Timing budgets
--------------

The design has one level, so flat timing across a hierarchy does not apply. The macro
figures below come from the kit's Liberty views of both macros, which exist for the slow
(1.08 V, 125 C), typical and fast corners, so they are not estimates on a typical-only
model. The macros' fast view is at -55 C while the cells' fast corner is at -40 C, so hold
figures at the macro pins at the fast corner are estimates. Logic delays in the tables are
estimates until the first placement.

At the slow corner a path has (8.5 - 0.25) / 1.05 = 7.86 ns before the 5% late derate. The
derates on the clock paths cost a further 5% of each branch that launch and capture do not
share.

Port budgets
~~~~~~~~~~~~

Every port is registered at the edge. The external delays count from the mean clock arrival
at the port registers, so the insertion delay does not eat the budget, and the registers
on port paths must stay within the sign-off limit of port skew around that mean.

==============================  =========  ===============  ==============================
ports                           clock      external delay   left inside (func)
==============================  =========  ===============  ==============================
``host_*``, ``gc_*``            core       3.8 ns           4.45 ns
``lkp_req_*``                   core       3.4 ns           4.85 ns
``lkp_rsp_*``                   core       4.2 ns           4.05 ns
``stat_*`` (outputs)            core       4.6 ns           3.65 ns
``bist_*`` and the other ports  core       3.4 ns           4.85 ns
``seg_*``                       dma        5.0 ns           4.70 ns
every port in scan mode         both       10 ns            29.7 ns
==============================  =========  ===============  ==============================

The inside figure is the period less the external delay and the setup uncertainty. The
minimum external delay is 0 everywhere. Inputs are driven by ``sg13g2_buf_2`` and outputs see
20 fF.

Compare-and-swap loop
~~~~~~~~~~~~~~~~~~~~~

The loop runs from the read registers and the bypass register, through the tag and PPN
compares, to the address, data, bit-mask and write-enable pins of both macros and back into
the bypass register.

====================================================================  ====
step                                                                  ns
====================================================================  ====
read register clock to output                                         0.45
tag and PPN compares of both ways and the bypass, and the way select  2.0
way select broadcast over 390 um to bits 0 and 63                     0.5
data, bit-mask and write-enable multiplexer                           0.3
``A_WEN`` setup (slow view, 0.11 ns clock slew, 0.35 ns data slew)    0.64
sum                                                                   3.9
margin in 7.86 ns                                                     4.0
====================================================================  ====

The margin covers the wires along the channel, the derate on the unshared clock path, and
the delay cells that hold requires on the same pins.

SRAM read paths
~~~~~~~~~~~~~~~

=============================================================  =======  =======
step                                                           256x64   512x64
=============================================================  =======  =======
``A_CLK`` to ``A_DOUT`` (slow view, 0.19 ns clock slew, 5 fF)  5.23 ns  6.48 ns
register setup                                                 0.2 ns   0.2 ns
left for wire and clock skew in 7.86 ns                        2.4 ns   1.2 ns
=============================================================  =======  =======

Across the slow view's table ``A_CLK`` to ``A_DOUT`` ranges from 5.04 to 5.46 ns and from
6.31 to 6.73 ns. The read outputs are therefore registered right at the pins with no logic
in front, and their clock is balanced with the macro's clock pin.

Hold at the macro inputs is long at the slow corner: up to 1.22 ns on ``A_DIN`` and ``A_BM``
and up to 1.38 ns on ``A_ADDR``, at the table's largest slews (0.48 and 0.64 ns in the fast
view). Delay cells are placed in the channels on the short paths into those pins, which the
channel height allows for.

Sizing and throughput
---------------------

Bank count
~~~~~~~~~~

``NUM_BANKS`` is set once, after a trial synthesis at 3, 4, 5 and 6 banks, to the value from
4 to 6 whose cell count is nearest 31,000, and it is never used to pad the design. Three
banks are excluded because updates sustain one per cycle per eight banks, which is 375 per
1,000 cycles at three banks, and because the busiest bank would need more than one slot a
cycle. With another bank count the update goal becomes 125 per 1,000 cycles per bank.

The trial (``make trial-banks``, run record bank_count.rst) gave 45,353, 52,294, 60,015 and
67,384 cells at 3, 4, 5 and 6 banks, each bank adding about 6,900 logic cells and 2,330
flops. Four banks give the count nearest 31,000, so ``NUM_BANKS`` is 4, although every count
lies far above the estimate (section Floorplan).

The hash takes a 4-bit value modulo ``NUM_BANKS``, so with three, five or six banks the
shares are uneven. Each update takes two slots of its bank's port (A and the reserved C),
each drained entry 1.5 slots (a drain read and a compare-and-clear that reads and writes,
for two entries), and each lookup one slot. At 0.5 updates and 1 lookup a cycle the busiest
bank carries its share times (1 + 0.5 x 3.5).

===========  ====================  ===================================
banks        busiest bank's share  its port load (slots a cycle)
===========  ====================  ===================================
3            6/16                  1.03
4            4/16                  0.69
5            4/16                  0.69
6            3/16                  0.52
===========  ====================  ===================================

Port budget per bank
~~~~~~~~~~~~~~~~~~~~

At four banks each bank takes a quarter of the traffic. Lookups use 1/4 = 0.25 slots a
cycle. Updates arrive at 0.5 / 4 = 0.125 a cycle and take two slots each, 0.25 slots. Each
update creates one entry at most, so entries arrive at 0.125 a cycle or less and cost
1.5 slots each, 0.19 slots. The port carries 0.69 slots a cycle in all and is free 31% of
the time.

Relocations that miss the log are compared in the cache. Each bank has one check op in
flight and two check credits, and the four banks share the cache's compare stage, which
starts one check op a cycle. In the workload run a check takes 8.9 cycles on average from
its push to the return of its credit (commit d7061f1), and the credit is taken in the
relocation's C cycle, one cycle before the push. Each bank can therefore pass about
2 / 10 = 0.2 relocations a cycle through the cache, more than its whole share of 0.125
updates a cycle.

The workload run measures the update and lookup rates over 16 consecutive segments
(0x08001 to 0x08010). With the RTL of commit aea693c it gives 750 updates and 1,000 lookups
per 1,000 cycles at its fixed seed, against a goal of 500 updates (run record Workload
update rate). These figures, and every rate of this section, are for consecutive segments,
over which the values of k of the bank hash (interface specification, section Address hash)
are about equally common. Any 16 consecutive segments give each value to 3 to 5 of them, and
the workload run's to 3, 5, 4 and 4. A spread with uneven values of k loads some sets more
than others, and can stay below 500.

Widest spread
~~~~~~~~~~~~~

When LPNs are spread over more segments than the cache holds, segments are replaced. A
replacement of a dirty segment moves 130 beats out on ``seg_wb_`` (a write-back of 129 beats
and a load request of one) and 128 beats in on ``seg_ld_``. The two streams run at once, so
the outbound stream sets the pace: 130 beats at 100 MHz take 1.30 us, which is 153 core
cycles. The link carries at most 6.5 replacements per 1,000 core cycles. This assumes that
the DMA takes write-back beats while it returns load data, and that each FIFO holds more
words than a pointer's round trip lasts DMA cycles. A word's write pointer crosses in three
reader cycles and its read pointer returns in two writer cycles, with the port and credit
registers at both ends, which comes to a little more than eight DMA cycles. The FIFOs
therefore hold 16 words. With eight, a write-back of 129 beats took 139 to 145 DMA cycles
and a load of 128 beats 131 to 133. A DMA that serializes them needs
258 beats, or 304 core cycles, for each replacement. A clean replacement needs the 128 load
beats alone, so loads never exceed about 6.6 per 1,000 cycles.

Host updates
^^^^^^^^^^^^

With LPNs spread uniformly over *S* consecutive segments, 16 of them resident, a host update
to an LPN that is not pending finds its set full with probability *f*\ :sup:`2`, where *f* is the
share of ways that hold entries. A bank scans only above DRAIN_WATERMARK (256 of 512 entries),
so *f* is at least 0.5. Updates coalesce with probability 8 *f* / *S* (the log's 2,048 *f*
entries over 256 *S* LPNs), so a share *p* = *f*\ :sup:`2` (1 - 8 *f* / *S*) of all host
updates finds its set full, about 0.19 at *f* = 0.5.

Such an update waits at the head of its host queue while the bank reads the set for it and
the drain frees a way. The queue holds four updates, the waiting one included, and the ingress
dispatches host words in acceptance order through its one register, so as soon as that
register holds one more update for the waiting bank the host stream stops for every bank.
A full set therefore holds the whole stream for most of its wait, whether or not the wait
needs the link. With host words offered in every cycle the block takes

*U* = 1 / (1 + *p* *h*)

host updates a cycle, where *h* is the number of cycles for which one full set holds the
stream.

A wait whose set has a way on a VALID or LOADING segment ends after the read, the drain's
select, compare and pick stages, the merge, the compare-and-clear and the update's own A, R
and C, about 20 cycles, of which the stream is held about 13. A wait whose ways are all on
absent segments needs a replacement first. The victim is usually dirty, so its write-back of
130 beats (153 cycles) comes before the load of 128 beats (151 cycles) into the freed slot,
and the load can queue behind three loads requested ahead. Such a wait lasts 300 to 450 cycles,
and the stream is held for nearly all of it. With *q* the share of full sets whose ways are
all absent and *T* = 350 cycles,

*h* = 13 (1 - *q*) + *T* *q*

*q* is at least ((*S* - 16) / *S*)\ :sup:`2`. The log holds more entries of absent segments
than that, because the scan merges the entries of resident segments and leaves the others.
At the rates below a bank's scan completes no pass in 10,000 cycles, so no slot is swept,
and the victims of waiting sets are segments whose entries are still in the log.

===========  =======  ========  ======  ================  ================  ================
segments     *p*      *q* at    *h*     derived *U*       release 1.3,      release 1.1,
                      least                               64 seeds          64 seeds
===========  =======  ========  ======  ================  ================  ================
16           0.19     0         13      0.29              --                --
18           0.19     0.012     17      0.23              --                --
21           0.20     0.057     32      0.13              0.12 to 0.17      0.051 to 0.106
                                                          (0.146)           (0.076)
42           0.23     0.38      142     0.030             0.023 to 0.046    0.022 to 0.047
                                                          (0.035)           (0.031)
===========  =======  ========  ======  ================  ================  ================

The measured rates come from ``make seed-rates`` over seeds 1 to 64, on the RTL of release 1.3
(the drain with the release of waiting sets, section Drain pipeline, run record Torn words at a
reset, section Rates) and of release 1.1 (commit ``d7dc0f1``, run record Release of waiting
sets), with means in parentheses. Release 1.2 gave 0.11 to 0.18 (0.148) at 21 segments and
0.024 to 0.049 (0.035) at 42. The derived column takes the least *q* with *T* = 350 cycles, so
it is an estimate and not a bound: the waits that need a load lasted about 310 cycles with the
release (run record Waits behind full sets), and with that *T* and the measured *p* of 0.185
the derivation gives 0.15 at 21 segments, which the means of releases 1.2 and 1.3 meet within
0.004. Without the release, a full set with one way
to merge and one absent way holds the stream for about 130 cycles in place of 13, which halves
the rate from 18 segments on. The rates at 16 and 18 segments were measured only with ``make
rate-probe`` at 4 seeds (0.34 and 0.26 with the release, 0.34 and 0.14 without).

A rate of 500 needs *p* *h* <= 1, so *h* <= 5 at *p* = 0.19. A wait with a way to merge
already holds the stream for about 13 cycles, so host updates alone stay below 500 at every
spread with DRAIN_WATERMARK at 256, at about 0.3 a cycle with the 16 cached segments and
about 0.13 at 21. The link is not what limits them: the spread runs carry 3.4 to 4.9 loads per
1,000 cycles, below its 6.5. An earlier form of this section bounded only the waits that need
a load, by the link's rate, and so derived 500 host updates per 1,000 cycles up to 21
segments. It left out that every wait stops the stream. A rate of 500 needs a smaller *p*, from
a lower fill, or a wait that stops only its own bank, from a dispatch register for each bank.
Neither is specified here.

The scan keeps up at these rates. A set takes about 10 cycles from read to read when it has a
way to merge (A, R and C of the read, classify, pick, merge, the clear register, and A, R and
C of the clear), about 7 when its ways are all skipped and 3 when it is empty. With
*r* = 16 / *S*, a set holds a way to merge with probability 1 - (1 - *f* *r*)\ :sup:`2` and
drains 2 *f* *r* entries on average, so the four banks drain 8 *f* *r* entries per mean set
time, 0.49 entries a cycle at 16 segments and 0.40 at 21, more than the new entries at the
rates above.

Relocations
^^^^^^^^^^^

A relocation whose LPN is absent from the log compares in the cache and needs its segment.
With relocations spread like the updates, at least 81% are absent from the log and 26 of
42 segments are not resident, so half of all relocations need a load before they compare.
At most eight of them wait at once (two check credits in each of four banks). A bank whose
two entries both wait stops taking relocations once its GC queue is full, and the in-order
dispatch then stops every stream. A load serves the waiting entries of its segment,
1 + 7 / 26 = 1.27 on average when eight wait on random segments. At 6.6 loads per 1,000
cycles the block then completes at most 6.6 x 1.27 / 0.5 = 17 relocations per 1,000 cycles,
and with host updates in equal number about 34 words.

The wide run, which reports ``FIGURE updates_per_kcycle_wide``, spreads both host updates
and relocations uniformly over 42 segments, with loads and write-backs running and the
other settings of the workload run, so half of its words are relocations. Its rate is
bounded by the relocations at about 34 per 1,000 cycles, whatever the drain does with the
log. In the run the log holds few entries, so nearly every relocation misses it and 62% of
them need a load, and a bank whose two entries wait stops the dispatch for every bank, so
on average only 3.5 entries wait and a load serves about 1.4. The bound then falls to
6.6 x 1.4 / 0.62 x 2 = 30 words per 1,000 cycles. Over seeds 1 to 64 the drain of commit
``d7dc0f1`` gives 6 to 33 (mean 19.1), and that of ``cc06132`` 6 to 38 (mean 20.3), with the
link busy (run record Drain for the widest spread). For relocations at half the words to
allow 500, either
0.25 x 0.81 x (*S* - 16) / *S* <= 0.0066 x 1.27, which gives *S* <= 16.7, so only the
cached segments, or about 19 waiting entries served by each load, which needs about 480
waiting check entries at 42 segments. The goal of 500 updates per 1,000 cycles can
therefore hold for the wide run's mix only when the LPNs stay within 16 segments, and there
only when their values of k are about equally common (section Port budget per bank). For
host updates alone it holds at no spread (section Host updates). The wide run stays at 42
segments as a measure of the link, and this derivation expects it to stay below 34.

At the wide run's rate the log takes about 15 host updates per 1,000 cycles, so it stays
below DRAIN_WATERMARK in the run's window, and the wide figure measures the check queue and
the link, not the scan.

Relocation priority
-------------------

A later change lets relocations win at a bank while its GC queue holds at least
GC_PRIORITY_THRESHOLD entries (3 bits, reset value 6). It changes only ``gc_wins`` in each bank
arbiter and adds the register at the reserved address 0x01. The relocation gate against
older host updates stays, so ordering rule 2 holds under either priority. The change adds at
most 150 cells and moves at most 400, and its flops join existing clock leaves and scan
chains. Macros, pins, grid and clock tree stay as they are.

ECO revision
~~~~~~~~~~~~

The configuration unit holds GC_PRIORITY_THRESHOLD in a 3-bit register (``gc_threshold``,
reset value 6), written by a configuration word to address 0x01 and wired to every bank as
``cfg_gc_threshold``. Each bank adds one flag register, ``gc_priority``, which is loaded in
every cycle with ``gc_count_next >= cfg_gc_threshold``. In cycle k the flag therefore
compares the GC queue's count of cycle k (``gq_count``) with the threshold held in cycle
k-1. The arbiter then takes

``gc_wins = eligible_relocate && (!eligible_host || gc_priority)``

so the path from the arbiter to the macros' address pins gains one AND-OR term and no adder
or comparator. The compare runs one cycle ahead, from the count's next value, and ends in a
register.

``gq_count`` takes a relocation in the cycle after its push and drops it two cycles after
its C stage, because ``gc_pop`` follows C by a cycle and the count follows ``gc_pop``. A
relocation started in cycle k blocks the next one through k+4 (``read_relocate``,
``compare_relocate``, ``gc_pop``, then ``gc_head_changed``), so no contest falls in a cycle in
which a started relocation is still counted. The flag in a contest therefore counts exactly
the relocations that wait in the queue, the head included, as the interface specification
states.

A configuration word leaves the dispatch register in cycle c, the threshold register loads
it at the end of c and the flags use it from c+2. The first word dispatched after the
configuration word leaves the dispatch register in c+1 at the earliest and enters its queue
in c+2, so every contest with a later word sees the new value.

The change adds 7 flops (three in ``u_config`` and one in each bank), which join the clock
leaves and scan chains of their units. Each bank flag needs one free sink on a leaf near its
arbiter. The three threshold flops need three free sinks on the leaves near ``u_config``,
and the reserve of one free sink per leaf gives that only when at least three such leaves
are within reach.

RTL freeze
----------

The RTL was frozen at commit ``d7dc0f1``, and a later change to it was made as an ECO on the
routed layout of that RTL, such as the relocation-priority change above. Route-20 was the
release run's layout of that RTL with the flow of release 1.0, and route-22 repeated it for
release 1.1.

The freeze was lifted for the release of waiting sets (section Drain pipeline), because the
spread runs showed that a parked way holds the host stream of every bank for about 130 cycles
a wait (run record Waits behind full sets). Release 1.2 laid it by ECO on route-22 with no new
register (patch set ``eco/drain``, 51 cells added and 31 moved against limits of 100 and 400).
It was lifted again for release 1.3, which mends the counters' clear (interface specification,
section Status port) and the crossings of the FIFO pointers and the acknowledge count at a
reset (section Core reset alone), with 13 more flops. Release 1.3 changes logic that the
layout holds, so its base is laid out anew from ``rtl/``, which now holds the release of
waiting sets (run route-25), and its ECO revision is the relocation priority laid by ECO on it
(``eco/priority``, run eco-14). Synthesis of that RTL gave 59,842 cells with 15,122 registers.

It was lifted once more for release 1.4, which gives the segment FIFOs 16 words (section
Widest spread) and makes the configuration unit's pulses hold off BIST entry (section BIST).
The FIFOs add 1,059 flops, so the base is laid out anew (run route-26) with the ECO revision
on it (run eco-15). Synthesis of ``rtl/`` gives 64,832 cells with 16,181 registers, and the
placed core is 57.5% full against 55.6% for release 1.3. The outline may not grow, so the
floorplan check's band for RTL changed after the freeze is 3.5 points (1.5 for the drain of
``d7dc0f1`` and 2 for the FIFOs), which puts its ceiling at 58.5%. The freeze holds again
after this release.

The first freeze was at commit ``01eadfa``, whose last change registers the BIST compares
beside the macros (section BIST compare). The drain of commits ``cc06132`` to ``d7dc0f1``
changed the RTL after that freeze for two reasons. The wide run of the frozen RTL
(``+test=wide`` on ``01eadfa``) gave 12 updates per 1,000 cycles against the 500 that this
section then derived for 42 segments, and the recorded sign-off of route-13 showed its setup
margin of +0.040 ns resting on 93 useful-skew buffers, with about 150 endpoints within 0.2 ns
in the drain's one-cycle slot lookup. The bank's wait count changed with it (``d7dc0f1``),
because the new drain's workload runs measured 998 or 999 lookups per 1,000 cycles at 18 to 28
of 64 seeds (run record Workload update rate). As built at ``d7dc0f1`` the change adds 4,318
cells in synthesis (59,970 against 55,652), and no drain path is the worst in the synthesis
estimate. The wide rate stays open (section Widest spread). The release of waiting sets
(section Drain pipeline) is specified for a later release of the RTL. In a sketch on
``d7dc0f1`` it adds 26 cells to the drain synthesized alone (17,098 against 17,072, no
register) and raises the host-only rate at 21 segments from 74 to 137 per 1,000 cycles over
8 seeds (run record Waits behind full sets).

The outline is the one that the floorplan made from the first frozen RTL (run route-13), and
it joined the limits at that freeze. The floorplan takes it as fixed figures, and the RTL of
``d7dc0f1`` fills it as the table gives (run route-20).

=============================================  ============================================
figure                                         as built
=============================================  ============================================
die                                            2,773.44 x 1,859.76 um (5.158 mm2)
core                                           2,753.28 x 1,837.08 um (5.058 mm2), 10.08 um
                                               from the die's sides and 11.34 um from its
                                               top and bottom
synthesis                                      59,970 cells, 15,109 of them registers
cell area at the start of placement            1,347,346 um2, with scan flops and without
                                               the buffers of synthesis (DR-8)
macros                                         12, 1,345,854 um2
utilization at the start of placement          53.2%, cells with scan flops and macros
utilization after placement, tree, routing     55.6%, 57.7%, 60.6% (with repair, tree and
                                               hold buffers; fill cells not counted)
columns, west to east (DR-7)                   west strip 607.8 um, bank column 804.5 um,
                                               spine 361.9 um, cache column 804.5 um, east
                                               strip 174.6 um (strips scaled by 1.293)
channels                                       bank channels 119.36 um, cache channels
                                               160.2 um
=============================================  ============================================
