Run 19: release 1.0.1, timing models without the driving cell
=============================================================

Run 19 is ``make signoff RUN=run19 THREADS=8`` in a clean clone at 53ab123, started once and left to end. It is the run of
release 1.0.1. The one change from release 1.0 is in the hand-off views: the timing models are written from constraints
without their driving cell, and the read-back times both sides with ideally driven pins (``flow/views_timing.tcl``,
``flow/check_views.py``). The flow's inputs are those of run 17 and run 18.

Why
---

``write_timing_model`` counts the delay of the constraints' ``BUFx4_ASAP7_75t_R`` into every input arc and into the
clock latency of the model. A parent that drives the pins itself would then count a driver twice. Checked against the
routed netlist with ideally driven pins, run 17's models were up to 40.3 ps off at SS (clock to output of
``s_reg_tready``), 22.0 ps at TT and 12.8 ps at FF, and setup and hold at the inputs up to 33.9 ps at SS, 9 failures in
all (``runs/checks.rst``). The integration notes had put the driver's share at about 3 ps at SS, which was wrong.

Result
------

The clone gave ``SIGNOFF PASS zumaia_mf: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults,
record``, and every step of ``flow/signoff_checks.sh`` passed, the views among them. In the project's checkout, on the
clone's results with the lock compared and ``--record``: ``SIGNOFF PASS zumaia_mf: 28 passed; not applicable: frozen,
antenna, rebuilt, levels, faults, record``, which wrote ``runs/signoff.csv``.

The routed netlist, DEF and SPEF are the same as run 18's, and the sign-off command's figures equal run 17's and run
18's, except the bench's simulation time: setup +16.5 ps at SS, hold +13.7 ps at FF, shift mode setup +4,885 ps, slew
255.8 ps, IR drop 2.07% (VDD) and 2.16% (VSS), 59.65 mW at TT on the workload, port register skew 32.2 ps, coverage
99.91% and 99.64%, mutants 28 of 30 and 19 of 20. ``make picture`` from run 19 draws ``runs/layout.png`` byte for byte as
from run 17.

The views' read-back, from ``view check: 0 failed``:

::

    pass: SS setup at the inputs of 315 ports (315 timed) within 5.0 ps of the routed netlist, largest 0.71 ps at apb_paddr[6]
    pass: SS hold at the inputs of 315 ports (313 timed) within 5.0 ps of the routed netlist, largest 0.00 ps at s_reg_tdata[28]
    pass: SS clock to output of 169 ports (169 timed) within 5.0 ps of the routed netlist, largest 1.06 ps at m_pf_valid
    note: SS model hold slack at the outputs differs from the routed netlist's by +11.7 to +144.4 ps, since the model keeps only the latest clock to output delay
    pass: TT clock to output of 169 ports (169 timed) within 5.0 ps of the routed netlist, largest 1.07 ps at m_pf_valid
    pass: FF clock to output of 169 ports (169 timed) within 5.0 ps of the routed netlist, largest 1.09 ps at m_pf_valid
    note: FF model hold slack at the outputs differs from the routed netlist's by +5.0 to +76.4 ps, since the model keeps only the latest clock to output delay

Times
-----

Started 06:35 and ended 08:34, 1 h 58 min, beside run 18 at 8 threads each.

What went unchecked
-------------------

The models keep only the latest clock to output delay (``write_timing_model`` has no minimum), so their hold at the
outputs stays optimistic by up to 144 ps at SS and 76 ps at FF; the integration notes say to take hold at the outputs
from the netlist and SPEF. No chip-level tool has placed the views. The SRAM views are typical only and their GDS is
empty.
