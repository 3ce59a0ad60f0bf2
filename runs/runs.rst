Runs
====

Each run went through synthesis, floorplan and placement at 909 ps with the project's hooks. For runs 01 to 09, slack is
setup at SS from the placed database with placement parasitics and no timing repair, and hold is at SS with ideal clocks.
Runs 10 to 14 and 16 to 19 were routed and went through the sign-off command: their slack is the sign-off command's, with extracted parasitics, setup at SS and hold at
FF, over both modes, and its DRC column counts the router checker's markers. Area is the placed standard cell and macro
area over the core.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells (synthesis)
     - Area (um\ :sup:`2`, utilisation)
   * - 01
     - 4362c96
     - detailed placement
     - -311
     - -249
     - 14.6
     - not routed
     - not routed
     - 80,595
     - 23,346 (57%)
   * - 03
     - uncommitted working copy with part of the timing fixes, without the kit's adder map
     - detailed placement
     - -192
     - -145
     - 14.6
     - not routed
     - not routed
     - 81,237
     - 23,443 (56%)
   * - 04
     - as 03, with the kit's adder map (1,278 full and half adder cells in the netlist)
     - detailed placement
     - -307
     - -201
     - 14.4
     - not routed
     - not routed
     - 80,825
     - 23,347 (56%)
   * - 05
     - 6ef4b34 (the RTL of 1d4882c)
     - detailed placement
     - -28.6
     - -2.2
     - 14.7
     - not routed
     - not routed
     - 83,711
     - 23,533 (56%)

   * - 08
     - 6ef4b34, final flow scripts
     - detailed placement
     - -47.4
     - -2.0
     - 14.7
     - not routed
     - not routed
     - 82,899 placed
     - 56.28% placed

   * - 09
     - 7bcd524
     - detailed placement
     - -4.3
     - -0.02
     - 15.0
     - not routed
     - not routed
     - 83,595
     - 56.22% placed

   * - 10
     - c1bbb5b (RTL of e6707cc)
     - GDS and full sign-off
     - +8.0
     - 0
     - +2.8
     - 0 (global routing)
     - 4 router markers, 0 DRC deck markers beyond the stock blocks'
     - 83,585
     - 57.8% placed (88,465 cells)

   * - 11
     - ee1ba57 (RTL of e6707cc)
     - GDS and full sign-off, from a clean checkout
     - +18.3
     - 0
     - +5.1
     - 0 (global routing)
     - 0 router markers, 0 DRC deck markers beyond the stock blocks'
     - 84,792
     - 56.05% at the floorplan (94,584 cells routed)

   * - 12
     - cfa5150 (RTL of e6707cc)
     - GDS and full sign-off, SIGNOFF PASS, from a clean checkout
     - +11.3
     - 0
     - +13.3
     - 0 (global routing)
     - 0 router markers, 0 DRC deck markers beyond the stock blocks'
     - 84,792
     - 56.05% at the floorplan (96,090 cells routed)

   * - 13
     - 22af31d (RTL of e6707cc)
     - ``make signoff`` from a clean checkout in one pass, SIGNOFF PASS; figures equal to run 12's
     - +11.3
     - 0
     - +13.3
     - 0 (global routing)
     - 0 router markers, 0 DRC deck markers beyond the stock blocks'
     - 84,792
     - 56.05% at the floorplan (96,090 cells routed)

   * - 14
     - a784e49 (reset synchronisers asserting on the clock edge)
     - GDS and ECO from a clean checkout; sign-off in the project's checkout, 27 checks passed, crossings and record
       failed
     - +11.7
     - 0
     - +16.5
     - 0 (global routing)
     - 0 router markers, 0 DRC deck markers beyond the stock blocks'
     - 84,759
     - 56.05% at the floorplan (95,689 cells routed)

   * - 15
     - c1a29a1 (RTL of a784e49), output drivers at their pins
     - global route, stopped: repair swapped clock buffers to SLVT
     - -54.8 (flow estimate)
     - -9.8 (flow estimate)
     - not read
     - 0 (global routing)
     - not routed
     - 84,759
     - 56.05% at the floorplan

   * - 16
     - 8b32b44 (RTL of a784e49)
     - ``make signoff`` from a clean checkout, SIGNOFF PASS; routing redone once after a stop by mistake
     - +11.7
     - 0
     - +16.5
     - 0 (global routing)
     - 0 router markers, 0 DRC deck markers beyond the stock blocks'
     - 84,759
     - 56.05% at the floorplan (95,689 cells routed)

   * - 17
     - 091a4cb (RTL of a784e49), output drivers at their pins, clock tree held against repair
     - ``make signoff`` from a clean checkout, SIGNOFF PASS, every project check and the views; release 1.0
     - +16.5
     - 0
     - +13.7
     - 0 (global routing)
     - 0 router markers, 0 DRC deck markers beyond the stock blocks'
     - 84,759
     - 56.05% at the floorplan (95,736 cells routed)

   * - 18
     - 16f587c (tag ``v1.0``)
     - ``make signoff`` from a clean checkout in one pass, SIGNOFF PASS, every project check and the views; figures equal
       to run 17's
     - +16.5
     - 0
     - +13.7
     - 0 (global routing)
     - 0 router markers, 0 DRC deck markers beyond the stock blocks'
     - 84,759
     - 56.05% at the floorplan (95,736 cells routed)

   * - 19
     - 53ab123, timing models without the driving cell
     - ``make signoff`` from a clean checkout in one pass, SIGNOFF PASS, every project check and the views; layout equal to
       run 18's; release 1.0.1
     - +16.5
     - 0
     - +13.7
     - 0 (global routing)
     - 0 router markers, 0 DRC deck markers beyond the stock blocks'
     - 84,759
     - 56.05% at the floorplan (95,736 cells routed)

   * - 20
     - a908742 (tag ``v1.0.1``)
     - ``make signoff`` from a clean checkout in one pass, SIGNOFF PASS, every project check and the views; figures equal
       to run 19's
     - +16.5
     - 0
     - +13.7
     - 0 (global routing)
     - 0 router markers, 0 DRC deck markers beyond the stock blocks'
     - 84,759
     - 56.05% at the floorplan (95,736 cells routed)

   * - 21
     - e727e9b, minimum timing models
     - ``make signoff`` from a clean checkout in one pass, SIGNOFF PASS, every project check and the views with the minimum
       models; layout equal to run 20's
     - +16.5
     - 0
     - +13.7
     - 0 (global routing)
     - 0 router markers, 0 DRC deck markers beyond the stock blocks'
     - 84,759
     - 56.05% at the floorplan (95,736 cells routed)

   * - 22
     - a0b8935, minimum timing models and the survivors' proofs
     - ``make signoff`` from a clean checkout in one pass, SIGNOFF PASS, every project check and the views; layout equal to
       run 21's; release 1.1
     - +16.5
     - 0
     - +13.7
     - 0 (global routing)
     - 0 router markers, 0 DRC deck markers beyond the stock blocks'
     - 84,759
     - 56.05% at the floorplan (95,736 cells routed)

   * - 23
     - 980f1ca (tag ``v1.1``)
     - ``make signoff`` from a clean checkout in one pass, SIGNOFF PASS, every project check and the views; figures equal
       to run 22's
     - +16.5
     - 0
     - +13.7
     - 0 (global routing)
     - 0 router markers, 0 DRC deck markers beyond the stock blocks'
     - 84,759
     - 56.05% at the floorplan (95,736 cells routed)
   * - 24
     - 4f61984, clock gates inferred and merged, chains restitched by clock leaf, leaf clusters of 30
     - ``make signoff`` from a clean checkout in one pass; SIGNOFF FAIL on the power goal (55.38 mW against 53.7) and on
       clock-pin slew at TT (71.2 ps on 6 pins); every other check passed
     - +14.5
     - 0
     - +8.0
     - 0 (global routing)
     - 0 router markers, 0 DRC deck markers beyond the stock blocks'
     - 76,699
     - 53.96% at the floorplan (89,301 cells placed)
   * - 25
     - a312dca to routing, bf01ab9 from the ECO on; no dummy loads, hold margin 15 ps with delay cells, ECO setup and
       hold repair, threshold recovery
     - ``make signoff`` from a clean checkout in two passes (the first ECO stopped); SIGNOFF OPEN on the power goal
       (53.80 mW against 53.7) and clock-pin slew at TT (63.5 ps on 4 pins); every project check and the views passed
     - +8.8
     - 0
     - +14.0
     - 0 (global routing)
     - 0 router markers, 0 DRC deck markers beyond the stock blocks'
     - 76,699
     - 53.96% at the floorplan (81,186 cells routed)
   * - 26
     - aff990c; the three repairs after freeze, with release 1.2's flow and the clock outlier fix
     - ``make signoff`` from a clean checkout in one pass; SIGNOFF OPEN on the power goal (53.87 mW against 53.7) and
       port skew at SS and TT (77.0 and 51.4 ps against 45.5); clock-pin slew within; every project check and the
       views passed
     - +17.7
     - 0
     - +13.9
     - 0 (global routing)
     - 0 router markers, 0 DRC deck markers beyond the stock blocks'
     - 76,634
     - 53.94% at the floorplan (81,329 cells routed)
   * - 27
     - aff990c; run 26 with the port balance and the xp5 downsizing in a two-round ECO
     - run 26's routed stages, then ``make signoff`` from the ECO (first round at 83336e4, second round and sign-off at
       6f3bbf0); SIGNOFF PASS in the checkout with the lock compared; port skew 42.9 ps at SS, power 52.60 mW; every
       project check and the views passed
     - +15.0
     - 0
     - +11.8
     - 0 (global routing)
     - 0 router markers, 0 DRC deck markers beyond the stock blocks'
     - 76,634
     - 53.94% at the floorplan (81,432 cells routed)
   * - 28
     - aff990c; run 27's flow with the second ECO round's register step fixed
     - ``make signoff`` from a clean checkout of 0ff09e5 in one pass; SIGNOFF PASS in the clone and in the checkout with
       the lock compared; port skew 44.4 ps at SS, power 52.63 mW; every project check and the views passed
     - +13.9
     - 0
     - +11.9
     - 0 (global routing)
     - 0 router markers, 0 DRC deck markers beyond the stock blocks'
     - 76,634
     - 53.94% at the floorplan (81,432 cells routed)

