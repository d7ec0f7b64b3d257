Routed layout of the frozen RTL and its sign-off
================================================

Runs route-09a to route-13 take the RTL from the state of route-08, which did not route, to a
layout of the frozen RTL (commit ``01eadfa``) on which the whole sign-off passes (route-13,
``SIGNOFF PASS``, ``signoff_route13.txt``). Each run below changed what the reports of the one
before it showed, and nothing else.

.. image:: route_final.png

The picture is the GDS of route-13 (``make picture``): the four bank pairs in the west macro
column and the two cache pairs in the east one, Metal4 in green and Metal5 in blue, drawn
solid, and the TopMetal1 straps of the grid as red frames.

Cache channels (route-09a, route-09)
------------------------------------

route-08 ended detailed routing with 8,494 violations after 49 minutes. Its global route had
put up to 197% of the tracks at the west mouth of cache channel 1 (near x = 1,800 um), where
about 400 nets meet 474 horizontal tracks in a channel of 100 um. Two runs widened both cache
channels, one to 140 um (route-09a) and one to 160 um (route-09), with nets cut at 1,000 um in
place of 1,500 um in both. Their first global routes left 24 and 40 gcell edges without free
tracks, none of them in the cache channels (the rest lie at the east mouth of bank channel 1),
and both routed with no violation in two to three minutes. After the repair on extracted wires
the flow read -0.141 ns on route-09a and -0.026 ns on route-09, so 160 um was kept.

First sign-off of the current RTL (route-09)
--------------------------------------------

The whole sign-off of route-09 ran in a separate checkout, where the lock comparison had
nothing to read (``signoff_route09.txt``). 25 checks passed, DRC and LVS among them. It missed:

=========================  ==============================================================  ===========================================
check                      figure                                                          cause, and what changed
=========================  ==============================================================  ===========================================
setup, func, slow          -0.724 ns, 346 endpoints, 93.0 ns in all                         the cache's BIST compare ran into the
                                                                                           sequencer's sticky flags in one cycle; the
                                                                                           flow had read -0.026 ns (below)
slew, func and scan, slow  3 pins, worst 3.764 ns against 2.507 ns                         long nets that the flow's extraction read
                                                                                           with a tenth of the vias' resistance
port buffers               ``seg_wb_tready`` met logic with no buffer                      setup repair in placement had removed its
                                                                                           buffer; port buffers are now kept
clock slew, typical        23 pins over 150 ps, worst 169 ps                               leaves up to 737 um across; leaves are now
                                                                                           held to 100 um and 0.15 ns at the slow corner
=========================  ==============================================================  ===========================================

The flow's figure and sign-off's differed by 0.7 ns because of how the flow read its own
extraction. The platform's RC file, which the routing stages source, sets every via between
Metal1 and TopMetal2 to a tenth of the resistance that the technology LEF gives its cut layer,
and extraction takes a via's resistance from the database, so one long net read 343 ohm where
sign-off read 1,053. Sign-off also takes the wires' capacitance 12% above nominal at the slow
corner and 12% below at the fast one, which is in the header of its SPEF files. With the LEF's
via resistance restored and a SPEF copy for each corner carrying the factor
(``flow/kit_rc.tcl``), the flow read -0.759 ns on the same layout, with the same worst paths as
sign-off. The worst flow path of route-09a, from a log way's data pins through the bank's
64-bit BIST compare, and sign-off's worst path of route-09 led to the last RTL change: both
compares now take the read registers, and the cache registers its fail pulse (commit
``01eadfa``, the RTL freeze).

Drain paths and useful skew (route-10, route-11)
------------------------------------------------

route-10 is the frozen RTL with those flow changes. Its sign-off passed 27 checks; setup missed
by 0.066 ns at 65 endpoints, all in the drain: the slot, miss and operation registers, whose
paths run from the cache's check compare and the drain's set buffers through the slot lookup
in one cycle (about 60 cells). On the worst path the capture register's clock arrived 0.36 ns
before the launch register's, and most of these registers start paths with slack to spare.

The skew stage (``flow/skew_eco.tcl``, stage 13 before fill) therefore gives each register that
misses setup, where its own paths can give it, one more clock buffer per round, shared by such
registers of one leaf, then repairs hold and routes and extracts the change. route-11, which
also gave relieved clock sinks leaves of their own, came out of the routed repair at -0.249 ns.
The stage's first version, which skipped registers missing by more than 0.2 ns, left it at
-0.257 ns; without that limit and with a smaller buffer for registers with less to give, it
reached -0.108 ns with 92 buffers. On that layout the flow read -0.154 ns in a session of its
own: the constraints, read before the wires, had taken as the mean clock arrival a register
whose routed clock came 0.45 ns later, and the port paths were judged against it. The routed
stages now read the constraints after the wires, as sign-off does.

The frozen RTL's layout (route-12, route-13)
--------------------------------------------

