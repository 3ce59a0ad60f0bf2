Run 20: release 1.0.1 confirmed in one pass
===========================================

Run 20 is ``make signoff RUN=run20 THREADS=8`` in a clean clone at the tag ``v1.0.1`` (a908742), started once and left
to end. Run 19, the run of release 1.0.1, was built at 53ab123, the commit before the one that records it and carries
the tag; the two differ only in the README, the integration notes and the run records. Run 20 repeats it at the tagged
commit with nothing done by hand.

Result
------

The clone gave ``SIGNOFF PASS zumaia_mf: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults,
record``, and every step of ``flow/signoff_checks.sh`` passed: the landing lattice, the sign-off, ``check-place``,
``check-grid``, ``check-stack``, ``check-targets``, ``check-clocks``, ``check-reset``, ``check-scan``, ``report-paths``
and the views with their read-back (``view check: 0 failed``). In the project's checkout, on the clone's results with
the lock compared: ``SIGNOFF PASS zumaia_mf: 29 passed; not applicable: frozen, antenna, rebuilt, levels,
faults``, the record check among the passed (the main figures within 2% of ``runs/signoff.csv``).

Every one of the sign-off command's 91 figures equals those in ``runs/signoff.csv`` (run 19's), except the bench's
simulation time: setup +16.5 ps at SS, hold +13.7 ps at FF, 84,759 cells after synthesis, IR drop 2.07% and 2.16%,
59.65 mW. The routed netlist and DEF are byte for byte those of run 21, and the SPEF differs only in its date line.

Times
-----

Started 10:47 and ended 13:04, 2 h 17 min, beside runs 21 and 22 at 8 threads each (up to 24 threads on 15 cores from
11:22): synthesis 7 min, floorplan 3 min, placement 11 min, clock tree and repair 11 min, global route 13 min, detailed
route 36 min, fill and final report 7 min, ECO and GDS 9 min, sign-off 28 min, project checks and views 12 min.

What went unchecked
-------------------

The views of release 1.0.1 have no minimum models, so their hold at the outputs stays optimistic (``runs/run19.rst``).
