Channel mouth limits
====================

Each channel mouth (the 60 um at either end of a channel) is limited to 60% of its rows, and
a 120 um stretch of every bank channel around the address pins, where the arbiter sits, to
70%, by placement blockages with a density limit. The first placement with them left both
kinds of area empty:

.. code-block:: text

   PASS mouths: fullest channel mouth 0.0%, at most 60%
   PASS arbiters: fullest arbiter area 0.0%, at most 70% so that 30% stays free

Global placement kept them at their limits, but the legalizer takes a blockage with a density
limit for a hard one and moved every cell out, read registers included (DPL-9532). The
blockages now serve global placement alone and are removed before legalization.

=============================  ==============  =====================
blockages                      fullest mouth   fullest arbiter area
=============================  ==============  =====================
kept through legalization      0.0%            0.0%
removed before legalization    47.0%           47.6%
=============================  ==============  =====================

A trial global route of place-05 found no edge short of tracks, but 5% of the die asks for
more than detailed routing can fill, up to 136% near (2534, 1224) um, at the east mouth of the
upper cache channel. That mouth is under its density limit, so the demand comes from the
macros' pins along the 100 um channel. Routing has not been run.

Mouths at 45%
-------------

The first layout of the RTL with the counters' and crossings' mends (route-24) kept the limit of
60%. Its first global route left 265 gcell edges short of tracks, against 14 for release 1.1's
RTL placed by the same flow at commit ``1f11a7b``, most of them at both mouths of bank 0's channel,
whose west mouth held 634 cells against 457. Detailed routing stopped with 597 violations, 495 of
them at those two mouths. A limit of 45% (route-25) gave:

========================================  ==============  ==============  ==============
figure                                    release 1.1     route-24        route-25
                                          RTL, 60%        60%             45%
========================================  ==============  ==============  ==============
routing estimate, top 1% of the die       1.390           1.448           1.386
gcell edges short, first global route     14              265             45
gcell edges short, end of global route    33              327             71
setup after global routing's repair       +0.011 ns       -1.566 ns       -0.182 ns
router violations                         --              597             0
fullest mouth after legalization          --              44.4%           36.5%
========================================  ==============  ==============  ==============

A target density of 0.55 in place of 0.60 was tried beside route-25 and left 652 edges short at
its first global route, so it was stopped there. The release 1.1 column was placed and globally
routed only, for the comparison.
