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
