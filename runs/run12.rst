Run 12: a fanout limit in repair, and the first signed-off design
=================================================================

Run 12 is ``make signoff RUN=run12 THREADS=8`` in a clean clone of the repository at commit cfa5150 (RTL of e6707cc,
unchanged). Every stage from the derived platform to the GDS ran in that clone at that commit. ``signoff run`` on its
routed design gave SIGNOFF PASS, and every project check passed.

The run did not go through in one pass, and what was done by hand is listed here:

1. The first ECO stage was stopped by hand. Its repair found one net of 33 loads against the flow's fanout limit of 32,
   inserted one buffer, and began routing again; no slew or capacitance limit was missed. The ECO was changed to leave the
   flow's fanout limit out of its constraints (8dc8230), the clone was fast-forwarded to that commit, and
   ``make signoff RUN=run12 THREADS=8`` was started again in the same clone. ``make`` rebuilt the ECO stage alone, since
   only ``flow/eco_repair.tcl`` had changed among the stages' inputs.
2. The clone was fast-forwarded to 0a03667 (the pending list emptied) and 22af31d before the sign-off step. Before the
   clock report, ``6_final.sdc`` was copied into the ECO folder by hand, which is the line that 22af31d adds to the ECO
   recipe. On run 11's ECO database that file was missing and ``make check-clocks`` failed.

Run 13 then confirmed the whole command: ``make signoff RUN=run13 THREADS=8`` in a clean clone at 22af31d ran in one
pass, with nothing done by hand, in 3 hours 5 minutes (with ``.ci/run`` sharing the machine for part of it). Its detailed
routing took the same 9 iterations, its ECO had nothing to repair, and its sign-off gave SIGNOFF PASS (27 checks, ``lock``
not applicable in the clone) with every figure of ``report.json`` equal to run 12's, save the bench's simulation time.
Every project check passed.

What changed from run 11
------------------------

- The flow's repair in placement, after the tree and after global routing limits fanout to 32 (``flow/fanout.tcl``). In
  placement it found 382 nets over the limit and inserted 661 buffers in 414 nets; the routed design holds 1,009 buffers
  named for fanout repair.
- The ECO routes every net again from the global route's guides where the router stops on a pin without an access point,
  and leaves the flow's fanout limit out of its constraints.

Synthesis, floorplan and macro places are run 11's: the synthesised databases are byte for byte equal.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis
     - 7 min
     - 84,792 cells and 10 macros, 22,395 um\ :sup:`2`, as run 11
   * - floorplan
     - 3 min
     - core 259.254 x 162.000 um, as run 11
   * - placement
     - 20 min
     - 661 buffers for 382 fanout and 32 slew misses in repair; 16 chains
   * - clock tree and repair
     - 17 min
     - setup met at the flow's margin; hold -19.2 ps left at ``u_prefetch/rx_data[72]`` (RSZ-0064)
   * - global route
     - 26 min
     - no overflow, 712 mm; after repair hold +25.0 ps at the margin (169 hold buffers)
   * - detailed route
     - 55 min
     - 0 markers after 9 iterations (32,759 after the first)
   * - final report and GDS
     - 10 min
     - worst setup slack +12.5 ps; no slew or capacitance miss, one net of 33 loads over the fanout limit
   * - ECO
     - 4 min
     - nothing to repair against the sign-off limits; the routed database passed on unchanged

The hold miss left by the tree stage was repaired at global routing, which found 580 endpoints under the margin and
inserted 169 hold buffers.

Sign-off
--------

``flow/signoff_checks.sh run12_eco 8``, the last step of ``make signoff``, ran ``signoff run signoff/zumaia_mf.toml
-D run=run12_eco -j 8 --record`` in the clone: SIGNOFF PASS, 27 checks passed, with ``lock`` not applicable there since the
clone has no specification lock beside it. The same command in the project's own checkout on the same database (hard
links to the clone's results), with ``-j 6``, compared the lock as well: SIGNOFF PASS, 28 checks passed, with the same
figures. ``runs/signoff.csv`` holds that run's recorded figures.

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
   * - slack
     - setup +11.3 ps at SS (``m_pf_ready`` to ``u_prefetch/live[3]``), hold +13.3 ps at FF (``scan_in[0]`` to
       ``u_ingest.beat_data[12]``); shift mode setup +993.9 ps at SS
   * - electrical
     - passes: worst slew 270.6 ps at SS (``u_region_hash/_1841_/B``), 215.3 ps at TT and 217.2 ps at FF, against 320 ps
   * - routing
     - passes: 0 violations, 556 mm of wire, nothing above M7
   * - drc
     - 0 markers beyond the 35,775 in rules that stock blocks break too
   * - clocks
     - latency 416 ps at SS, skew 72.1 ps, port skew 38.8 ps (limit 45.45)
   * - ir
     - 2.26% (15.8 mV), fed at the landing lattice
   * - power
     - 60.64 mW on the workload at TT (macros 25.15, clock 7.04, leakage 1.32)
   * - size
     - 96,090 cells placed, 59.1% of the core
   * - coverage, mutants
     - 99.83% lines, 99.47% branches; 27 of 30 and 19 of 20 mutants caught
   * - rtl, equiv, gatesim, lvs, crossings, sdc, constrained, exceptions, macros, placement, grid, structure, bench,
       parasitics, corners, design, goals
     - pass

The project's own checks, run by ``flow/signoff_checks.sh`` in the clone, all passed: ``check-lattice``, ``check-place``,
``check-grid`` (13.4% of the M6 and 13.5% of the M7 tracks), ``check-stack``, ``check-targets`` (SLVT on 860 of 96,090
cells, 0.89%), ``check-clocks``, ``check-reset`` and ``check-scan`` (16 chains, 12,143 scan flops, the pattern seen at
every scan output).

Against run 11, setup is 7 ps thinner (+11.3 against +18.3 ps) and hold 8 ps wider (+13.3 against +5.1 ps); the fanout
buffers add 1,500 cells and 0.4% of area.