route-12 is the frozen RTL with the clock-tree relief of route-11 and the constraints read after
the wires. The flow read -0.246 ns after the routed repair and -0.124 ns after the skew stage
(93 buffers). Its sign-off was stopped after 11 checks, all passed but setup: -0.039 ns at 4
endpoints (0.104 ns in all), from the drain's set buffers to its operation registers. The skew
stage then got a setup repair after each round's clock buffers, since the paths around a moved
clock can be sized anew, and on the same input the flow read +0.005 ns.

route-13 is that stage on route-12's routed repair, and the recorded sign-off run
(``--record``, ``runs/signoff.csv``). All 29 checks pass, both modes at every corner:

=================================  ============================================================
figure                             route-13, sign-off
=================================  ============================================================
setup, func, slow                  +0.040 ns, ``lkp_req_valid`` to ``u_lookup.skid_tag[7]``;
                                   inside the core +0.087 ns, the cache's check compare to the
                                   drain's miss register; 154 endpoints under 0.2 ns
setup, func, typical and fast      +1.773 ns and +2.628 ns
hold, every mode and corner        +0.057 ns (scan, fast); func at fast +0.128 ns
clock tree                         latency 2.846 ns (core) and 2.631 ns (DMA) at the slow
                                   corner; port registers 0.364 ns from their mean; worst
                                   clock-pin slew at typical 149.6 ps against 150 ps
electrical                         no pin over slew, load or fanout; every port buffered
routing                            Metal2 to Metal5, 8.33 m of wire, 813,940 vias, no router
                                   violation, no DRC violation (extra rules not run), LVS clean
antennas                           none in the router's check or sign-off's; 29 and 4 diodes put
                                   in at global routing
power, IR drop                     81.6 mW; 0.072% static drop
area                               core 2,753.28 x 1,837.08 um, 91,818 placed cells of
                                   1.663 mm2 with the macros' 1.346 mm2, 59.5% of the core
=================================  ============================================================

Congestion: the first global route leaves 26 gcell edges over capacity, all vertical edges
between x = 800 and 1,400 um at the height of bank channel 1 (y = 600 to 800 um), toward the
channel's east mouth, where the spine's nets enter it. None lies in the cache channels. The
map counts these edges in squares of 200 um (the congestion report of the global routing
stage of route-13; x to the east, y to the north, in um):

::

   y\x    0  200  400  600  800 1000 1200 1400 1600 1800 2000 2200 2400 2600
   1800    .    .    .    .    .    .    .    .    .    .    .    .    .    .
   1600    .    .    .    .    .    .    .    .    .    .    .    .    .    .
   1400    .    .    .    .    .    .    .    .    .    .    .    .    .    .
   1200    .    .    .    .    .    .    .    .    .    .    .    .    .    .
   1000    .    .    .    .    .    .    .    .    .    .    .    .    .    .
    800    .    .    .    .    .    .    .    .    .    .    .    .    .    .
    600    .    .    .    .    2    8   16    .    .    .    .    .    .    .
    400    .    .    .    .    .    .    .    .    .    .    .    .    .    .
    200    .    .    .    .    .    .    .    .    .    .    .    .    .    .
      0    .    .    .    .    .    .    .    .    .    .    .    .    .    .

At the end of the global routing stage, after its repair rounds, the layout tool's summary puts
the fullest place at 135% of its tracks near x = 634, y = 778 um, the west mouth of the same
channel, where the bank queues' nets enter it (``tools/logs/route_13.txt``). Detailed routing took 110 s and
left no violation; each repair round routed clean too.

The worst path at sign-off is a port path: ``lkp_req_valid``, budgeted at 3.4 ns after the
mean clock arrival, enters at the north edge about 150 um from the skid register that ends
the path, and runs through the lookup unit's skid control, where the repair cut two nets
longer than 1,000 um with buffers (path of route-11 in the flow's report). Inside the core the drain's one-cycle slot
lookup still binds: the check compare in the cache, the miss and slot registers of the drain
and its operation registers hold the next 150 endpoints within 0.2 ns.

What limits each class, and what to try next
--------------------------------------------

- Setup is met by 0.040 ns at sign-off, and 0.005 ns in the flow. The margin rests on 93
  clock buffers of the skew stage; a change to the drain or the lookup's skid control would
  need the stage again. The next thing to try, if margin is wanted, is a shorter path from
  ``lkp_req_valid`` (a register at the port) and a pipelined slot lookup in the drain; both are
  RTL changes, and the RTL is frozen.
- Clock-pin slew at the typical corner is 149.6 ps against 150 ps: the limit of 0.15 ns at
  the slow corner on the tree builder leaves almost nothing. A leaf limit of 0.13 ns, or
  stronger leaf buffers, would give margin, at the cost of more leaves.
- Hold is met by 0.057 ns in scan mode at the fast corner, from the routed repair's 0.1 ns
  margin.
- Routing has room: 26 gcell edges over capacity before repair, all at bank channel 1, and a
  clean detailed route in under two minutes.
- The kit's extra DRC rules and density checks were not run; the IR figure rests on ideal
  feeds at every TopMetal1 pin shape.
