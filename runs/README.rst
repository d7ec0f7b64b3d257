Runs
====

``runs.csv`` lists every run of the layout flow that decided something, and each such run has a
record here. Figures are for the ``func`` mode at the slow corner (1.08 V, 125 C) with the
constraints' 5% derates and uncertainty. Before the clock tree the clocks are ideal, so the
hold column shows the worst hold slack before any hold repair and says little yet. Overflow
comes from a trial global route outside the flow, where one was run, and DRC counts wait for
detailed routing. A commit followed by a change names the flow of that commit with the change
tried on top of it.

=========================  ============================================================
record                     runs
=========================  ============================================================
``bank_count.rst``         trial synthesis at 3 to 6 banks
``grid_metal5.rst``        grid-01
``channel_density.rst``    place-00, and route-24 and route-25 with the mouths at 45%
``setup_repair.rst``       place-01 to place-04
``read_registers.rst``     place-05, place-06
``clock_tree.rst``         cts-01 to cts-04, the last with route-19: clock gates at the
                           centre of their registers
``grid_row_straps.rst``    grid-01 again, route-03 to route-06
``route_first.rst``        route-01 to route-07, and the first full sign-off (route-06)
``route_close.rst``        route-09a to route-13: wider cache channels, the flow's reading
                           of extracted wires, the useful-skew stage, and the sign-offs of
                           route-09, route-10 and route-13 (the recorded run)
``eco_margins.rst``        route-14 and route-15: the frozen outline as fixed figures, the
                           RTL after freeze on it, and the setup margin and the room at the
                           bank arbiters for the ECO
``route_new_drain.rst``    route-16 and route-17: the RTL of d7dc0f1 on the fixed outline,
                           the utilization band for RTL after freeze, stronger leaf drivers,
                           and the whole sign-off of route-17
``drain_wide.rst``         the three attempts at the wide-spread rate
``full_set_waits.rst``     the host-only rate at 21 segments: the probe's counts against the
                           derivation, the waits behind full sets, and the release of waiting
                           sets sketched, simulated and synthesized
``eco_first.rst``          eco-01: the relocation-priority ECO on route-13
``release.rst``            route-18, route-20, route-22 and route-23, the release runs from
                           an empty build folder, the ECO runs eco-02 to eco-07, eco-10,
                           eco-12 and eco-13, the drain ECO runs drain-01 and drain-02 of
                           base 1.2, the release bars of 1.1 and 1.2, and route-25 and
                           eco-14 of release 1.3
``metal_fill.rst``         fill-01 and fill-02: metal and Activ fill in the GDS merge
``drc_full.rst``           the kit's DRC with its extra rules and density on the shipped
                           layouts, and on the kit's macros alone
``eco_clock_leaves.rst``   eco-08a and eco-08: the ECO's new flops on clock leaves chosen
                           by arrival, and its repair sizing before buffering
``fill_timing.rst``        route-21, eco-08a, eco-08 and eco-09: timing with the metal fill
                           of their GDS extracted as a ground net and as FILL shapes, the
                           ECO's setup failure and pins over the slew limit with fill, and
                           a clock keep-out estimated
``release_waiting.rst``    the release of waiting sets in the RTL of 1.2: its directed test,
                           the pipeline model's runs and the seed rates of both releases
``eco_drain_cone.rst``     the cone script on a change without a new register, the cut
                           searches tried on the drain change, and the cut file
``rebuild_1.1.rst``        eco-11: release 1.1's ECO rebuilt with the rules for two
                           releases
``counter_clear.rst``      the count of a host word taken after COUNTER_CLEAR, its mend and
                           its test
``torn_words.rst``         the FIFO crossings at a reset, their mend, the forced test, the
                           reset lag on route-25 and the seed rates of release 1.3
=========================  ============================================================

route-08 is a detailed route of the RTL of ``ab250e1`` that was stopped after 49 minutes with
8,494 violations left, on a machine shared with other runs, and place-08 the placement of that
RTL from a clean checkout in CI. place-07 was the reference for placement before it: a build of the committed RTL from a clean checkout,
whose placed netlist the equivalence check proves equal to the RTL and whose constraints pass the early
sign-off run. route-13 is the reference for the routed layout: a build of the frozen RTL
(commit ``01eadfa``) on which the whole sign-off passed, recorded in ``signoff.csv``; route-13b is
``make signoff`` from an empty build folder, which gave the same layout and figures and passed
again, with the comparison against the locked limits among its checks. From the clock tree on, the hold
column holds the worst hold slack after repair, and rows that name a sign-off run carry its
figures, otherwise the flow's own. The overflow column of routing runs counts the gcell edges over
capacity at the end of global routing, and the DRC column the router's violations, which the
kit's deck confirmed as none on route-06, route-09, route-10 and route-13.
``signoff_route06.txt``, ``signoff_route09.txt``, ``signoff_route13.txt`` and
``signoff_route13b.txt`` hold the verdict lines of those sign-off runs (the last with the
project's own checks that ``make signoff`` runs after it), and ``route_final.png`` is the picture of route-13. For
route-09a to route-13 the overflow column counts the gcell edges that the first global route
left without free tracks.
