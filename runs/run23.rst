Run 23: release 1.1 confirmed in one pass
=========================================

Run 23 is ``make signoff RUN=run23 THREADS=8`` in a clean clone at the tag ``v1.1`` (980f1ca), started once and left to
end. Run 22, the run of release 1.1, was built at a0b8935, which differs from the tagged commit only in the README, the
integration notes and the run records. Run 23 repeats it at the tagged commit with nothing done by hand.

Result
------

The clone gave ``SIGNOFF PASS zumaia_mf: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults,
record``, and every step of ``flow/signoff_checks.sh`` passed: the landing lattice, the sign-off, ``check-place``,
``check-grid``, ``check-stack``, ``check-targets``, ``check-clocks``, ``check-reset``, ``check-survivors``,
``check-scan``, ``report-paths`` and the views with their read-back (``view check: 0 failed``). In the project's
checkout, on the clone's results with the lock compared: ``SIGNOFF PASS zumaia_mf: 29 passed; not applicable: frozen,
antenna, rebuilt, levels, faults``, the record check among the passed (the main figures within 2% of
``runs/signoff.csv``).

Every one of the sign-off command's 91 figures equals run 22's, except the bench's simulation time. The routed netlist
and DEF are byte for byte those of run 22. Hold at the outputs from the minimum models is within 1.05, 1.06 and 1.08 ps
of the routed netlist at SS, TT and FF, as in run 22.

Times
-----

Started 14:15 and ended 16:18, 2 h 03 min, beside a run of ``.ci/run`` for its first 16 minutes: synthesis 3 min,
floorplan 1 min, placement 10 min, clock tree and repair 10 min, global route 13 min, detailed route 31 min, fill and
final report 7 min, ECO and GDS 9 min, sign-off 21 min, project checks and views 18 min.
