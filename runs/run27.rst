Run 27: port balance and exclusive-or downsizing in the ECO
==========================================================

Run 27 takes run 26's layout of the repaired RTL and changes only its ECO, which now runs in two rounds. The first
balances the port registers' clock by gate and swaps exclusive-or cells with slack to their xp5 versions, both timed on
the extracted wires, then repairs as before. The second repairs again on the first round's extracted wires and gives
port registers that are still early a clock buffer. The run was built in a clean clone with
``make signoff RUN=run27 THREADS=8``, continued from run 26's results up to the routed database (hard links of its
``results``, ``logs``, ``reports`` and ``objects``). The first round ran at 83336e4 and the second, with the sign-off, at
6f3bbf0, whose changes to the first round's scripts leave it unchanged when the register buffers are off. No input of
the stages before the ECO changed in effect: synthesis at 7f800c7 gave a netlist equal to run 26's but for two
source-line attributes of ``rtl/zm_control.v``, which the assertion added there after aff990c moved, and the tree stage
leaves the port balance off.

Result
------

In the project's checkout, on the clone's results with the lock compared and ``--record``, sign-off gave
``SIGNOFF PASS zumaia_mf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record``, the lock among
the passed checks and 15 figures written to ``runs/signoff.csv``. The clone's own run gave ``SIGNOFF FAIL`` only
because its ``signoff/pending`` still held run 26's two rows, whose items now pass (``nothing fails under the pending
row ...: remove the row``); the checkout's list is empty.
Every project check passed in the clone (lattice, floorplan, grid, stack, thresholds, clocks, reset, survivors, scan,
paths), and the hand-off views were written and read back: setup and hold at the inputs, clock to output, and hold at
the outputs from the minimum models agree with the routed netlist within 1.12 ps at every corner.

.. code-block:: text

   PASS  clocks: port_skew/func/SS/clk 0.042876 ns (at most 0.04545), u_prefetch/region_beats[0][3]$_SDFFCE_PN0P_/CLK
                 at 0.5047, mean 0.4618; 0 of 469 port registers over
                 port_skew/func/TT/clk 0.037113 ns (at most 0.04545), u_prefetch/rx_data[21]$_DFF_P_/CLK at 0.361,
                 mean 0.3239; 0 of 469 port registers over
                 slew/func/TT 57.512 ps (at most 60), u_apb_regs/salt[61]$_SDFFE_PN1P_/CLK; 0 of 12149 pins over
   PASS  goals:  power_mw 52.6 (at most 53.7)
   PASS  slack:  setup/func/SS 0.015043 ns, u_control.cfg_salt[128]$_DFFE_PP_/QN to u_sketch/_25971_/ENA
                 hold/func/FF 0.011786 ns, scan_in[1] to u_selector/row_low[15]$_DFF_P_/SI

The setup and hold slack pass sign-off but fall short of the margins that release 1.2 set itself (+16.5 and +13.7 ps):
setup is +15.0 ps at SS, on the sketch gate's enable from a configuration register, and hold +11.8 ps at FF, from
``scan_in[1]`` into a selector register that the second round buffered.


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

First round
-----------

With 12,683 cells changed, 57,445 nets were routed again; the router stopped on a pin without an access point
(DRT-1231) on ``u_selector/slot_addr[1][21]/SE``, which the ECO had not touched, and the fallback routed all 82,959 nets
again from their guides, with 0 markers. Setup repair found 25 endpoints under 18 ps, the prefetch gate's enable among
them, and resized 34 cells; hold repair found 150 endpoints under 16 ps and inserted 107 buffers; threshold recovery
returned 3,055 of 4,418 candidates to RVT. The ECO's timing read +18.12 ps of setup and +9.59 ps of hold, the same
endpoint (``u_prefetch/rx_data[51]``) and figure as run 26's ECO, where sign-off read +13.9 ps.

Sign-off on the first round's database (in the clone, stopped after its timing, clock and power checks) gave:

.. code-block:: text

   FAIL  slack        34 of 36 items passed, 150 s
           fail hold/func/FF: -0.002917 ns (at least 0), u_record_out/bank_even[6][46]$_SDFFE_PP0P_/QN to
                u_record_out/m_rec_tdata[5]$_DFFE_PP_/SI; 1 of 25286 endpoints miss, by 0.002917 ns in all
   OPEN  clocks       15 of 16 items passed, 701 s
           fail port_skew/func/SS/clk: 0.051042 ns (at most 0.04545), u_selector/row_low[12]$_DFF_P_/CLK at 0.4104,
                mean 0.4615; 3 of 469 port registers over

