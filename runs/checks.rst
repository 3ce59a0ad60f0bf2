Project checks on bad inputs
============================

Each check that the project writes was run once on a damaged input and failed as it should. The damaged inputs were made in
``build/`` and are not kept.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - ``flow/check_floorplan.tcl``
     - a placed database with one macro turned to MX, one data pin moved to the south edge and the top routing layer set
       to M8
     - 7 FAIL lines, exit 1
   * - ``flow/check_floorplan.tcl``
     - the placed database of run 08 after ``global_connect``, with the VDD pin of one cell disconnected
     - ``FAIL: 1 supply pins off their supply net _1216_/VDD``
   * - ``flow/check_floorplan.tcl``
     - the placed database of run 08 as the flow left it, before supplies were connected after placement
     - 9,222 supply pins off their supply net, which led to ``flow/connect_supplies.tcl`` after detailed placement
   * - ``flow/check_grid.tcl``
     - 128 extra M7 straps added to the grid
     - fails at 35.1% of the M7 tracks
   * - ``flow/check_stack.py``
     - test GDS files holding one M8 shape and one V7 shape, and a missing file
     - fails on each
   * - ``flow/check_floorplan.tcl``, scan chains
     - the placed database of run 09, whose scan outputs are still tied low
     - ``FAIL: 0 of 16 scan outputs driven by a scan flop``
   * - ``flow/check_targets.tcl``
     - a copy of the placed database of run 09 with every third RVT logic cell swapped to its SLVT twin
     - ``FAIL: SLVT on 25945 of 82519 cells (31.44%, limit 25%)``, exit 1
   * - ``flow/clock_report.tcl``
     - the placed databases of runs 09 and 10, which have no clock tree, a missing database and a missing SPEF file
     - fails on each (``no clock tree is built on clk``)
   * - ``tests/sim/reset_check.py``
     - a copy of the RTL in which the reset of the ingest unit's ``in_frame`` register is removed
     - ``s_data_tready`` unknown from 43.227 ns, FAIL
   * - ``tests/sim/scan_shift.py``
     - the placed database of run 09 (scan outputs tied low), and a stitched copy with one flop of chain 3 moved to pclk
     - FAIL on the tied ports and the 12,149 unchained flops, and on the clock change in chain 3
   * - ``make check-lattice``
     - the floorplan of run 10, whose core is 0.648 um narrower than run 11's, against the landing points written from run 11
     - ``diff`` shows both rails' points 0.324 um apart, ``Error 1``
   * - ``flow/eco_repair.tcl``, marker guard
     - run 11's ECO, whose fourth routing attempt left 2,288 markers on a database that had none
     - ``ERROR FLW-0538 eco repair: routing left 2288 markers, more than the 0 it started from``, exit 2
   * - either odb check
     - a missing database
     - fails
   * - ``flow/check_floorplan.tcl``, fixed outline
     - run 14's placed database checked against the outline of run 10 (core 2.16 2.16 258.606 163.890, die 262.872 x
       166.050)
     - ``FAIL: core 2.160 2.160 261.414 164.160 (fixed at 2.160 2.160 258.606 163.890)`` and the same for the die
   * - ``flow/check_views.py``
     - copies of the development run's views with one pin moved to the wrong edge, an obstruction on M8, a setup arc
       shifted by 20 ps, the functional SDC with its ``source`` line put back, two views missing, and the tools left off
       ``PATH``
     - fails on each, for example ``FAIL: 486 signal pins on the edges ... s_data_tdata[0] on east, expected west``
   * - ``flow/check_views.py``, clock to output
     - run 14's views, whose output drivers stood up to 90 um from their pins
     - ``FAIL: SS clock to output of 169 ports (169 timed) within 5.0 ps of the routed netlist, largest 13.90 ps at
       m_pf_addr[38], 40 over``, which led to ``flow/port_buffers.tcl``
   * - ``flow/check_views.py``, driving cell
     - run 17's views, the models of release 1.0, made with the constraints' driving cell on every input, checked with
       both sides driven ideally
     - ``FAIL: SS clock to output of 169 ports (169 timed) within 5.0 ps of the routed netlist, largest 40.28 ps at
       s_reg_tready, 169 over``, and the same for setup and hold at the inputs, 9 failures in all; the views made again
       from the same database without the driving cell pass (largest 1.09 ps)
   * - ``flow/check_views.py``, minimum model
     - the FF views of run 19's database with the latest model copied in place of the minimum model
     - ``FAIL: FF hold at the outputs, from the minimum model of 169 ports (169 timed) within 5.0 ps of the routed
       netlist, largest 76.41 ps at s_reg_tready, 168 over``; with the minimum model written by ``flow/views_timing.tcl``
       it passes (largest 1.08 ps)
   * - ``tests/equiv/survivors.py``
     - a mutant that is not equivalent, given with ``--mutation``: the start condition of ``rtl/zm_control.v`` without
       its ``idle`` term
     - ``FAIL: given: not proved, 1 of 246 matched signals not proved equal``, exit 1; the survivor itself, the start
       condition without its ``running`` term, is proved (246 of 246)
   * - ``flow/path_report.tcl``
     - run 14's final database, whose stage constraints still held the widened reset exceptions
     - prints ``set_max_delay -ignore_clock_latency -from [get_ports {rst_n}] 909.0000`` among the exceptions on the reset
       pins, which led to ``constraints/reset_pins.sdc``
   * - ``flow/power_report.tcl``
     - run 22's placed database with its own activity read under a scope that the activity file does not hold
       (``zumaia_mf_tb/wrong``)
     - ``power report FAIL: read_saif annotated no pins under scope zumaia_mf_tb/wrong``, exit 1
   * - ``flow/check_floorplan.tcl``, utilisation at most 1 point over the target and 5 under
     - the placed database of the first clock-gated netlist (53.94%) checked against a target of 50%
     - ``FAIL: utilisation 53.94% in the fixed outline (target 50%, at most 1 point over and 5 under)``; against the
       outline's target of 56% it passes
