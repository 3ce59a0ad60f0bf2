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
   * - either odb check
     - a missing database
     - fails