Its per-instance power table adds up to 32.62 mW, 52.62 mW with the macros' 20 mW: 1.25 mW under run 26 and within the
goal. Two misses were left:

- The hold path ends at a record port register whose gate the port balance had moved later. The timer drops a
  reconnected net's extracted parasitics, so the first round timed that clock without its new wire, and its hold
  repair did not see the path.
- Sign-off counts 469 port registers, among them the registers on the scan ports, which the port balance had left out
  (441). With them, on the first round's database, the spread about the mean was -62.3 to +37.9 ps by the flow's
  timing: four ``u_control.cfg_*`` registers about 41 ps early, two ``u_counters/snapshot`` registers at the head of a
  scan chain about 60 ps early, and two ``u_selector/row_low`` registers 48 and 62 ps early. Their gates' port registers
  lie within 30 ps on average, so no gate was moved.

Second round
------------

The second round (``RUN_eco2``) reads the first round's database and SPEF, moves no gate and downsizes nothing. It gives
each port register more than 38 ps early a ``BUFx2`` in front of its clock pin, a second or third while it stays more
than 28 ps early, and then repairs as the first round does. Tried on the first round's database before the run, the step
buffered the eight registers above, one buffer each for six and two for two, and the timer placed them 3.5 to 27.5 ps
early.

In the run the step buffered the same eight registers. Setup repair found 108 endpoints under 18 ps on the first
round's extracted wires and resized 41 cells; hold repair found 54 endpoints under 16 ps and inserted 55 buffers; slew
repair added 5. The ECO's timing read +18.05 ps of setup and +12.16 ps of hold, again at ``u_prefetch/rx_data[51]``.
Threshold recovery returned 76 of 1,375 candidates to RVT.

The register step named a variable ``before``, the name of the ECO's record of each cell's place and footprint, and
replaced it, so every cell was taken as changed (86,441). The legaliser was then free to move all 81,432 cells; it
moved them 48 um in total and 1.0 um at most. Every net (82,577) lost its wires and was routed again in the ECO's own
session, with 0 markers and no stop on a pin without an access point. The variable was renamed after the run
(9c8633c), so a rebuild from ``main`` keeps the cells locked and routes again only the nets around the changes.

.. list-table:: Run 27 against run 26 and release 1.1 (run 22), from the sign-off report
   :header-rows: 1

   * - Figure
     - Run 22
     - Run 26
     - Run 27
   * - setup at SS, ps
     - +16.5
     - +17.7
     - +15.0
   * - hold at FF, ps
     - +13.7
     - +13.9
     - +11.8
   * - power at TT on the workload, mW
     - 59.65
     - 53.87
     - 52.60
   * - port skew at SS, ps (limit 45.5)
     - 32.2
     - 77.0
     - 42.9
   * - port skew at TT, ps (limit 45.5)
     - within
     - 51.4
     - 37.1
   * - clock-pin slew at TT, ps (limit 60)
     - within
     - 58.3
     - 57.5
   * - mean clock arrival at the port registers at SS, ps
     - 411
     - 460
     - 462
   * - worst slew at SS, ps (limit 320)
     - 255.8
     - 301.1
     - 289.4
   * - static IR drop, VDD and VSS
     - 2.07%, 2.16%
     - 2.10%, 2.18%
     - 2.07%, 2.15%
   * - cells routed
     - 95,736
     - 81,329
     - 81,432
   * - SLVT share
     - 1.11%
     - 1.67%
     - 1.70%

The project's power report on the final database (``runs/power/run27_6_final.txt``) gives 52.70 mW, with the logic at
6.60 mW (run 26: 7.83), 1,983 hold buffers (1,895) and a clock tree of 1,049 cells (1,039).

Not checked
-----------

- The run was not built again from a clean checkout in one pass. Its stages before the ECO are run 26's, and its first
  round ran at 83336e4. A one-pass ``make signoff RUN=run27 THREADS=8`` at ``main`` would also lock the cells in the
  second round, so its routing would differ from this run's.
- The step's estimate of a moved gate's arrival was not compared with the routed result gate by gate. The
  ``region_beats[0]`` registers, estimated 27.3 ps late after the move, were the latest port registers at sign-off,
  42.9 ps late.
