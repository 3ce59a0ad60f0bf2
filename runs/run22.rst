Run 22: release 1.1, minimum timing models and the survivors' proofs
====================================================================

Run 22 is ``make signoff RUN=run22 THREADS=8`` in a clean clone at a0b8935, started once and left to end. It is the run
of release 1.1. Its changes from release 1.0.1 are in the views and the project checks, not in the layout:

- ``make views`` writes a minimum model at each corner beside the latest one, and ``make check-views`` checks hold at the
  outputs with the pair (as run 21, ``runs/run21.rst``);
- ``make check-survivors`` (``tests/equiv/survivors.py``) tries to prove each mutant that survives the bench equivalent
  to its module, and ``make signoff`` runs it among the project checks.

The flow's inputs are those of runs 17 to 21.

Result
------

The clone gave ``SIGNOFF PASS zumaia_mf: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults,
record``, and every step of ``flow/signoff_checks.sh`` passed: the landing lattice, the sign-off, ``check-place``,
``check-grid``, ``check-stack``, ``check-targets``, ``check-clocks``, ``check-reset``, ``check-survivors``,
``check-scan``, ``report-paths`` and the views with their read-back (``view check: 0 failed``). In the project's
checkout, on the clone's results with the lock compared and ``--record``: ``SIGNOFF PASS zumaia_mf: 28 passed; not
applicable: frozen, antenna, rebuilt, levels, faults, record``, which wrote ``runs/signoff.csv`` (unchanged, since
its figures equal run 19's).

The routed netlist and DEF are byte for byte those of runs 20 and 21, and the SPEF differs only in its date line. The
sign-off command's 91 figures equal run 21's, except the bench's simulation time: setup +16.5 ps at SS, hold +13.7 ps at
FF, shift mode setup +4,885 ps, slew 255.8 ps, IR drop 2.07% (VDD) and 2.16% (VSS), 59.65 mW at TT on the workload,
coverage 99.91% and 99.64%, mutants 28 of 30 and 19 of 20. ``make picture RUN=run22`` draws ``runs/layout.png`` byte for
byte as from runs 17 and 19.

The survivors' proofs:

::

    pass: control-running: proved, 246 matched signals proved equal
    open: record-hold: not proved, 3 of 1748 matched signals not proved equal
    open: builder-handover: not proved, 1 of 3761 matched signals not proved equal
    survivors: 3 tried, 0 failed, 2 open (judged by reading the RTL, not proved)

The views' port timing equals run 21's to the hundredth of a picosecond: clock to output within 1.06, 1.07 and 1.09 ps
of the routed netlist at SS, TT and FF, hold at the outputs from the minimum models within 1.05, 1.06 and 1.08 ps, and
setup and hold at the inputs within 0.71 ps, all against a tolerance of 5 ps.

Times
-----

Started 11:22 and ended 13:33, 2 h 11 min, beside runs 20 and 21 until 13:04: synthesis 3 min, floorplan 2 min,
placement 15 min, clock tree and repair 12 min, global route 14 min, detailed route 39 min, fill and final report 7
min, ECO and GDS 8 min, sign-off 14 min, project checks and views 17 min.

What went unchecked
-------------------

Two of the three surviving mutants are not proved: each rests on another unit's behaviour, and no proof at the scope of
two units was tried. The minimum models keep the latest path's transition tables, which differ from the earliest by at
most 0.35 ps at the outputs (run 21, measured by hand). No chip-level tool has placed the views. The SRAM views are
typical only and their GDS is empty.
