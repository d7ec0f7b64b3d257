Workload update rate
====================

The first bench run of the whole RTL measured 408 updates per 1,000 cycles in
``+test=workload`` against the goal of 500, with lookups at 1,000. Counters bound into the
banks and the drain for the 2,941-cycle measuring window (kept in ``build/``, not
committed) showed where the cycles went.

.. code-block:: text

   bank 3: gq_push_ready low 2285 cycles, check credits at zero 2237 cycles
   drain:  check latency, push to credit return, 26.1 cycles on average
   drain:  check pick blocked 1970 cycles; operation refused by the cache 1259 of 2249

Most relocations of the workload miss the log, so about a quarter of all words needed a
compare in the cache. The drain allowed one check between pick and compare for the whole
block, and its single operation register waited on whichever cache macro a lookup
reservation blocked. The banks' two check credits ran out, their GC queues filled and the
in-order dispatch stalled. Draining newly filled sets ahead of the scan was tried first and
lowered the rate to 360, because it added merges on the same cache ports, so it was
dropped.

The drain now has one operation register per cache macro and one check in flight per
bank, and a merge writes its half-word with the bit mask and needs no read. The check
latency fell to 8.9 cycles.

The bench then found that the bank hash, the XOR of all seven LPN nibbles modulo four,
equalled ``set[1:0] ^ set[5:4]``. Each bank could fill only 64 of its 256 sets, so 28% of
host updates found their set full. The hash now takes nibbles 1, 2, 4 and 6, which share
no combination with the set bits.

========================================  ===================  ===================
RTL                                       updates per 1,000    lookups per 1,000
========================================  ===================  ===================
first whole RTL (1c74b8e)                 408                  1,000
filled sets drained first (not kept)      360                  1,000
operation register per macro (d7061f1)    544                  1,000
bank hash apart from the set (8bd9f1b)    765                  1,000
drain read after the clear (aea693c)      750                  1,000
drain that passes over absent entries     691                  1,000
(cc06132)
========================================  ===================  ===================

All figures are from ``+test=workload`` with its fixed seed at 8.5 ns. Over 96 seeds the
operation-register change gave a mean of 526 and a minimum of 482, so the goal was then
met with little margin; the seed spread after the hash change was not measured. The wide
run (42 segments) gave 8 to 24 updates per 1,000 cycles over seeds 1 to 6 with that drain.

The drain of commit ``cc06132`` passes over absent entries, and an operation register is
refilled only after it has emptied, so ``op_ready`` stays out of the pick. The workload run
gives 691, 735 and 710 at its own seed and seeds 2 and 3, with lookups at 1,000, and the wide
run 8 to 29 (run record drain_wide.rst), where relocations and the link set the limit.

Lookups over 64 seeds
---------------------

The lookup figure counts the lookups accepted in a 3,000-cycle window, so a single cycle with
``lkp_req_ready`` low gives 999. Over seeds 1 to 64 (``make seed-rates``, the committed
testbench with the RTL of each commit) the drain of ``cc06132`` measured 998 or 999 at 18
seeds, and the pipelined drain of ``c32c13f`` at 28. A probe of the workload run (a copy of
the bench outside the repository, seeds 1 to 24 on ``c32c13f``) found every held lookup behind
``lk_block`` and none behind ``cl_block``, and every ``lk_block`` raised by a relocation whose
wait had reached 32:

.. code-block:: text

   PROBE 5182 lk_block bank 2 clear 0 host 0 reloc 32 drain 0
   seed 19 FIGURE lookups_per_kcycle 998 1 lk 0 cl 4 held

A relocation starts only in a cycle that the host update leaves free, and during a burst of
lookups to its bank nearly every such cycle was the A cycle of a lookup or the reserved C
cycle of an earlier write. The wait count took those cycles as well, reached 32 in nearly half
of the windows, and the lookups that ``lk_block`` then held lost one to four cycles of the
port. Commit ``d7dc0f1`` counts a cycle only when the port is newly claimed in it, by another
start or by a lookup announced in it (design specification, section Arbiter). A firmware loop
that polls one bank announces a lookup every cycle, so DR-11's case still ages in 32 cycles,
and ``+test=starve`` passes.

=============  =============================  ===========================  =====================
commit         updates (min, mean, max)       lookups (min, mean, max)     seeds below 1,000
=============  =============================  ===========================  =====================
``cc06132``    676, 720.8, 763                998, 999.7, 1,000            18
``c32c13f``    653, 696.0, 738                998, 999.5, 1,000            28
``d7dc0f1``    666, 697.6, 736                1,000, 1,000.0, 1,000        0
=============  =============================  ===========================  =====================

``make seed-rates SEED_DIR=/var/cache/dory-mus/drain2/seeds`` on ``d7dc0f1`` passed 128 runs
with no miss. The updates fell by about 3% from ``cc06132``, because the pipelined classifier
and the completion from registered merged flags add three cycles to each drained set. The
ECO revision's patches still apply to ``d7dc0f1``, and its ``+test=races,priority`` passed on
the patched copy. The 32-cycle bound is now counted in claimed cycles, which is at most 64
clock cycles. The interface specification's text on the 32-cycle rule was not changed.
