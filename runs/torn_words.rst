Torn words at a reset
=====================

The FIFO words, the write pointers and the write-back acknowledge count have no reset, but the
write enables, the write-back FIFO's choice between header and data, and the acknowledge
count's enable come from flops that the writer's reset clears asynchronously. A reset that
falls inside the setup and hold window of a writing edge can leave the word and the binary
pointer part old and part new, and the Gray pointer old or new. Nothing ordered the pointer's
crossing against the reset request's, so the reader could see the pointer one cycle before
the request and take the word:

* after a DMA reset at the edge that writes a load's last beat, the core popped the torn beat
  and the load completed, so the slot became VALID with wrong PPNs for the segment's last two
  LPNs, which lookups returned as CACHE and a later write-back carried to flash;
* after a core reset at the edge that writes a write-back's last data beat, the DMA side could
  send a write-back that looked complete (TLAST, ``tuser`` 00) with a wrong last word, or a
  header word inside the open write-back.

RTL simulation cannot catch a flop mid-edge, and sign-off's crossing check does not judge
reset-domain crossings.

Fix
---

Commit ``a16be5c`` orders the crossings. Both FIFOs' write pointers and the acknowledge count
reach the reader through three stages, one more than the reset requests. The first stage of
every synchronizer is bound to half a core period (4.25 ns), so a request that leaves with a
torn pointer reaches its first stage within one reader edge of the pointer, and the pointer's
extra stage covers that edge. The reader is then stopped (``active`` low) before the pointer
shows the torn word, and the word is cleared with the FIFO during the handshake. Each side
starts again two cycles after the handshake (``link_now_q``, ``link_ok_q``), since the
cleared pointers arrive a stage later. This adds 13 flops (15,122 registers in synthesis
against 15,109), a core cycle to each load beat and acknowledgement and a DMA cycle to each
write-back beat.

The ordering holds while the reset reaches the request flop no later than the writer's flops
by more than the rest of the bound. No constraint bounds that skew. ``make margins`` reports
it on the routed layout (``flow/report_reset_skew.tcl``); on route-25:

.. code-block:: text

   dma reset: request flop u_seg_engine.u_stream.dma_request$_DFFE_PP1P_ and 21 other flops with a reset in the segment engine
     late: request 3.582 ns, others 3.095 (u_seg_engine.u_stream.link_ok_q$_DFF_PP0_) to 3.584 ns (...), request after the first by 0.487 ns
   core reset: request flop u_seg_engine.core_request$_DFFE_PP1P_ and 94 other flops with a reset in the segment engine
     late: request 5.024 ns, others 3.835 (u_seg_engine.read_count[5]$_DFFE_PP0P_) to 6.687 ns (...), request after the first by 1.189 ns

With a lag of 1.189 ns, a clock-to-output of about 0.4 ns and the bound of 4.25 ns, the request
reaches its first stage at most 5.9 ns after the pointer, inside the core period of 8.5 ns less
the first stage's setup and hold window, and inside the DMA period of 10 ns.

This figure was a report only, and of the base alone. From release 1.4 on, ``make reset-order``
and ``make eco-reset-order`` measure the request's own arrival at its first stage and fail on
either revision when the order does not hold (run record Link pace and BIST entry after CLEAN,
section Reset order).

Tests
-----

The testbench that sign-off runs may not reach into the design by name, so the ports-only
tests ``torn_load`` and ``torn_writeback`` (run list) put a reset on the real writing edges
and check that the load is requested again or kept whole and that the write-back is closed.
They pass on the RTL before and after the fix, because simulation cannot tear a word.
``make torn-words`` runs them under ``tb/mus_torn_word_tb.sv``, which forces at that edge what
simulation cannot produce: the FIFO entry part old and part new, the write pointers a step on,
and the reset request held one more reader cycle in its first stage. On this RTL and on a copy
of it with the pointers crossing as fast as the requests and the link up one cycle after the
handshake (``tests/cases/torn_word_unmended.patch``), on the commit of this record:

.. code-block:: text

   rtl torn_load: NOTE 3845.1 ns: torn word: load FIFO entry 7 holds fabb952e878c46d9 in place of 8aa4952ec5ee46d9, write pointer 0
   rtl torn_load: BENCH PASS
   rtl torn_writeback: NOTE 26498.8 ns: torn word: write-back FIFO entry 1 holds 9f589016a3bd2f1a in place of 96fa9016f1942f1a, write pointer 2
   rtl torn_writeback: BENCH PASS
   unmended torn_load: ERROR 3863.2 ns: torn word: load word fabb952e878c46d9 written into segment slot 0, word 127
   unmended torn_load: ERROR 3871.8 ns: torn word: the load of slot 0 completed with the torn word
   unmended torn_load: BENCH FAIL (8 errors)
   unmended torn_writeback: ERROR 26365.0 ns: torn word: write-back beat 9f589016a3bd2f1a left with TLAST 1 and tuser 00
   unmended torn_writeback: BENCH FAIL (3 errors)

The unmended load's other errors are the reference model's: lookups of LPNs ``08001fe`` and
``08001ff`` answered CACHE with the torn PPNs, and the flash image after the final write-backs.

Rates
-----

``make seed-rates`` over seeds 1 to 64, on the RTL of this release against release 1.2 (run
record Release of waiting sets):

==============================  ====================  ====================
figure (min, mean, max)         release 1.2           this RTL
==============================  ====================  ====================
updates, workload               666, 697.6, 736       656, 690.3, 720
lookups, workload               1,000 at every seed   1,000 at every seed
updates, wide run               6, 19.0, 33           6, 16.3, 29
host updates at 21 segments     110, 147.5, 179       124, 145.6, 172
loads at 21 segments            29, 34.0, 38          29, 32.8, 37
host updates at 42 segments     24, 35.2, 49          23, 34.8, 46
loads at 42 segments            30, 35.3, 42          27, 32.3, 39
==============================  ====================  ====================

The wide run's mean fell by 14% and the loads' at 42 segments by 9%. The cause was not the
seeds' spread but the link's pace, which the third stage had slowed (run record Link pace and
BIST entry after CLEAN). The seed runs' logs are not kept in the tree.

Not covered
-----------

* The forced test tears one word a run, at one writing edge of each FIFO, found from the
  bench's measured timing. An RTL change that moves that timing makes the run print ``BENCH
  FAIL`` with no word torn, but the ports-only tests would not notice.
* The acknowledge count's crossing is ordered the same way, but no test tears it.
* The fix discards more than it must: a load whose beats all reached the FIFO whole before
  the reset is requested again, and a write-back whose last beat was written whole is closed
  with the abort flag. Both are allowed by the interface specification, section Resets, at the
  cost of traffic. Whether a load whose beats were all taken at the port but not yet written
  into the FIFO "had not all arrived" is not said there.
* The argument assumes that a flop caught in its window settles within one cycle, as every
  two-stage synchronizer of the block does.
