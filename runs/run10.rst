Run 10: scan chains, clock tree, routing and the first full sign-off
====================================================================

Run 10 took the trial netlist of run 09 (RTL of 7bcd524, unchanged since) from its floorplan through scan stitching, the
clock tree, routing and GDS, with 8 threads. Synthesis and floorplan were taken over from run 09, whose inputs had not
changed.

Scan
----

``flow/scan_stitch.tcl`` ran after global placement. It split the 11,880 ``clk`` flops into 15 stripes of 792 by x and put
the 269 ``pclk`` flops on chain 15. Each chain climbs the west half of its stripe and returns on the east half in bins of
eight rows, so both ends lie on the south edge with the scan ports. The scan inputs got an input buffer each and the tie
cells on the scan outputs gave way to output buffers.

::

   [INFO FLW-0515] scan stitch: chain 0 has 792 flops
   [INFO FLW-0515] scan stitch: chain 15 has 269 flops

The scan-in nets add about 61 mm of half-perimeter wire, 4.5 um a flop on average. The scan shift simulation passed on the
stitched databases after global placement, after resizing and after detailed placement.

The placed setup slack at SS before repair was -58.9 ps (73 endpoints in the sketch unit, from the salt registers of the
control unit), against -4.3 ps in run 09. The salt registers fan out to every component of the sketch, and the
placement of this run put them further away. Repair after the tree removed the miss.

Clock tree, first attempt
-------------------------

The tree builder put the 14 clock gates on a tree of their own ("Clock net clk for macros has 14 sinks"), built a tree
under each gate's output, and balanced the ungated registers against the gated ones with 11 delay buffers. The registers
came out between 421 and 533 ps of insertion at SS, and the gates' clock pins at about 216 ps. Repair after the tree
started at -447 ps on 3,530 endpoints, worst at ``m_pf_valid``, and did not move past -302 ps in 370 iterations, so the run
was stopped.

The cause was the repair script, which had freed ``test_mode`` as well as ``scan_en``. With ``test_mode`` free, the reset
pins reach the logic through the reset synchronisers' bypass, and those paths were timed against the output budgets with
the reset input delay counted from the mean clock arrival. The functional mode holds ``test_mode`` low, so the script now
frees only ``scan_en``.

The clock report on the tree showed two more faults. The SRAM wrappers' ``ICGx1`` drove the macro clock pin alone, on a
net that the tree builder does not buffer, and the pin's slew was 177 to 197 ps at TT against sign-off's 60 ps. Those ten
gates are now sized to ``ICGx4`` before repair. And ``scan_en`` reached global routing as one net of 12,164 loads,
because it was a constant through placement, so ``repair_design`` now runs once it is free.

Clock tree and repair
---------------------

With those changes, repair after the tree met setup with its 5 ps margin and hold with its 15 ps margin, on placement
parasitics, at both corners loaded in one session.

The tree after repair, from ``make check-clocks STAGE=4_cts`` (placement parasitics; the clock-pin slew is the largest of
the group):

.. list-table::
   :header-rows: 1

   * - Corner
     - Group
     - Sinks
     - Insertion min / mean / max (ps)
     - Skew (ps)
     - Largest from mean (ps)
     - Slew (ps)
   * - SS
     - ``clk`` registers and macros
     - 11,892
     - 420.6 / 549.7 / 643.2
     - 222.6
     - 129.1
     - 89.2
   * - SS
     - ``clk`` port registers
     - 468
     - 509.7 / 566.5 / 643.2
     - 133.4
     - 76.7
     - 47.7
   * - SS
     - SRAM clock pins
     - 10
     - 420.6 / 454.4 / 491.0
     - 70.4
     - 36.6
     - 89.2
   * - TT
     - SRAM clock pins
     - 10
     - 309.0 / 334.4 / 371.6
     - 62.7
     - 37.3
     - 59.7
   * - FF
     - ``clk`` port registers
     - 468
     - 284.0 / 333.1 / 400.7
     - 116.7
     - 67.6
     - 26.2
   * - SS
     - ``pclk`` registers
     - 271
     - 174.7 / 181.3 / 195.0
     - 20.3
     - 13.7
     - 56.9

The gated branches make the spread. The port registers lie up to 77 ps from their mean at SS, where sign-off allows 5% of
the period, so the ``clocks`` check is expected to fail on them until the gated and ungated branches are balanced more
closely.

Global routing
--------------

Global routing found no overflow on any layer, with 678 mm of wire. M2 to M4 carry most of it (36%, 28% and 20% of their
resources), M6 12%, and M5 and M7 under 5%. Repair after global routing added 19 setup and 57 hold buffers and ended with
no setup or hold violation at the flow's margins.

Detailed routing
----------------

