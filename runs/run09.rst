Run 09: the placed trial netlist
================================

Run 09 placed commit 7bcd524, which holds the builder and prefetch fixes of ``run08.rst`` and connects the supplies of the
repair buffers after detailed placement. It ran ``make place RUN=run09 THREADS=8`` from synthesis.

::

   worst slack max -4.26
   tns max -19.55
   worst slack min 15.03

.. list-table:: Before and after (ps, SS, placement parasitics, no repair)
   :header-rows: 1

   * - Unit
     - Run 08
     - Run 09
   * - ``u_builder``
     - -47.4 (18 endpoints)
     - -4.3 (2 endpoints)
   * - ``u_prefetch``
     - -31.9 (65 endpoints)
     - +12.2
   * - ``u_sketch``
     - +8.3
     - -2.8 (9 endpoints)

Every other unit has positive slack. The worst slack is 0.5% of the period, and the flow's timing repair after the clock
tree has not been run. The floorplan check passed (outline 55.99%, placed 56.22%, core 258.606 x 161.730 um, 486 pins on
their edges, 10 macros in R0 or MY, no cell in a halo, no supply pin off its net, 12,149 scan flops and no plain flop), and
the grid check gave 13.4% of the M6 tracks and 13.5% of the M7 tracks. Of 87,318 placed instances, 4 are SLVT and 4,391
(5.0%) LVT.

The placement picture in the README is this run's database. The hash table flag logic still sits west of the macro band, and
the fingerprint and sketch take the middle of the south half. Timing is met there, so the floorplan was left as it is.

Not run: clock tree, global routing, the fast corner and hold with a built tree.
