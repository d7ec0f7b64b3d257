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
a master it cannot find. ``make eco-cases`` (eco/cases.mk) lays tests/cases/insert_taken_name.tcl, whose cell takes the name _045915_ of a routed
cell, on the routed base of release 1.1. The stage exited non-zero after 17 s and the case was
caught:

.. code-block:: text

   eco-cases: tests/cases/insert_taken_name.tcl caught: ... insert_patch: cell _045915_ cannot be created, the name is taken

A first call without the kit's macro libraries failed to read them, and the target reported it
as a failure for another reason, as it must.

Later runs on the final drain change
------------------------------------

The drain patch then gained the merged part of its candidate term (run record Release of
waiting sets), and its follow synthesis gave 60,004 cells. On that netlist the committed script
finds 58 changed sinks again and copies 949 cells in 3 min 23 s (933 with the exact search of
changed sinks alone, before the near replacements). Further changes were tried outside the
repository, each on the same inputs, to find a cut at the candidate terms:

==============================================================  ==============
change tried                                                    copied cells
==============================================================  ==============
none (committed script)                                         949
an inverter on a routed net of the complement, in place of a    936
copied cone
routed copies looked up by the base net that they match, and    931
every synthesized copy of a replaced base net replaced with it
patterns in which each register family leans low or high in     928
blocks, marked beside the witnesses
the old candidate and skip terms kept as nets (``keep``) in     830
the changed RTL, with a pairing of each changed gate and the
base net that its kept input matches
the same, with the absent and partner terms kept too and the    stopped after
pairing taken on proof alone                                    25 min
==============================================================  ==============

The skip terms then came out as cut points of two or three gates for all eight ways, but no run
paired the eight candidate terms of the base with their new forms: the witnesses of the changed
sinks show the change only for the lowest bank that the miss choice favours, the kept terms are
near-constant over the patterns and were matched to no base net, and the new candidate terms
copy the 16-slot presence test of the other way (14 gates each) where the base already has it.
One more trial wrote the partner term of the RTL from the other way's absent term
(``!way_absent[b][!w] || set_merged_q[b][!w]``, the same function) in a loop of its own, which
synthesis then builds from the absent term that the base has too (59,867 cells). The new
candidate terms then cost three gates each in place of 14, but the committed script still
copied 818 cells and the experimental changes 766, because only some banks' candidate terms
were paired: a pair must agree with its base net on every random pattern and be among the
eight nearest on the witnesses, and the witnesses mostly show the lowest bank.

The cut needs a resubstitution that builds each new term from base nets (the old candidate term,
the other way's absent term and two flags, about three gates a way), which the script does not
do. These changes were not committed. The drain ECO was
therefore not laid on the layout, and base 1.2 has no layout.

The cut file
------------

The cone script now takes a cut file for a change without new registers (``--cut``, in
eco/cone_patch.py). The drain's cut, eco/drain/cut.py, writes for each way of each bank the old
miss-candidate and skip terms over the drain's registers and the terms that replace them, each
written from the base's own terms: the partner term from the other way's absent term (the same
function as the RTL's presence test, since a slot that is not INVALID is VALID, LOADING or
EVICTING), and the skip term as the old one or an open, waiting way whose other way has merged
and that does not hit. The script finds the routed nets that carry each term by value, with the
set equality vectors drawn sparse (AND of four random words) so that absent ways come true,
proves each with z3, moves the loads of the old terms' nets to the new terms and builds these
with the fewest new gates over the proved nets. The proof of the sinks is the same as before.

On the routed 14_fill netlist of route-22, through ``make drain`` (one thread for the script and
one for z3, 1 min 1 s):

=====================================  ======================
figure                                 drain, drain\_
=====================================  ======================
changed sinks (of new registers)       58 (0)
routed nets that carry an old term     21 (2 positive, 19 complement)
copied cells                           51
rewired pins                           35
sinks in the final proof               5372
proofs                                 20415
=====================================  ======================

Each new candidate term takes three or four gates and each skip term two or three. The same
command on release 1.1's relocation change still writes eco-10's patch byte for byte. A first
draft numbered each cell before its inputs, so that two cells took one name; the proof then ran
without end on the loop that this made, and now stops on any combinational loop through the
patch with its nets named, as it did on that draft. ``make eco-cases`` also takes out the merged
part of the partner term from a copy of the cut file; the script then stops with "the patch
leaves u_drain.miss_tag_q[0]/D unlike the new netlist", as it must.