The router ended at 4 markers after 64 iterations (32,847 after the first), all metal spacing between a macro's
obstruction and a wire on a pin at the macro's edge::

   violation type: Metal Spacing
       srcs: inst:u_table_a/bank_slice\[1\].ram/macro net:u_table_a/bank_slice\[0\].rdata\[0\]
       bbox = (129.0160, 121.8720) - (129.0400, 121.9200) on Layer M4

Three lie where two SRAMs of a column abut (the table banks at y = 121.872 um and the sketch store at y = 48.96 um), on
the lowest read-data pin of the upper macro, 48 nm above the lower macro's obstruction. The fourth is on M2 beside buffer
A's odd macro. A floorplan with a gap between stacked macros would remove the first three; that has not been tried.

Sign-off
--------

``signoff run signoff/zumaia_mf.toml -D run=run10 -j 12 --record`` ran every check on the routed database and its GDS in
44 minutes. Every check passed except these three:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - routing
     - the 4 markers above
   * - electrical
     - 46 pins over the 320 ps slew limit at SS, 62 at FF, worst 349 ps at ``u_builder/_14446_/B`` on a ``BUFx10`` net of
       105 loads
   * - rtl
     - 3,444 of 11,705 registers and 40 macro inputs differ, and 532 RTL registers have no partner. Synthesis names the
       registers of unpacked arrays by a flattened index (the RTL's ``u_probe`` ``wait_valid[1][0]`` is
       ``wait_valid[0][2]`` in the netlist), so the comparison pairs them wrongly. ``equiv`` and ``gatesim`` pass on the
       same netlist.

.. list-table:: Main figures
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, SS, both modes
     - +8.0 ps (func), +1,015 ps (shift)
   * - hold slack, FF
     - +2.8 ps
   * - clock latency at SS, skew, clock-pin slew
     - 441 ps, 98 ps, 47.5 ps
   * - port skew
     - 32.2 ps
   * - power on the workload (TT)
     - 60.1 mW, of which 25.1 mW in the macros and 7.0 mW in the clock
   * - static IR drop
     - 2.24% (15.7 mV) from the M7 landing lattice
   * - DRC
     - 0 markers beyond the stock blocks' (34,612 stock markers)
   * - utilisation placed
     - 57.8%, 88,465 cells
   * - wire
     - 530 mm, most on M3 (187 mm), M4 (135 mm) and M2 (130 mm)

The project's own checks on the final database: the stack check finds no shape on V7, M8, V8, M9 or V9 in the GDS, the grid
takes 13.4% of the M6 tracks and 13.5% of M7's, SLVT is on 586 of 88,465 cells (0.66%, LVT 4.97%), and the clock report
at SS with the flow's SPEF gives the port registers within 27.1 ps of their mean.
The scan shift simulation of the final netlist pushed a 64-bit pattern through all 16 chains (12,149 flops) in 856 shift
cycles, the four-state reset simulation found no control output unknown on 1,001 ``clk`` and 91 ``pclk`` edges, and the
floorplan check passed on the placed database.

ECO on the routed database
--------------------------

``make eco`` runs ``flow/eco_repair.tcl`` on the routed database in a folder of its own. On run 10, ``repair_design``
found 7 slew violations with its 10% margin and inserted 8 buffers. The first attempt destroyed the wires of the 58 nets
on changed cells and of the 4 marked nets, and detailed routing stopped 20 minutes in::

   [ERROR DRT-1231] Pin u_verify/p1_data\[31\]$_DFFE_PP_/D does not have access point

That flop had not been touched, but a cell beside it had moved. The script now also destroys the wires on the cells
within 2 um of every changed cell (23 cells changed, 1,199 nets). The second attempt went from 2,895 markers after the
router's first pass to 305 after the second, and then stopped on the same pin, whose net had been rerouted this time. So
the old wires are not the cause. A third attempt kept a free site on each side of the 8 new buffers during legalisation
and stopped on the same pin after the same passes (311 markers left), so the new buffers are not the cause either. The
cause has not been found. The padding was not kept, and the ECO gives no database yet: the sign-off figures stay those of
run 10 before it.

A fourth attempt, with the script of commit ee1ba57, locked every cell that was already placed while the new buffers were
legalised, so only the 8 buffers changed (1,132 nets routed again). It stopped on the same pin after the same two passes
(320 markers), so moved cells are not the cause either. The script then destroyed the wires of the 130 nets on the cells
within 2 um of that flop and ran the router again in the same session. That pass got past the pin, but the markers fell
from 3,206 to 263 by the sixth iteration and stayed there to the twentieth, spread over the whole core (82 metal spacing,
107 end-of-line keep-out, 39 corner spacing and 15 shorts, most on M2). The flow's final report then showed no slew
violation at SS (slack +17.6 ps against the 320 ps limit), but a database with 263 markers is worse than run 10's, so it
was not signed off. The flop sits at (172.42, 77.22) um, 2.4 um below region buffer A's even macro; why the router finds
no access point to its D pin only when the design is already routed is not known.

