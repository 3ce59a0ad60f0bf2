Run 05: placement after the RTL timing fixes
============================================

Run 01 missed the 909 ps clock by 311 ps at placement (see ``run01.rst``). The RTL was changed at each failing path, and the
kit's adder map was left out of synthesis. Runs 03 and 04 compared synthesis with and without the adder map on the same
working copy: with it, the netlist held 1,278 full and half adder cells and the counters' ripple chains came back (-307 ps),
without it the worst path was -192 ps. The map stays out.

Run 05 synthesised the committed RTL with the adder map out and went through floorplan and placement.

::

   worst slack max -28.63
   tns max -2199.57
   worst slack min 14.66

.. list-table:: Before and after (ps, SS, placement parasitics, no repair)
   :header-rows: 1

   * - Unit
     - Run 01
     - Run 05
   * - ``u_counters``
     - -323
     - +35
   * - ``u_table_a``, ``u_table_b``
     - -220
     - +47
   * - ``u_builder``
     - -138
     - -29
   * - ``u_verify``
     - -124
     - meets
   * - ``u_probe``
     - -86
     - meets
   * - ``u_prefetch``
     - -84
     - -27
   * - ``u_sketch``
     - -83
     - +17
   * - ``u_record_out``
     - -17
     - +64

The worst slack is now within 3.2% of the period, against the 5% that the trial netlist asks for. The remaining failures are
in the builder's anchor lane selection into its offer registers and in the path from the builder's pending flag into the
prefetch decision, 123 endpoints in all. The flow's timing repair after the clock tree has not been run on them.

SLVT cells are 33 of 87,725 placed instances (0.04%) and LVT cells 4,631 (5.3%), since synthesis maps to RVT alone and only
the placement's design repair uses other thresholds. The early sign-off run on this database passes lock, taps, exceptions,
constrained and sdc in both modes.

Not checked here: global routing, clock tree, hold with a built tree, and the fast corner.
