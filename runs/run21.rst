Run 21: the minimum timing models in one pass
=============================================

Run 21 is ``make signoff RUN=run21 THREADS=8`` in a clean clone at e727e9b, started once and left to end. Its one change
from release 1.0.1 is in the views: ``make views`` also writes a minimum model at each corner, whose output arcs hold
the earliest delays, and ``make check-views`` reads each latest and minimum model as a pair and checks hold at the
outputs with it (``flow/views_timing.tcl``, ``flow/check_views_timing.tcl``, ``flow/check_views.py``). It is not a
release; release 1.1 (run 22) carries the change.

Result
------

The clone gave ``SIGNOFF PASS zumaia_mf: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults,
record``, and every step of ``flow/signoff_checks.sh`` passed, the views among them. In the project's checkout, on the
clone's results with the lock compared: ``SIGNOFF PASS zumaia_mf: 29 passed; not applicable: frozen, antenna, rebuilt, levels,
faults``, the record check among the passed (the main figures within 2% of ``runs/signoff.csv``). The sign-off figures equal run 20's and run 19's, except the bench's simulation time, and the
routed netlist and DEF are byte for byte run 20's.

The views' port timing, from ``view check: 0 failed``:

::

    pass: SS setup at the inputs of 315 ports (315 timed) within 5.0 ps of the routed netlist, largest 0.71 ps at apb_paddr[6]
    pass: SS hold at the inputs of 315 ports (313 timed) within 5.0 ps of the routed netlist, largest 0.00 ps at s_reg_tdata[28]
    pass: SS clock to output of 169 ports (169 timed) within 5.0 ps of the routed netlist, largest 1.06 ps at m_pf_valid
    pass: SS hold at the outputs, from the minimum model of 169 ports (169 timed) within 5.0 ps of the routed netlist, largest 1.05 ps at m_pf_valid
    pass: TT clock to output of 169 ports (169 timed) within 5.0 ps of the routed netlist, largest 1.07 ps at m_pf_valid
    pass: TT hold at the outputs, from the minimum model of 169 ports (169 timed) within 5.0 ps of the routed netlist, largest 1.06 ps at m_pf_valid
    pass: FF clock to output of 169 ports (169 timed) within 5.0 ps of the routed netlist, largest 1.09 ps at m_pf_valid
    pass: FF hold at the outputs, from the minimum model of 169 ports (169 timed) within 5.0 ps of the routed netlist, largest 1.08 ps at m_pf_valid

The minimum models keep the transition tables of the latest path. To size what that leaves out, one OpenSTA session at
SS and one at FF read run 21's netlist, SPEF and functional constraints as the check does and compared the latest and
the earliest slew at each output port: they differ by at most 0.35 ps at SS and 0.13 ps at FF (``m_pf_id[1]``), on
slews of about 20 ps. That session was run by hand and is not a project check.

Times
-----

Started 10:44 and ended 12:58, 2 h 14 min, beside runs 20 and 22 at 8 threads each: synthesis 3 min, floorplan 2 min,
placement 12 min, clock tree and repair 10 min, global route 12 min, detailed route 36 min, fill and final report 7 min,
ECO and GDS 9 min, sign-off 29 min, project checks and views 14 min.
