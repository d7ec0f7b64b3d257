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
``channel_density.rst``    place-00
``setup_repair.rst``       place-01 to place-04
``read_registers.rst``     place-05, place-06
=========================  ============================================================

place-07 is the reference for the next step: a build of the committed RTL from a clean
checkout, whose placed netlist eqcheck proves equal to the RTL and whose constraints pass the
early sign-off run.
