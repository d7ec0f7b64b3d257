Read registers at the macro pins
================================

The macros' Liberty gives every ``A_DOUT`` pin a capacitance limit of ``6.4e-14`` in a file
counted in pF, a figure that was meant in farads. Placement repair therefore buffered every
read output:

.. code-block:: text

   [WARNING RSZ-9601] The capacitance limit, less the margin, is still not met at 768 driver(s),
   such as g_bank\[0\].u_bank.u_way0.u_macro/A_DOUT[32].

The flow now reads run-time copies of the macros' Liberty with the limit at 0.064 pF (the top
of their own tables), made by the Makefile under ``build/kit``, and the constraints restate
that limit on the pins for sign-off. With a real limit the placer still left 178 of the 768
outputs buffered and put one read register 349 um from its pin (place-06), against a plan that
registers each output at its pin with nothing in front. A step before the first placement
now puts each read register on the nearest free site in the three rows beside its pin, holds
it there through global placement and keeps its net from buffering (place-05).

=========  ===========================  ==================  =================  ===============
run        read registers               ``A_DOUT`` nets     farthest register  cache read path
                                        with a buffer       from its pin       slack
=========  ===========================  ==================  =================  ===============
place-06   left to the placer           178 of 768          349 um             +1.010 ns
place-05   at their pins                0 of 768            38 um              +1.164 ns
=========  ===========================  ==================  =================  ===============

Both runs use the same netlist and the copied Liberty. The slack is with ideal clocks at the
slow corner. Sign-off reads the kit's own Liberty, so its electrical check needs the pins
listed under ``[[timing.macro_pin]]`` to be held to the limit in the constraints. The log
ways' outputs also feed the BIST compare, whose path from ``A_CLK`` through a 64-bit compare to
``bist_fail`` is the worst core_clk path of place-05 (+1.07 ns).
