Cone script on the drain change
===============================

The release of waiting sets adds no register, so the cone script had no new register to reach
from and found changed sinks by random patterns only. On the drain change it reported no changed
sink and wrote an empty patch. The script now matches the new netlist to the base (the same
source, or the same gate on matched inputs through buffers and inverters, else a z3 proof of an
equal value) and proves every sink in the reach of an unmatched net. Random patterns tell apart
none of the 58 changed sinks, and z3 finds every one of them.

Runs were made on the synthesized base, the routed 14_fill netlist of release 1.1 and, in turn,
the relocation change of 1.1 and the drain change, each followed along the base's record, with
one thread for the script and one for z3.

=====================================  ======================  ======================
figure                                 relocation, eco\_       drain, drain\_
=====================================  ======================  ======================
new nets matched, changed              44679, 3572             44967, 3483
sinks proved against the base          5328                    5138
changed sinks (of new registers)       257 (21)                58 (0)
base nets replaced                     7                       54
routed nets replaced                   18                      73
old sinks rewired with their cones     0                       13
copied cells                           97                      815
rewired pins                           76                      101
sinks in the final proof               5342                    5138
proofs                                 22273                   55620
run time                               59 s                    3 min 35 s
=====================================  ======================  ======================

The relocation patch is the patch of release 1.1 byte for byte (cmp finds no difference), and
its 236 changed old sinks are those that the earlier script found. The final proof now covers
every sink proved against the base as well as the fan-out of every replaced net and rewired gate,
where it covered 292 sinks before.

The drain patch misses its goal. Its 815 copied cells are far above the 40 aimed at and the
100 cells of the drain ECO's target. Synthesis of the changed RTL rebuilt the miss choice of the
drain, so that 3483 nets of the new netlist match no base net, and most of the cone behind the
36 miss-choice bits is among them. The near replacements found cut points of two or three gates
for terms of the way candidates and for the claimed and skipped sets, but for the miss-choice
bits the kept replacements are deep nets of about 130 new gates each. Copying the cones of all
changed sinks instead was estimated at 695 gates, so the replacements were kept. This patch was
not laid on the layout.

The ECO insertion now stops on a cell, net or register that the database will not create and on
a master it cannot find. ``make eco-cases`` (eco/cases.mk, which the Makefile does not yet
include) lays tests/cases/insert_taken_name.tcl, whose cell takes the name _045915_ of a routed
cell, on the routed base of release 1.1. The stage exited non-zero after 17 s and the case was
caught:

.. code-block:: text

   eco-cases: tests/cases/insert_taken_name.tcl caught: ... insert_patch: cell _045915_ cannot be created, the name is taken

A first call without the kit's macro libraries failed to read them, and the target reported it
as a failure for another reason, as it must.
