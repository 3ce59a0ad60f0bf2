Run 18: release 1.0 confirmed in one pass
=========================================

Run 18 is ``make signoff RUN=run18 THREADS=8`` in a clean clone at the tag ``v1.0`` (16f587c), started once and left to
end. Run 17, the run of release 1.0, had been restarted twice in its clone after fixes, and its clone had started at an
earlier commit (``runs/run17.rst``). Run 18 repeats it at the tagged commit with nothing done by hand.

Result
------

The clone gave ``SIGNOFF PASS zumaia_mf: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults,
record``, and every step of ``flow/signoff_checks.sh`` passed: the landing lattice, the sign-off, ``check-place``,
``check-grid``, ``check-stack``, ``check-targets``, ``check-clocks``, ``check-reset``, ``check-scan``, ``report-paths``
and the views with their read-back (``view check: 0 failed``). In the project's checkout, on the clone's results with
the lock compared: ``SIGNOFF PASS zumaia_mf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults,
record``.

Every one of the sign-off command's 91 figures equals run 17's, except the bench's simulation time (3.39 s against
3.50 s): setup +16.5 ps at SS, hold +13.7 ps at FF, 84,759 cells after synthesis, 95,736 routed, IR drop 2.07% and
2.16%, 59.65 mW. The ECO again had nothing to repair (``FLW-0539 eco repair: nothing to repair``) and connected the 728
held clock cells' supplies. With the thread count pinned at 8, the flow repeats run 17's layout.

Times
-----

Started 06:19 and ended 08:20, 2 h 01 min on this machine, while run 19 ran beside it at 8 threads: synthesis 4.2 min,
floorplan 2.2 min, placement 13.1 min, clock tree and repair 11.5 min, global route 11.7 min, detailed route 29.4 min, fill
and final report 7.6 min, ECO and GDS 15 min, sign-off 18 min, project checks and views 14 min.

What went unchecked
-------------------

The views of release 1.0 were written with the constraints' driving cell in every input arc and the clock latency, which
the check of that commit did not catch, because it timed the routed netlist with the same driver. Run 19 writes them
without it.
