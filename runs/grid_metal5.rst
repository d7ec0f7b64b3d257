Metal5 straps over the cell rows
================================

The first grid had Metal1 rails on every row, horizontal Metal5 straps over the whole core at
a pitch of 50.4 um (later 52.92 um, aligned with rails of their own net) and vertical
TopMetal1 straps at 60 um, with stacked vias from the rails to TopMetal1. pdngen stopped
every time:

.. code-block:: text

   [WARNING PDN-0178] Remaining channel (10.0800, 11.1200) - (2328.0000, 22.9000) on Metal1 for nets: VDD
   [WARNING PDN-0178] Remaining channel (10.0800, 33.8000) - (386.4000, 49.3600) on Metal1 for nets: VSS
   [ERROR PDN-0179] Unable to repair all channels.

Each unjoined band was centred on a Metal5 strap and held the rails of that strap's net within
two rows of it. Straps over rails of their own net, straps between rails, narrower straps,
another order of the connections and ``-skip_trim`` all gave 129 to 139 such bands. A
connection from Metal1 to Metal5 removed the error but laid vias along the whole length of
every strap, as long as the core is wide, which would close Metal2 to Metal4 to vertical
routes along each strap.

The grid now carries Metal5 straps only over the macros, where they join the Metal4 supply
pins, and the rails are fed from TopMetal1 alone. Both nets then pass ``check_power_grid``.

===========================  ========================  ==========================
grid                         result                    Metal5 used by the grid
===========================  ========================  ==========================
Metal5 over rows and macros  PDN-0179, 133 bands       over the whole core
Metal5 over macros only      VDD and VSS connected     over the two macro columns
===========================  ========================  ==========================

Static drop has not been computed. It needs the clock tree and the power figures of a routed
layout, and whether the cell rows need Metal5 straps for the 3% limit is open until then.
