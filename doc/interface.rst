Dory-MUS interface specification
================================

Dory-MUS (top level ``dory_mus``) takes logical-to-physical mapping updates from the host
and relocations from garbage collection (GC), orders them per logical page number (LPN),
keeps them in a four-bank log and drains the log into a cache of mapping-table segments.
Segments are loaded from and written back to flash over two AXI4-Stream ports in the DMA
clock domain. The firmware looks mappings up through a separate request port.

This document states what is seen at the ports and is the reference for verification.
All sizes are given for the planned ``NUM_BANKS`` = 4.

Clocks and resets
-----------------

==============  =====  ========================================================
port            dir    description
==============  =====  ========================================================
``core_clk``    in     core clock, 117.6 MHz (8.5 ns)
``core_rst_n``  in     core reset, active low, asserted asynchronously
``dma_clk``     in     DMA clock, 100 MHz (10.0 ns), asynchronous to ``core_clk``
``dma_rst_n``   in     DMA reset, active low, asserted asynchronously
==============  =====  ========================================================

Every port is sampled or driven on the rising edge of its clock. The segment ports
(``seg_ld_*``, ``seg_wb_*``) belong to ``dma_clk``, all other ports to ``core_clk``.
Each reset is released synchronously inside the block. Each reset may be asserted alone;
the section on resets gives the effect of each. ``dma_clk`` may stop while ``dma_rst_n`` is
low.

Ports
-----

Every input is registered at the port, and every ``ready`` and ``valid`` output comes
straight from a flop. A transfer takes place in a cycle where ``valid`` and ``ready``
are both high. A ``valid`` output, once high, stays high with its data unchanged until
the transfer.

Host update stream (west)
~~~~~~~~~~~~~~~~~~~~~~~~~

================  ===  =====  ==========================================
port              dir  width  description
================  ===  =====  ==========================================
``host_valid``    in   1      word valid
``host_ready``    out  1      word accepted when high with ``host_valid``
``host_data``     in   64     host word, format below
================  ===  =====  ==========================================

============  ========  ================================================
bits          field     description
============  ========  ================================================
[63:60]       opcode    ``4'h1`` update, ``4'hC`` configuration write
[59:32]       lpn       logical page number (update); [39:32] register address (configuration),
                        and bits [59:40] of a configuration word are ignored
[31:0]        ppn       physical page number (update); register value (configuration)
============  ========  ================================================

A host word with any other opcode is malformed. It is accepted, takes a sequence number,
has no other effect and increments ``stat_malformed_count``.

GC relocation stream (west)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

==================  ===  =====  ==========================================
port                dir  width  description
==================  ===  =====  ==========================================
``gc_valid``        in   1      word valid
``gc_ready``        out  1      word accepted
``gc_data``         in   96     GC word, format below
``gc_done_valid``   out  1      completion valid
``gc_done_ready``   in   1      completion taken
``gc_done_lpn``     out  28     LPN of the relocation
``gc_done_ppn``     out  32     new PPN of the relocation
``gc_done_status``  out  2      outcome, table below
==================  ===  =====  ==========================================

============  ============  ==============================================
bits          field         description
============  ============  ==============================================
[95:92]       opcode        ``4'h2`` relocation
[91:64]       lpn           logical page number
[63:32]       expected      the PPN that GC has moved the data from
[31:0]        new           the PPN that GC has moved the data to
============  ============  ==============================================

==================  =========  ===================================================
``gc_done_status``  name       meaning
==================  =========  ===================================================
0                   COMMIT     the mapping of ``lpn`` was ``expected`` and is now ``new``
1                   STALE      the mapping of ``lpn`` was not ``expected``; nothing changed
2                   MALFORMED  the opcode was not ``4'h2``; nothing changed
==================  =========  ===================================================

For MALFORMED, ``gc_done_lpn`` and ``gc_done_ppn`` carry bits [91:64] and [31:0] of the
word.

Every accepted GC word produces exactly one completion. Completions may leave in any
order.

Lookup port (north)
~~~~~~~~~~~~~~~~~~~

