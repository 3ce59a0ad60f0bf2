Run 27: port balance and exclusive-or downsizing in the ECO
==========================================================

Run 27 takes run 26's layout of the repaired RTL and changes only its ECO stage, which now balances the port registers'
clock and swaps exclusive-or cells with slack to their xp5 versions, both timed on the extracted wires. It was built in
a clean clone at 83336e4 with ``make signoff RUN=run27 THREADS=8``, continued from run 26's results up to the routed
database (hard links of its ``results``, ``logs``, ``reports`` and ``objects``). No input of those stages changed in
effect: synthesis at 7f800c7 gave a netlist equal to run 26's but for two source-line attributes of
``rtl/zm_control.v``, which the assertion added there after aff990c moved, and the tree stage leaves the port balance
off.

RESULT_PLACEHOLDER

Port skew
---------

Run 26 missed the port skew limit of 45.5 ps at SS and TT on two groups of port registers (``runs/run26.rst``). The step
of trial p1 (``flow/port_balance.tcl``), which moved a gate to a better-timed tree net at the tree stage, misjudged the
record gate there, because the placement estimate and the routed wires differ by up to 50 ps on the tree. It now runs in
the ECO, on run 26's routed database with its SPEF, and reads a tree net's arrival at the pin nearest the gate. The first
trial moved each group to the mean, from the ECO's log:

.. code-block:: text

   [INFO FLW-0570] port balance: 441 port registers, mean arrival 501.8 ps, spread -61.6 to 77.1 ps
   [INFO FLW-0572] port balance: u_prefetch/_2223_, 10 port registers +75.9 ps from the mean, clocked from clknet_leaf_23_clk ...

That took the prefetch gate's clock 74 ps earlier, and the clock gating check at its enable, a path from the
``m_pf_ready`` port through seven cells, fell to -26.1 ps: the gate's enable loses what its clock gains. The step
therefore leaves a moved group about 28 ps from the mean on its own side, inside the limit, and moves only groups more
than 30 ps away. In run 27:

.. code-block:: text

   [INFO FLW-0572] port balance: u_prefetch/_2223_, 10 port registers +75.9 ps from the mean, clocked from clknet_4_7__leaf_clk_regs near clkbuf_leaf_79_clk_regs/A, now about +27.3 ps
   [INFO FLW-0574] port balance: u_prefetch/_2223_ enable slack now -8.9 ps
   [INFO FLW-0572] port balance: u_prefetch/_2222_, 10 port registers +76.3 ps from the mean, clocked from clknet_4_12__leaf_clk_regs near clkbuf_leaf_139_clk_regs/A, now about +26.3 ps
   [INFO FLW-0574] port balance: u_prefetch/_2222_ enable slack now 69.9 ps
   [INFO FLW-0572] port balance: u_record_out/_12319_, 64 port registers -59.4 ps from the mean, clocked from delaynet_19_clk near clkbuf_leaf_14_clk/A, now about -17.7 ps
   [INFO FLW-0574] port balance: u_record_out/_12319_ enable slack now 56.9 ps
   [INFO FLW-0573] port balance: 3 gates clocked from another tree net; mean arrival 504.0 ps, spread -31.5 to 32.5 ps

The timer drops a reconnected net's extracted parasitics, so the arrivals after a move are estimates until the nets are
routed again. Compared pin by pin before and after the moves (by hand, on run 26's database, not kept), the clock pins
of the 326 registers that share the changed nets without being moved came 2 to 4 ps later; all others were unchanged.
The setup repair that follows mended the prefetch gate's enable by sizing (see Timing).

Power
-----

Run 26 gave 53.87 mW against release 1.2's goal of 53.7. Swapping cells on run 26's final database in a session of the
project's power report (TT, the workload's activity, extracted wires; by hand, not kept) measured what each kind of
recovery could give at most. The Liberty power of the cells was 33.975 mW before any swap.

.. list-table:: Power at TT on run 26's final database after swapping every cell of a kind, in three sessions (the
   first three rows, the fourth, the last five), each row on top of those above it in its session
   :header-rows: 1

   * - Swap
     - Cells
     - Change (mW)
   * - ``XNOR2x2`` to ``XNOR2x1``
     - 7,644
     - +0.031
   * - ``XOR2x2`` to ``XOR2x1``
     - 2,795
     - +0.009
   * - ``BUFx3``, ``BUFx4f``, ``BUFx5``, ``BUFx6f``, ``BUFx10`` to ``BUFx2``
     - 1,939
     - -0.122
   * - every LVT and SLVT cell to RVT
     - 3,599
     - -0.091
   * - ``XNOR2x2`` to ``XNOR2xp5``
     - 7,644
     - -0.727
   * - ``XOR2x2`` to ``XOR2xp5``
     - 2,795
     - -0.257
   * - ``XNOR2x1`` to ``XNOR2xp5``
     - 3,633
     - -0.390
   * - ``XOR2x1`` to ``XOR2xp5``
     - 219
     - -0.023
   * - ``INVx1`` to ``INVxp67``
     - 9,716
     - -0.099

Threshold recovery and smaller buffers could give at most about 0.21 mW together, before timing takes its share, against
the 0.17 mW needed. The exclusive-or cells are the logic's largest share (3.6 mW of 7.8), and their xp5 versions, which
the platform keeps out of synthesis and repair for their pin access, have about a third of the input capacitance. The
router's pin access analysis (``pin_access``) with all 14,291 of them swapped on run 26's routed database completed
without an error. ``flow/power_downsize.tcl`` swaps those with more than 40 ps of setup slack through their output
and keeps a swap only if that slack and an output slew under 120 ps at SS hold after all are swapped. On run 26's
routed database it swapped 12,518 of 14,196 candidates; applied to the final database's power session, they lowered the
Liberty power by 1.26 mW, to 32.718 mW.

Two faults of the ECO script came to light with so many changes. The timer's running worst slack read -722.7 ps after
the swaps, where every path group's worst path was +8.1 ps, so the step now finds the timing again in full. And the search
for the cells near each change, which tested every cell against every changed area and copied its dictionary of nets at
each cell, had not ended 12 minutes after legalisation; two trials of run 27's ECO were stopped there. It now bins the
changed areas on a 5 um grid and changes the dictionary in place: on run 26's database with every 997th instance marked,
both searches gave the same 12,176 nets, and with every 7th (11,560 areas) the new one took 5 s.

TIMING_PLACEHOLDER
