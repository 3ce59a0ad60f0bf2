Run 01: first synthesis and placement
======================================

The first synthesis of the full design, with ``SKETCH_K`` = 6, went through floorplan and global and detailed placement
with the project's floorplan, macro placement, pin placement and power grid scripts. The flow was OpenROAD-flow-scripts on
the seven-layer platform, at 909 ps, with four threads.

Cell count and sketch width
---------------------------

A quick mapping of the RTL at ``SKETCH_K`` = 8 (Yosys and ABC on the RVT SS Liberty, no buffering) gave 76,187 cells, against
the 50,000 planned. ``SKETCH_K`` changes about 2,000 cells a component, so 6, the smallest accepted value, comes nearest, and
the design was set to 6. The flow's hierarchical synthesis at ``SKETCH_K`` = 6 gave:

::

   80595 cells
   Chip area for top module '\zumaia_mf': 21981.736140
     of which used for sequential elements: 3488.177520 (15.87%)

The units that exceed their plan are the 24 shingle hash lanes (572 XOR gates each after the hash was rewritten as one XOR
over a constant row per bit), the verify (delay line, region window and queues) and the record FIFO (1,040 flip-flops).
The outline was sized from this synthesis, as described in the floorplan notes.

Timing
------

Timing at SS with placement parasitics and no timing repair, from ``3_place.odb``:

::

   worst slack max -310.92
   tns max -249064.33
   worst slack min 14.64

.. list-table:: Worst slack by unit of the endpoint (ps)
   :header-rows: 1

   * - Unit
     - Worst slack
     - Failing endpoints
     - Cause
   * - ``u_counters``
     - -323
     - 154
     - 32-bit counter adds mapped as ripple chains
   * - ``u_table_a``, ``u_table_b``
     - -220
     - 575 each
     - builder engine state, then the 256:1 lookup of the written flags, then the flag set enables
   * - ``u_builder``
     - -138
     - 86
     - the same lookup into the read-modify-write registers
   * - ``u_verify``
     - -124
     - 255
     - hit arithmetic through a ripple adder into the hit queue
   * - ``u_probe``
     - -86
     - 3
     - population count of dropped anchors
   * - ``u_prefetch``
     - -84
     - 53
     - the builder's combinational pending flag into the region decision
   * - ``u_sketch``
     - -83
     - 542
     - salt XOR, 32-bit compare and select in one stage
   * - ``u_record_out``
     - -17
     - 124
     - FIFO write decode

Fix
---

Each path was shortened in the RTL without changing any outcome at the ports: split counters with a registered carry, the
written flag of the queue head read a cycle early, registered event counts, a registered hit-queue head, and a comparator
that takes the salt into account without an XOR in the select path. The adder map of the platform was also left out of
synthesis, because its full-adder cells formed the ripple chains. All twelve bench runs passed after the change.

Placement picture
-----------------

``run01_placement.png`` shows macros in dark grey and standard cells coloured by unit. It was drawn by
``flow/placement_map.tcl`` and ``flow/placement_map.py`` from ``3_place.odb``. The hash table flag logic (purple) sits in the
north-west, away from its macros, and the region hash (cyan) sits west of the macro band. The fingerprint (orange) and sketch
(yellow) occupy the middle of the south half rather than the west region of the plan.