===================  ===  =====  ==========================================
port                 dir  width  description
===================  ===  =====  ==========================================
``lkp_req_valid``    in   1      request valid
``lkp_req_ready``    out  1      request accepted
``lkp_req_tag``      in   6      tag, returned with the response
``lkp_req_lpn``      in   28     LPN to look up
``lkp_rsp_valid``    out  1      response valid
``lkp_rsp_ready``    in   1      response taken
``lkp_rsp_tag``      out  6      tag of the request
``lkp_rsp_ppn``      out  32     mapping, 0 when the result is MISS
``lkp_rsp_result``   out  2      0 MISS, 1 LOG, 2 CACHE
===================  ===  =====  ==========================================

Responses leave in request order. A request accepted in cycle *t* with no bank conflict
and ``lkp_rsp_ready`` high produces its response in cycle *t* + 8. The block holds at most
9 requests that have been accepted and whose response has not been taken: the 8 of a full
pipeline and one more accepted in the cycle in which ``lkp_rsp_ready`` falls, because
``lkp_req_ready`` comes from a flop. ``lkp_req_ready`` falls when 9 requests are held, or
when two requests wait for a blocked bank or cache macro. The result is LOG when the
mapping came from a host update or relocation that has not yet been drained, CACHE when it
came from a resident segment, and MISS when the LPN has no pending entry and its segment is
not resident.