Records: ``run28.rst`` (the repaired RTL in one pass from a clean checkout), ``run27.rst`` (the port balance and the xp5 downsizing in the ECO), ``run26.rst`` (the three RTL repairs laid out), ``run25.rst`` (the release 1.2 candidate, its trials and the ECO trial), ``run24.rst`` (clock gating, its trials at the tree stage, and threshold recovery), ``run23.rst`` (release 1.1 in one pass), ``run22.rst`` (release 1.1), ``run21.rst`` (the minimum models), ``run20.rst`` (release 1.0.1 in one pass), ``run19.rst`` (release 1.0.1), ``run18.rst`` (release 1.0 in one pass), ``run17.rst`` (release 1.0), ``run16.rst`` (the closure run, its reset paths and the clock tree), ``run14.rst`` (the reset change and the widened reset exceptions), ``run15.rst`` (a repair that moved the clock), ``run12.rst`` (the fanout limit, the first signed-off design, and run 13), ``run11.rst`` (make signoff from a clean checkout and its sign-off), ``run10.rst`` (scan, clock tree, routing and the first full sign-off), ``run01.rst`` (first synthesis, sketch width and the failing paths) and ``run05.rst`` (the RTL timing fixes), ``run08.rst`` (the final flow scripts and the last RTL fixes), ``run09.rst`` (the placed trial netlist).
