Run 11: make signoff from a clean checkout, and the full sign-off of its routed design
=====================================================================================

Run 11 is the first run of ``make signoff RUN=run11 THREADS=8`` from a clean clone of the repository, at commit ee1ba57
(RTL of e6707cc, unchanged). Every stage from the derived platform to the GDS ran in that clone. While detailed routing
ran, the clone was fast-forwarded three times, to 2f379a0, fb8f368 and 20a5881, with commits that touch no stage's input:
the landing points and their check, the ECO script (run later, in its turn), the pending list and documents. The flow's
stages took about two and a half hours with 8 threads; ``signoff run`` was then started by hand on the routed database while the
ECO stage ran, because the ECO could not finish (below).

What changed from run 10
------------------------

- Synthesis maps register arrays to flip-flops word by word before the synthesis script (``flow/synth_memories.tcl``), so
  each flip-flop keeps its array element's name. Synthesis gave 84,792 cells (83,585 in run 10), 0.6% more area, and the
  core grew with it to 259.254 x 162.000 um (aspect 1.600, 56.05% at the floorplan).
- The two macros of each stacked SRAM column stand 2.16 um apart (table banks and sketch store).
- Repair margins: setup 10 ps (5), hold 25 ps (15), slew and capacitance 20% (none).
- The landing points of the sign-off configuration were written again from this floorplan, whose M7 straps lie 0.324 um
  east of run 10's; ``make check-lattice`` compares them with a run's floorplan.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis
     - 7 min
     - 84,792 cells, 22,395 um\ :sup:`2`
   * - floorplan
     - 3 min
     - core 259.254 x 162.000 um
   * - placement
     - 20 min
     - 16 chains (15 of 791 or 792 flops on ``clk``, one of 269 on ``pclk``)
   * - clock tree and repair
     - 19 min
     - setup +10.25 ps, hold +25.0 ps at the flow's margins; 6,246 hold buffers (+2.8% area)
   * - global route
     - 24 min
     - no overflow, 699 mm; after repair setup +10.1 ps, hold +25.0 ps
   * - detailed route
     - 68 min
     - 0 markers after 9 iterations (31,830 after the first)
   * - final report and GDS
     - 10 min
     - worst setup slack +11.0 ps, worst slew 2.9 ps over the limit at SS

The gap between stacked SRAMs removed the three markers of run 10 at the abutting macros, and the M2 marker beside buffer
A's odd macro did not recur.

Sign-off
--------

``signoff run signoff/zumaia_mf.toml -D run=run11 -j 6 --record`` ran every check on the routed database (``6_final``)
and its GDS in 44 minutes, in the clone. The verdict was SIGNOFF OPEN: 26 checks passed and only ``electrical`` failed,
which is on the pending list. ``lock`` was N/A there, since the clone has no specification lock beside it; the project's
own checkout compares the lock in ``make test``.

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
   * - slack
     - setup +18.3 ps at SS (``u_fingerprint/fp_hash[115]`` to ``u_sketch``), hold +5.1 ps at FF (``scan_in[0]`` to a
       scan input); shift mode setup +4.854 ns at SS
   * - electrical
     - slew over the 320 ps limit on 6 pins at SS (worst 321.9 ps), 14 at TT and 35 at FF (worst 353.3 ps), all first at
       ``u_table_b/_6048_/A``; no capacitance miss
   * - rtl
     - passes: the final netlist against the RTL, 539 of 38,201 compare points resting on 20,000 random cycles
   * - routing
     - passes: 0 violations, 0 opens, 0 shorts, 544 mm of wire, nothing above M7
   * - drc
     - 0 markers beyond the 35,423 in rules that stock blocks break too (the deck ran on 92 of 459 windows)
   * - clocks
     - latency 415 ps at SS, skew 75.6 ps, port skew 39.2 ps (limit 45.45), clock-pin slew 37.4 ps at TT
   * - ir
     - 2.24% (15.7 mV) on VDD, 2.18% on VSS, fed at the landing lattice
   * - power
     - 60.44 mW on the workload at TT (macros 25.15, clock 7.00, leakage 1.32)
   * - coverage, mutants
     - 99.83% lines, 99.47% branches; 27 of 30 and 19 of 20 mutants caught
   * - equiv, gatesim, lvs, crossings, sdc, constrained, exceptions, macros, placement, grid, structure, bench
     - pass

The project's own checks on the same database, each run by ``make`` in the clone, all passed: ``check-lattice``,
``check-place`` (utilisation 56.05%, aspect 1.600, pin edges, macro orientation), ``check-grid`` (13.4% of the M6 and 13.5%
of the M7 tracks), ``check-stack``, ``check-targets`` (SLVT on 803 of 94,584 cells, 0.85%), ``check-clocks``,
``check-reset`` and ``check-scan`` (16 chains, 12,143 scan flops, the pattern seen at every scan output).

The ECO stage
-------------

``make signoff`` went on to ``make eco``. ``repair_design`` with the ECO's 10% margin found 5 slew violations and
inserted 5 buffers, and 939 nets were routed again. Detailed routing stopped on a pin without an access point in each of
the first three attempts, each time on a different scan flop's SE pin (``u_control.cfg_salt[52]``,
``u_record_out/bank_even[5][38]``, ``u_verify/as_data[62]``), and each retry routed the nets around that flop again. The
fourth attempt finished its 20 iterations with 2,288 markers, against none in its input, so the script refused the
database (``FLW-0538``) and ``make signoff`` stopped there, exit 2, before ``flow/signoff_checks.sh``. The sign-off and
the project checks above were run by hand on the database before the ECO.

The slew misses
---------------

All 36 pins over the limit at FF in OpenSTA on the flow's own extraction (356.4 ps at worst; sign-off counts 35) are
loads of one net,
``u_table_b/net9160``, which a ``BUFx24`` (LVT) placed by the flow drives to 81 loads across hash table B's logic. The
wire, not the driver, sets the slew: with the driver swapped to SLVT in the same session, the worst pin improved by about
1 ps and 35 pins stayed over. So a threshold swap, which would need no routing, does not mend it; the net has to be split,
which needs new cells and routing, either in the flow (a fanout limit for repair, for example) or in an ECO that routes
cleanly. Both were then tried: the ECO below, and the fanout limit in run 12.

The ECO again, routing every net from its guides
------------------------------------------------

The ECO was run again on run 11's routed database with ``flow/eco_repair.tcl`` of cfa5150, in the same clone, by
``make eco RUN=run11 THREADS=6``. It inserted the same 5 buffers, and its incremental routing stopped again on
``u_control.cfg_salt[52]``'s SE pin after 10 minutes. Every signal and clock wire was then destroyed and the level routed
again from the global route's guides: 0 markers after 8 iterations, in 56 minutes with 6 threads. The final report and the
GDS followed.

``flow/signoff_checks.sh run11_eco 6`` on that database gave SIGNOFF FAIL with 26 checks passed. The only failure was
``electrical``, whose every limit passed: it failed because the pending row for it no longer matched any miss, and
sign-off asks for such a row to be removed. Setup was +17.1 ps at SS and hold +5.0 ps at FF. Of the project checks, all
passed but ``check-clocks``, which stopped because the ECO folder lacked ``6_final.sdc``; with that file copied in by hand
it passed. The pending row was removed (0a03667) and the ECO recipe now copies the file (22af31d).
