Counts after COUNTER_CLEAR
==========================

A host word accepted in the cycle after a COUNTER_CLEAR was never counted. The ingress
registers a host word's count (``host_accept``, ``host_malformed``) one cycle after the word
leaves its skid buffer. The clear leaves the skid buffer as a configuration write one cycle
after its own pop and is registered once more in ``mus_config``, so ``counter_clear`` reaches
``mus_status`` in the cycle in which the count of the next host word arrives. The clear had
priority over every increment and dropped that count. Words accepted two or more cycles after
the clear were counted.

The clear branch of ``mus_status`` now loads each counter with the increments of its own
cycle (commit ``aefe8d9``). Every host word accepted before the clear is cleared and every one
after it is counted. The completion, load and write-back counts of the clear's cycle are kept
as well, which the interface specification, section Status port, states.

Test
----

``+test=clear_counts`` (run list, group ``registers``) sets one known count of each kind and
runs four rounds, each checking all six ``stat_*_count`` outputs exactly: the clear followed
in the next cycle by a host update, by a malformed host word (opcode 0x5), a malformed GC word
in the clear's own cycle followed by an update, and words just before a double clear. The
simulator ran it with the testbench of ``f424050`` on the RTL of ``125610d`` (before the mend)
and of ``aefe8d9`` and later:

.. code-block:: text

   125610d  ERROR 17548.2 ns: clear counts: update right after COUNTER_CLEAR: stat_update_count 0, expected 1
            ERROR 18253.8 ns: clear counts: malformed word right after COUNTER_CLEAR: stat_malformed_count 0, expected 1
            ERROR 19885.8 ns: clear counts: words right before COUNTER_CLEAR: stat_update_count 0, expected 1
            BENCH FAIL (6 errors)
   a16be5c  BENCH PASS

Each error line appears twice in the failing log, once for each check of the round.

Not covered
-----------

A clear in the same cycle as a completion taken on ``gc_done_*``, a load's end or a
write-back's acknowledgement is not set up by any test, because those events have no fixed
cycle against the host port. A mutant in those increments of the clear branch can survive
the bench.
