Run 28: the repaired RTL in one pass from a clean checkout
==========================================================

Run 28 builds the repaired RTL (aff990c, see the README's RTL freeze section) with the flow and the two-round ECO on
``main``, in one pass: ``make signoff RUN=run28 THREADS=8`` in a clean clone of 0ff09e5, started with an empty
``build`` folder. The commits after 0ff09e5 change documents and run records only. The build took 3 hours 35 minutes
to the final GDS of the second ECO round (23:24 to 02:59 UTC), and the sign-off, the project's checks and the views
took 42 minutes more.

Result
------

In the project's checkout, on the clone's results (``build/flow/run28_eco2`` linked to the clone), with the lock
compared and ``--record``, sign-off gave SIGNOFF PASS, and ``runs/signoff.csv`` holds its figures. The clone's own
sign-off, inside ``make signoff``, gave
``SIGNOFF PASS zumaia_mf: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record``. Every
project check in the clone passed (lattice, floorplan, grid, stack, thresholds, clocks, reset, survivors, scan,
paths), and the hand-off views were written and read back: setup and hold at the inputs, clock to output, and hold at
the outputs from the minimum models agree with the routed netlist within 1.12 ps at every corner.

.. code-block:: text

   PASS  slack:  setup/func/SS 0.013901 ns, u_control.cfg_salt[128]$_DFFE_PP_/QN to u_sketch/_25971_/ENA
                 hold/func/FF 0.01191 ns, u_verify/p2_input_start[6]$_DFFE_PP_/QN to u_verify/p3_input_start[6]$_DFFE_PP_/D
   PASS  clocks: port_skew/func/SS/clk 0.044412 ns (at most 0.04545), u_prefetch/region_beats[0][6]$_SDFFCE_PN0P_/CLK
                 at 0.5069, mean 0.4625; 0 of 469 port registers over
                 port_skew/func/TT/clk 0.035855 ns (at most 0.04545), u_prefetch/rx_data[21]$_DFF_P_/CLK at 0.3602,
                 mean 0.3244; 0 of 469 port registers over
                 slew/func/TT 57.652 ps (at most 60), u_apb_regs/salt[61]$_SDFFE_PN1P_/CLK; 0 of 12149 pins over
   PASS  goals:  power_mw 52.625 (at most 53.7)
   PASS  ir:     drop/VSS 2.1521 % (at most 3); drop/VDD 2.0727 % (at most 3)

Setup (+13.9 ps) and hold (+11.9 ps) pass sign-off but are under the margins that release 1.2 set itself (+16.5 and
+13.7 ps). Port skew at SS is 44.4 ps against the specification's 45.5, 1.1 ps inside it.

The stages
----------

Each stage of the build was compared with the earlier runs by the hash of its database:

- Synthesis to the routed database (``5_2_route.odb``) equals run 26's: the floorplan, placement, tree and routed
  databases have the same SHA-1 as in run 26's clone.
- The first ECO round's ``6_final.odb`` equals run 27's first round (SHA-1 3e43a1f9). Its log gives the same port
  balance moves, 12,518 exclusive-or cells to xp5, 3,055 cells back to RVT, 12,683 cells changed, and the same stop on a
  pin without an access point (DRT-1231 on ``u_selector/slot_addr[1][21]/SE``), after which all 82,959 nets were
  routed again from their guides.
- The second round differs from run 27's, as ``main`` fixed its register step (9c8633c). It buffered the same eight
  port registers (``u_control.cfg_*``, ``u_counters/snapshot[181]`` and ``[188]``, ``u_selector/row_low[12]`` and
  ``[15]``), resized 41 cells for setup, inserted 55 hold buffers and 5 slew buffers, and returned 76 cells to RVT, as
  in run 27; its own timing read +18.05 ps of setup and +12.16 ps of hold. It now took 75 cells as changed (run 27:
  86,441), and the legaliser moved them 32.6 um in total and 1.5 um at most (run 27: every cell, 48 um and 1.0 um).
  Of the 7,942 nets around them, the incremental routing stopped on a pin without an access point again (DRT-1231 on
  ``u_verify/p3_fail[4]/SI``, a flop that the round did not touch), and the fallback routed all 83,029 nets again
  from their guides, with 0 router markers.

.. list-table:: Run 28 against run 27 and release 1.1 (run 22), from the sign-off report
   :header-rows: 1

   * - Figure
     - Run 22
     - Run 27
     - Run 28
   * - setup at SS, ps
     - +16.5
     - +15.0
     - +13.9
   * - hold at FF, ps
     - +13.7
     - +11.8
     - +11.9
   * - power at TT on the workload, mW
     - 59.65
     - 52.60
     - 52.63
   * - port skew at SS, ps (limit 45.5)
     - 32.2
     - 42.9
     - 44.4
   * - port skew at TT, ps (limit 45.5)
     - within
     - 37.1
     - 35.9
   * - clock-pin slew at TT, ps (limit 60)
     - within
     - 57.5
     - 57.7
   * - mean clock arrival at the port registers at SS, ps
     - 411
     - 462
     - 462.5
   * - worst slew at SS, ps (limit 320)
     - 255.8
     - 289.4
     - 292.1
   * - static IR drop, VDD and VSS
     - 2.07%, 2.16%
     - 2.07%, 2.15%
     - 2.07%, 2.15%
   * - cells routed
     - 95,736
     - 81,432
     - 81,432
   * - SLVT share
     - 1.11%
     - 1.70%
     - 1.70%

The project's power report on the final database (``runs/power/run28_6_final.txt``) gives 52.73 mW, with the logic at
6.60 mW, 1,983 hold buffers and a clock tree of 1,049 cells, as in run 27.

Release 1.2's aim of a mean clock arrival at the port registers of 300 ps or less at SS is missed: 462.5 ps (run 22:
411). The cause is the depth of the tree at SS, up to 14 levels from ``clk`` through one of the 120 clock gates that
release 1.2 infers. The project's own trunk took 84 ps off at the tree stage of run 24 but clocked the gates about
100 ps before the registers that compute their enables, which then missed setup (``runs/run24.rst``).

Not checked
-----------

- The build ran at 0ff09e5, not at the commit that records it; the commits between change ``doc/interface.rst``,
  the README, the integration notes and the run records only.
- The cause of the router's stops on pins without an access point is not found; both rounds fell back to routing every
  net again.