Segment load stream (east, ``dma_clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

===================  ===  =====  ==========================================
port                 dir  width  description
===================  ===  =====  ==========================================
``seg_ld_tvalid``    in   1      AXI4-Stream TVALID
``seg_ld_tready``    out  1      AXI4-Stream TREADY
``seg_ld_tdata``     in   64     two mappings, even LPN in [31:0], odd LPN in [63:32]
``seg_ld_tlast``     in   1      last beat of a segment
===================  ===  =====  ==========================================

Segment write-back and load-request stream (east, ``dma_clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

===================  ===  =====  ==========================================
port                 dir  width  description
===================  ===  =====  ==========================================
``seg_wb_tvalid``    out  1      AXI4-Stream TVALID
``seg_wb_tready``    in   1      AXI4-Stream TREADY
``seg_wb_tdata``     out  64     header or data beat
``seg_wb_tlast``     out  1      last beat of a packet
``seg_wb_tuser``     out  2      [0] packet kind, 1 load request, 0 write-back; [1] abort
===================  ===  =====  ==========================================

A segment holds the mappings of 256 consecutive LPNs, and its number is ``lpn[27:8]``.
Every packet on ``seg_wb_`` begins with a header beat whose ``tdata[19:0]`` is the segment
number and whose other bits are 0. A load request is the header beat alone, with TLAST.
A write-back is the header beat followed by 128 data beats in word order, TLAST on the
last; data word *w* holds the mappings of LPNs ``256*seg + 2*w`` (bits [31:0]) and
``256*seg + 2*w + 1`` (bits [63:32]). ``tuser[0]`` is constant over a packet. ``tuser[1]``
is 1 only on the TLAST beat of a write-back that a core reset has cut, whose data is then
to be discarded by the DMA.

The DMA returns one 128-beat packet on ``seg_ld_`` for each load request, in request
order, TLAST on beat 128. For a load, the DMA must return the data of the last complete
write-back of that segment that left ``seg_wb_`` before the load request, or flash
contents if there is none.

BIST port (south)
~~~~~~~~~~~~~~~~~

==================  ===  =====  ==========================================
port                dir  width  description
==================  ===  =====  ==========================================
``bist_en``         in   1      request BIST mode
``bist_ready``      out  1      the macros are under BIST control
``bist_men``        in   1      memory enable to every macro
``bist_wen``        in   1      write enable
``bist_ren``        in   1      read enable
``bist_addr``       in   9      address; the 256-word macros take part only when [8] is 0
``bist_din``        in   64     write data, or expected data with a read
``bist_bm``         in   64     write bit mask, 1 writes the bit
``bist_fail``       out  12     sticky compare failure, one bit per macro
==================  ===  =====  ==========================================

Macro order in ``bist_fail``: bit 2*b + w is way *w* of log bank *b*, and bits 8 to 11 are
cache macros 0 to 3. Commands on ``bist_*`` are registered at the port and reach every
macro one cycle later. A read compares the macro's data with the ``bist_din`` of the same
command and sets the macro's ``bist_fail`` bit on a mismatch. ``bist_fail`` clears when
``bist_en`` rises.

Status port (south)
~~~~~~~~~~~~~~~~~~~

==========================  ===  =====  ==========================================
port                        dir  width  description
==========================  ===  =====  ==========================================
``stat_ready``              out  1      the log sweep has ended and BIST is off
``stat_dma_up``             out  1      the DMA side is out of reset
``stat_log_entries``        out  12     valid log entries over all banks
``stat_seg_valid``          out  16     resident segment slots
``stat_update_count``       out  16     host updates accepted, wrapping
``stat_commit_count``       out  16     relocations committed, wrapping
``stat_stale_count``        out  16     relocations found stale, wrapping
``stat_malformed_count``    out  8      malformed host and GC words, wrapping
``stat_load_count``         out  16     segment loads completed, wrapping
``stat_writeback_count``    out  16     segment write-backs acknowledged, wrapping
==========================  ===  =====  ==========================================

The counters clear on a core reset and on a write to COUNTER_CLEAR.
``stat_commit_count``, ``stat_stale_count`` and the GC part of ``stat_malformed_count`` step
when the completion is taken on ``gc_done_*``, ``stat_load_count`` when a load ends, and
``stat_writeback_count`` when a write-back is acknowledged. COUNTER_CLEAR clears what was
counted up to the cycle in which it leaves the ingress and keeps what is counted later.
Host words are counted in acceptance order with it, so it clears the count of every host
word accepted before it and of none accepted after it. The completion of a relocation
accepted before it can be counted after it.

Scan port (south)
~~~~~~~~~~~~~~~~~

=============  ===  =====  ==================================================
port           dir  width  description
=============  ===  =====  ==================================================
``scan_mode``  in   1      0 in functional use; 1 bypasses the reset synchronizers
``scan_en``    in   1      shift enable, also the clock gates' test enable
``scan_in``    in   8      chain inputs, [6:0] core clock, [7] DMA clock
``scan_out``   out  8      chain outputs, in the same order
=============  ===  =====  ==================================================

``scan_mode`` and ``scan_en`` must be 0 in functional use.

Configuration registers
-----------------------

A configuration write is a host word with opcode ``4'hC``. It takes effect in acceptance
order with the host and GC words around it. Registers cannot be read back.

=======  =====================  =====  =======  ================================================
addr     name                   bits   reset    description
=======  =====================  =====  =======  ================================================
0x00     DRAIN_WATERMARK        [8:0]  256      a bank drains while it holds more valid entries than this,
                                                and can stop up to 3 entries below it
0x01     GC_PRIORITY_THRESHOLD  [2:0]  6        reserved for the relocation priority; writes have no effect
0x02     COUNTER_CLEAR          --     --       any write clears the ``stat_*_count`` counters
0x03     FLUSH                  [0]    0        1 drains every bank down to empty, ignoring the watermark
0x04     CLEAN                  --     --       any write writes back every dirty resident segment once
=======  =====================  =====  =======  ================================================

Writes to other addresses have no effect.

In the ECO revision GC_PRIORITY_THRESHOLD takes effect. Its row then reads as below, and
the other rows stay as above.

=======  =====================  =====  =======  ================================================
addr     name                   bits   reset    description
=======  =====================  =====  =======  ================================================
0x01     GC_PRIORITY_THRESHOLD  [2:0]  6        a relocation wins its bank's port over a host
                                                update while the bank's GC queue holds at least
                                                this many entries (section Relocation priority)
=======  =====================  =====  =======  ================================================

Bits [31:3] of the written value are ignored. The register returns to 6 on a core reset.

Mapping behaviour
-----------------

Sequence and banks
~~~~~~~~~~~~~~~~~~

Each accepted word takes a 16-bit sequence number in acceptance order. When host and GC
words are accepted in one cycle, the host word takes the lower number. The LPN selects a
log bank by a hash of four of its nibbles, modulo ``NUM_BANKS``.

Address hash
~~~~~~~~~~~~

The bank, set and tag of an LPN are fixed functions, which tests use to aim words at one
bank or set.

=========  ==============================================================================
value      definition
=========  ==============================================================================
tag        ``lpn[27:8]``, which is also the segment number
fold       ``tag[7:0] ^ tag[15:8] ^ {4'b0, tag[19:16]}``
set        ``lpn[7:0] ^ fold``
hash       ``lpn[7:4] ^ lpn[11:8] ^ lpn[19:16] ^ lpn[27:24]``
bank       ``hash % NUM_BANKS``
=========  ==============================================================================

With ``NUM_BANKS`` = 4 the bank is ``set[5:4] ^ k``, where k is
``tag[1:0] ^ tag[5:4] ^ tag[9:8] ^ tag[13:12] ^ tag[17:16]`` and depends on the segment
alone. One segment therefore reaches 64 sets of each bank, and segments with equal k reach
the same sets. For example, the 16 segments 0x00, 0x04, 0x08, 0x0c, 0x40, ..., 0xcc all have
k = 0 and reach 256 of the 1,024 (bank, set) pairs, 16 LPNs to a set.

Each bank holds 256 sets of two ways, so a bank holds at most 512 pending entries and a set
at most two. A host update to an LPN that is not pending in a full set waits at the head of
its bank's host queue until the drain frees a way. Bank queues hold 4 host updates and 8
relocations.

Ordering rules
~~~~~~~~~~~~~~

1. Host updates to one LPN take effect in acceptance order. A host update to an LPN that
   is pending in the log replaces the pending mapping (coalescing).
2. A relocation takes effect only after every host update to its LPN accepted before it.
   It then compares its expected PPN with the current mapping: COMMIT and replace when
   equal, STALE otherwise. A host update accepted after a relocation may take effect before
   it, and the relocation then sees that update's PPN. That order is free. Relocations of
   one LPN take effect in acceptance order. A relocation
   whose LPN is not pending in the log is compared in the cache once its segment is
   resident; if a host update to its LPN takes effect in the log before that compare, the
   relocation completes STALE whatever the two PPNs are.
3. A lookup returns the newest mapping from all host updates accepted in earlier cycles
   and all relocations whose COMMIT completion left before the lookup was accepted. It may
   also reflect words accepted in the same or later cycles.
4. A lookup of an LPN with no pending entry whose segment is not resident returns MISS.
   Lookups never start a load.
5. Each GC word produces one completion.
6. Load requests and write-backs leave on ``seg_wb_`` in the order in which the block
   decides them. A write-back of a segment always leaves before a later load request of
   that segment.

Relocation priority
~~~~~~~~~~~~~~~~~~~

Words leave the ingress in acceptance order, one a cycle and no sooner than two cycles after
their acceptance. A host update or relocation also waits there while its bank queue is
full, and every later word waits behind it. A word that leaves the ingress in cycle *c* is
in its bank queue from cycle *c* + 1.

Each bank starts at most one host update or relocation a cycle. A contest is a cycle in
which both the host update at the head of the bank's host queue and the relocation at the
head of its GC queue could start. Both need the bank's port free for a write, which an
announced lookup, the compare stage of an earlier write and a compare-and-clear of the
drain take first. In addition, the host update could start only when

* it does not wait for a full set, and
* no other host update of the bank has started in the two cycles before,

and the relocation could start only when

* it was in the GC queue in the cycle before,
* no host update to its LPN accepted before it is in the bank's host queue, in this cycle
  or the one before,
* its bank has a free entry in its two-entry completion buffer and one of its two check
  credits free, and
* no other relocation of the bank has started in the four cycles before.

A relocation that compares in the log holds its completion-buffer entry until the
completion moves on to the completion output, which holds two completions, the first of
them on ``gc_done_*``. While ``gc_done_ready`` is low, the bank's buffer is therefore full
once four of its completions wait, when no other source has one waiting in the output. A
relocation whose LPN is not pending in the log holds a check credit until its completion
enters the completion output. In the base revision the host update wins every contest.

ECO revision
^^^^^^^^^^^^

In the ECO revision the relocation wins a contest while the bank's GC queue holds at least
GC_PRIORITY_THRESHOLD relocations, and the host update wins it otherwise. The count at a
contest is the number of relocations in the bank's GC queue that have not started, the one
at the head included. A relocation counts from the first cycle in which it is in the queue.
The GC queue holds 8 relocations (``GC_QUEUE_DEPTH``).

==========  ==================================================================================
threshold   relocation wins a contest
==========  ==================================================================================
0 or 1      always, because a relocation at the head already makes the count 1
2 to 6      while the queue holds that many relocations or more
7           only while the queue holds 7 or 8 relocations, that is, when it is full or one
            short of full
==========  ==================================================================================

No value gives the base revision's order in every case. Threshold 7 comes closest.

The 32-cycle rule stays above the threshold. An operation that has waited 32 cycles starts
ahead of every operation that has not, once the lookups already announced to its bank have
taken their slots. A host update that has waited 32 cycles therefore starts before a
relocation that the threshold would prefer, and the reverse. When both a host update and a
relocation have waited 32 cycles, the threshold decides between them as in a contest. The
loser of a contest can lose every later contest while the count stays on the winner's side
of the threshold and lookups take the other free cycles, and it then starts when its wait
reaches 32 cycles. A cycle counts toward that wait when another operation or a newly
announced lookup claims the bank's port, so the wait ends within 64 clock cycles. That is the
only bound on its wait. While host updates for a bank wait
in this way, its host queue can fill, and the next host update for that bank then holds
every later word of both streams in the ingress.

A configuration word that writes GC_PRIORITY_THRESHOLD changes no queued word. Host
updates and relocations that are already queued keep their places and their sequence
numbers, and only the choice at their later contests can change. A configuration word
that leaves the ingress in cycle *c* sets the threshold for every contest from cycle *c* + 2
on, and the old value holds before that. Every contest that involves a word accepted after
the configuration word therefore uses the new value. A configuration word accepted in cycle
*t* leaves the ingress in cycle *t* + 2 when no older word is still there, and the new value
then holds from cycle *t* + 4.

The ordering rules hold unchanged at every threshold. A relocation still waits until no
host update to its LPN accepted before it is in the host queue (design review, row R2-1),
and while it waits it takes part in no contest, so it never passes an older host update to
its LPN. The threshold changes only the order that ordering rule 2 leaves free, which can
be seen at the ports when a relocation and a younger host update to the same LPN meet in a
contest. For example, X maps to P0 in the log, and relocation (X, expected P0, new P1) is
accepted before a host update of X to P2. If the relocation wins the contest it completes
COMMIT, and otherwise the update takes effect first and the relocation completes STALE. X
ends at P2 in both cases.

Drain and cache
~~~~~~~~~~~~~~~

A bank drains while it holds more valid entries than DRAIN_WATERMARK, and can stop up to 3
entries below it. It also drains while a host update waits for a full set and while FLUSH
is 1. Draining moves the entries into their resident segment. When the segment is not
resident the block loads it, first writing back a dirty victim if all 16 slots are in use.
A slot emptied by an eviction can stay empty until a later miss takes it. Write-backs and
loads are the only traffic on the segment ports. CLEAN writes back every resident segment
that has been changed since its load.

Resets
------

Core reset alone
~~~~~~~~~~~~~~~~

All core flops clear. The log, the segment tags and all queues are emptied. Every core
port is not ready (``host_ready``, ``gc_ready``, ``lkp_req_ready`` low, ``gc_done_valid``
and ``lkp_rsp_valid`` low) from the assertion of ``core_rst_n`` until the log sweep has
cleared all 256 sets of every bank, about 260 cycles after the release. ``stat_ready`` then
rises. The first word accepted after that sees an empty log and an empty cache.

On the DMA side, a write-back in progress is closed with a TLAST beat that has
``tuser[1]`` = 1. The rest of a load in progress, and every load that was requested before
the reset and is still to come, are accepted and discarded. The DMA side keeps
``seg_ld_tready`` and the TLAST tracking under ``dma_rst_n`` alone, so ``seg_ld_tready``
never changes asynchronously to ``dma_clk``.

DMA reset alone
~~~~~~~~~~~~~~~

The DMA-side stream logic clears at once: ``seg_ld_tready`` and ``seg_wb_tvalid`` fall and
stay low until ``dma_rst_n`` is released and both sides are out of reset. The host, GC and
lookup ports go on. Log and cache contents survive. A write-back whose TLAST was not
accepted before the reset is sent again, and a load whose data had not all arrived is
requested again, in that order, before any new load. A write-back whose TLAST was
accepted before the reset can be sent again too, with the same or newer data. The DMA
must therefore keep every write-back whose TLAST it has accepted, and must return no data
after its reset for a load that was requested before it.

BIST mode
~~~~~~~~~

When ``bist_en`` rises, the core ports go not ready at the fourth clock edge after the one
that samples it high, and words taken before then are processed. The pipelines empty, every
write-back already requested is taken by the DMA, and ``bist_ready`` rises. From then until
``bist_en`` falls, the ``bist_*`` commands alone reach the macros. When ``bist_en`` falls,
``bist_ready`` falls and the block runs the log sweep and clears the segment tags, as after
a core reset, because the patterns have overwritten the macros. Pending log entries and
dirty segments are lost. ``stat_ready`` rises when the sweep ends.
