Run 24: clock gating and the first release 1.2 layout
======================================================

Run 24 is the first layout of the power work of release 1.2, built in one pass from a clean clone at 4f61984 with
``make signoff RUN=run24 THREADS=10``. Before it, five trials took the same gated netlist to the clock tree stage, so
that each idea could be judged there with the power report (``make power-report``, typical corner, the workload's
activity simulated on the stage's own netlist, placement parasitics). The trials were built in ``build/flow/g8`` to
``g12`` and are not kept. Two earlier starts of run 24 were stopped during placement: the one at a2ed98e when a trial of
global routing showed that the removal of idle buffers also took the tree builder's 409 dummy loads, and the one at
7980f64 to take trial E's leaf clusters.

Baseline
--------

Release 1.1's run 22, reported again at each stage (``runs/power/run22_*.txt``), gives 59.70 mW at the final stage
against the sign-off's 59.65 mW. Every group lies within 1.5% of the sign-off's per-instance table.

.. list-table:: Release 1.1 (run 22), power by group at TT on the workload, mW
   :header-rows: 1

   * - Group
     - Placement
     - Tree
     - Global route
     - Final
   * - registers
     - 12.72
     - 15.89
     - 15.89
     - 15.90
   * - clock tree buffers and inverters
     - 0
     - 7.01
     - 7.01
     - 6.94
   * - hold buffers
     - 0
     - 1.23
     - 1.25
     - 1.25
   * - repair, fanout and port buffers
     - 2.72
     - 2.65
     - 2.66
     - 2.74
   * - logic
     - 7.82
     - 7.85
     - 7.88
     - 7.92
   * - SRAMs (Liberty and the specification's 2 mW each)
     - 24.93
     - 24.93
     - 24.93
     - 24.93
   * - total
     - 48.36
     - 59.58
     - 59.64
     - 59.70

Of the 9,315 hold buffers at the final stage, 7,077 are on scan inputs, 590 on data inputs and 1,648 on other or
several pins. 46.2% of the registers are behind one of the four units' gates.

Trials at the tree stage
------------------------

Trial A inferred clock gates in synthesis with Yosys ``clockgate`` for groups of at least eight registers. The netlist
lost 8,060 cells, the enable multiplexers, and 4% of its area, and the placed utilisation in the fixed outline fell from
56.05% to 53.94%, which ``make check-place`` then failed. The check now allows a netlist to fill the outline up to 5
points less than its target, never more. 72 of the 107 new gates sat behind a unit's gate. The builder balanced every
branch against the deepest, root to unit gate to inner gate, and inserted 90 delay buffers
(``[INFO CTS-0036]  inserted 90 delay buffers``); the registers' latency reached 669 ps, and hold repair inserted 10,879
buffers.

Trial B moved each inner gate to the port clock with the AND of both enables (``flow/clock_gate_merge.tcl``), and
stitched the scan chains again by clock leaf after the tree. Trials C and D kept B's netlist and replaced the builder's
top with a trunk of the project's own: eight taps, each driving its region's gates directly and its ungated registers
through a builder's tree. C fed the taps from two branch buffers, D from an H-tree with a repeater on every arm over
45 um. Trial E was B with leaf clusters of 30 sinks within 40 um in place of 20 within 30.

.. list-table:: Tree stage, after repair (SS for slack and latency, TT for power)
   :header-rows: 1

   * - Trial
     - Power (mW)
     - Registers (mW)
     - Clock tree (mW, cells)
     - Hold buffers
     - Setup WNS (ps)
     - Port latency, mean (ps)
     - Delay buffers
   * - run 22
     - 59.58
     - 15.89
     - 7.01, 804
     - 9,091
     - +10.3
     - 540.8
     - 6
   * - A
     - not reported
     - not reported
     - not reported
     - 10,879
     - -21.9
     - not reported
     - 90
   * - B
     - 55.99
     - 12.24
     - 6.54, 1,596
     - 10,268
     - +10.0
     - 584.7
     - 69
   * - C
     - 55.67
     - 12.21
     - 6.29, 1,544
     - 12,602
     - -42.0
     - 457.0
     - 0
   * - D
     - 55.76
     - 12.22
     - 6.39, 1,559
     - 11,985
     - -25.3
     - 468.3
     - 0
   * - E
     - 55.27
     - 12.25
     - 6.05, 1,437
     - 8,891
     - +7.4
     - 576.5
     - 65

The gates save 3.6 mW at the registers' clock pins, and the power at the tree stage falls from 59.58 to about 55.7 mW.
Most of the rest of the gap to the goal of 53.7 mW is not in the clock: the verify and sketch units' gates and the
verify's inner gates are enabled 84 to 85% of the workload's cycles, and 4,467 registers have no enable at all.

The trunk takes 84 ps off the port registers' latency at this stage, but it clocks the gates about 100 ps before the
registers that compute their enables, and the enables into the gates then miss setup (worst at
``u_sketch/_25995_/ENA`` in C). The H-tree of D, with every node driving two, was no faster than C: each node costs
about 35 ps at SS, and the taps were reached at 270 to 300 ps either way. The larger leaf clusters of E cut 139 clock
buffers and 1,377 hold buffers from B at the same clock-pin slew (84.9 ps at SS), since more neighbours then share a
leaf. Run 24 therefore keeps the builder's tree with E's clusters, and the trunk stays behind ``CLOCK_TRUNK = 1``.

Restitching by leaf cut the hold buffers on scan inputs from 6,926 to 4,906 (B), but the gated tree added more on data
paths between gates: 3,551 buffers sit on paths from one gate's registers to another's and 1,232 on paths from
ungated to gated registers. A shift between two flops on one leaf still needs a buffer wherever the flop's own
clock-to-output falls short of the repair's 25 ps hold margin, and 2,302 of B's buffers are on paths within one gate.

Run 24
------

Run 24 took trial E's settings through the whole flow. Thread count and placement differ from the trial, so its tree
stage is close to E's but not equal.

.. list-table:: Run 24 by stage (power report at TT; slack from the flow's own reports, setup at SS, hold with the
   repair's margin of 25 ps)
   :header-rows: 1

   * - Stage
     - Power (mW)
     - Hold buffers
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - tree
     - 55.29
     - 9,394
     - +4.2
     - +25.0
   * - global route
     - 55.37
     - 9,623
     - +5.3
     - +25.0
   * - final (extracted)
     - 55.50
     - 9,623
     - +9.6
     - +9.0

Global routing left no overflow (``Total 5163288 938102 18.17% 0 / 0 / 0``). The power report on the final database
reads 55.50 mW against the sign-off's 55.38 (``runs/power/run24_6_final.txt``). Of the final 9,623 hold buffers, 4,714
are on scan inputs (7,077 at 1.1), 1,244 on data inputs, and 3,150 on paths from one gate's registers to another's.

Sign-off
~~~~~~~~

The clone's ``signoff run`` (without the lock, which the clone lacks) gave ``SIGNOFF FAIL`` with 25 checks passed and
two failed:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 726 s
           fail slew/func/TT: 71.163 ps (at most 60), u_apb_regs/salt[33]$_SDFFE_PN1P_/CLK; 6 of 12147 pins over
   FAIL  goals        3 of 4 items passed, 0 s
           fail power_mw: 55.381 (at most 53.7)

Equivalence with synthesis and with the RTL, crossings, the netlist simulations, DRC, LVS, IR drop and both modes'
slack passed, so the inferred gates, their merge and the restitched chains hold up through sign-off. The six slow
clock pins are registers of the APB unit behind its inferred gate on ``pclk``, which drives them with no buffer below
it. Every project check of ``make signoff`` passed: landing lattice, floorplan (53.96% in the outline), grid, stack,
thresholds, clocks, reset, survivors, scan, the path report, and the views with their read-back.

.. list-table:: Sign-off figures, release 1.1 (run 22) and run 24
   :header-rows: 1

   * - Figure
     - Run 22
     - Run 24
   * - power on the workload at TT (mW)
     - 59.65
     - 55.38
   * - of which clock (mW)
     - 6.92
     - 6.05
   * - of which sequential (mW)
     - 15.97
     - 12.26
   * - setup slack at SS (ps)
     - +16.5
     - +14.5
   * - hold slack at FF (ps)
     - +13.7
     - +8.0
   * - clock latency (ps)
     - 411
     - 457
   * - port skew (ps)
     - 32.2
     - 40.7
   * - clock-pin slew at TT (ps)
     - 43.6
     - 71.2
   * - cells after synthesis
     - 84,759
     - 76,699
   * - IR drop (%)
     - 2.16
     - 2.28
   * - router markers
     - 0
     - 0

Power fell by 4.27 mW (7.2%), short of the 10% asked. Setup and hold both lost margin against release 1.1, and
release 1.2 must not give any away. The flow's own final report read +9.0 ps of hold at FF, and the sign-off +8.0 ps:
the gap that set the hold repair margin of 25 ps (12 ps on run 10) is about 1 ps on this tree, but hold fell from the
repair's 25 ps at global routing to 9 ps after detailed routing, so the margin cannot be lowered from this run alone.
Hold buffers went from 9,394 at the tree stage to 9,623 at global routing.

Threshold recovery
------------------

``flow/power_recovery.tcl`` runs in the ECO stage after slew repair. It swaps an LVT or SLVT cell back to RVT where the
setup slack at SS through its output, and through the drivers of its input nets, is at least 40 ps. The three
thresholds of a cell differ only in their implant layers, so no pin moves and nothing is routed again. All candidates
are swapped at once and those that then fall under the margin are swapped back, in rounds. Its first form compared
slack in seconds against the timer's picoseconds and swapped every candidate; the worst setup slack of the ECO's timing
then fell from 10.60 to 0.07 ps. Run 24 was started before the stage was ready and does not contain it.

It was run by hand on run 22's routed database (``flow/eco_repair.tcl`` with the ECO's settings, output in ``build/``,
not kept):

.. code-block:: text

   [INFO FLW-0545] power recovery: 3379 of 5166 cells with slack over 40 ps back to RVT, in 3 rounds
   [INFO FLW-0539] eco repair: no cell added, moved or resized; the routed database is written with its threshold swaps alone

.. list-table:: Run 22's routed database before and after threshold recovery
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - worst setup slack at SS, the ECO's timing (ps)
     - 10.60
     - 10.41
   * - worst hold slack at FF, the ECO's timing (ps)
     - 11.99
     - 11.99
   * - leakage at SS (mW, SRAMs included)
     - 1.55
     - 1.52
   * - power at TT on the workload, power report (mW)
     - 59.70
     - 59.66

Leakage at TT is almost all the SRAMs' (1.29 of 1.32 mW), so the recovery gains little on the goal. The worst setup
slack lost 0.19 ps, although no cell on or beside the worst path was swapped; the cause was not found.
