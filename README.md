# Zumaia-MF

Zumaia-MF is the long-range match finder of one compression pipeline in a backup data-reduction accelerator. It computes a
minhash sketch of every 8 KiB superblock, finds the most similar of the last 128 superblocks, and prefetches the 8 KiB region
that followed that one by two superblocks in the stored stream. While the superblock after next streams in, a hash table over
the prefetched region finds byte-exact matches, which leave the block as records. The block is flat RTL for ASAP7 with the
metal stack cut to M1 to M7, at 1.1 GHz, with ten SRAM macros.

![Routed layout of run 11](runs/layout.png)

The picture is the GDS of run 11, drawn by `make picture` (`flow/layout_picture.py`).

## Status

Run 11 is the first run of `make signoff` from a clean checkout. It built the level from synthesis to the GDS on the
seven-layer platform, and `signoff run` on that routed design passed every check but one: SIGNOFF OPEN, with
`electrical` (slew on 6 pins at SS and 35 at FF, all within 34 ps of the 320 ps limit) on the pending list. The design is
therefore **not signed off**. Setup and hold at SS, TT and FF with extracted parasitics, the comparison with the RTL,
equivalence, gate-level simulation, crossings, clocks, IR drop, routing, DRC and LVS pass, as do all of the project's own
checks. `make signoff` itself does not finish: its ECO stage, which would repair that slew, fails in detailed routing
(below), so the sign-off run and the project checks were run by hand on the database before the ECO. Figures name the run that made them.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Main clock | 1.1 GHz (909 ps) at SS, hold at FF | setup +18.3 ps, hold +5.1 ps, shift mode setup +4,854 ps | run 11, `signoff` slack |
| Throughput | 8 bytes a cycle, at most 1,024 cycles a superblock | 965 cycles a superblock | bench `workload` |
| Selector | request within 128 cycles | 83 cycles | bench `workload` |
| Probe bound | result within 5 cycles of the beat | asserted in the RTL, no failure | all bench runs |
| Size | about 50,000 cells, `SKETCH_K` 6 to 12 | 84,792 cells at `SKETCH_K` = 6 after synthesis, 94,584 routed | run 11 |
| Outline | 1.6 : 1, 56% utilisation | core 259.254 x 162.000 um, aspect 1.600, 56.05% at the floorplan | run 11, `make check-place` |
| Pin edges, macro orientation | as planned | signal pins on their edges, 10 macros in R0 or MY | run 11, `make check-place` |
| Scan | 16 chains, 15 on `clk` and one on `pclk` | 15 chains of 791 or 792 flops and 1 of 269, pattern through every chain of the final netlist | run 11, `make check-scan` |
| Layers | M1 to M7 only | no shape on V7, M8, V8, M9 or V9 in the GDS | run 11, `make check-stack` |
| Grid share of M6 and M7 tracks | at most 20% each | 13.4% (M6), 13.5% (M7) | run 11, `make check-grid` |
| Static IR drop | 3% per rail, each SRAM at 2 mW | 2.24% (15.7 mV), fed at the M7 landing lattice | run 11, `signoff` ir |
| SLVT share | at most 25% of cells | 0.85% (LVT 4.91%) | run 11, `make check-targets` |
| Clock tree | no number in the specification | 415 ps latency at SS, 75.6 ps skew, port skew 39.2 ps | run 11, `signoff` clocks, `make check-clocks` |
| Power | no number in the specification | 60.4 mW on the workload at TT (macros 25.1 mW, clock 7.0 mW) | run 11, `signoff` power |
| Coverage | 90% lines and branches | 99.83% lines, 99.47% branches | run 11, `signoff` coverage |
| Mutants | signoff bars | 27 of 30 and 19 of 20 caught | run 11, `signoff` mutants |

What is open is listed in `signoff/pending`, each row with its figure. The design is implemented flat as one level, so
flat timing across a hierarchy does not arise and no script of the project's covers it.

## RTL freeze

The RTL is frozen as it stands since commit e6707cc, the last change to `rtl/`, from which runs 09 to 11 were built. A
later change to `rtl/` needs a reason from a report, a review or a failing test. The outline follows the synthesised area:
synthesis that keeps the register arrays' names (run 11) widened the core from 258.606 x 161.730 um to
259.254 x 162.000 um.

## Known weaknesses

- 6 pins exceed the 320 ps slew limit at SS (35 at FF, worst 353.3 ps), all loads of one net in hash table B
  (`u_table_b/net9160`, a `BUFx24` driving 81 loads), after repair in the flow with a 20% margin (run 11). The wire sets
  the slew, so a threshold swap of the driver gains about 1 ps; the net has to be split. `make eco`
  (`flow/eco_repair.tcl`) repairs slew on the routed database, locks the cells already placed, and routes the changed
  nets and their neighbours' again, but its detailed routing stops on pins with no access point (DRT-1231) on flops that
  it did not touch: on run 10 always on the same D pin, on run 11 on a different scan-enable pin in each attempt.
  Rerouting around the pin gets past it but leaves many markers (263 on run 10, 2,288 on run 11), so the ECO refuses
  such a database. The cause is not found.
- `make signoff` from a clean checkout (run 11) stops at that ECO stage, exit 2, before its sign-off and project checks;
  those were run by hand on the database before the ECO. The clone was fast-forwarded during the run with commits that
  changed no stage's input (`runs/run11.rst`).
- The hold slack at FF (+5.1 ps, scan input to a scan flop) and the setup slack at SS (+18.3 ps) leave little room.
- The `rtl` comparison passes with 539 of 38,201 compare points resting on 20,000 random cycles rather than a proof.
- Four mutants survive the bench. Three were judged equivalent by reading the RTL, not by proof: the builder's clock enable
  on the table hand-over, the record output's hold flag in its write count, and the `running` term of the start condition.
  The fourth inverts a clock gate's clock, which only moves the request one cycle earlier, and the specification bounds
  that latency without fixing it.
- The verify unit's clock gate takes its enable from the table compare through the probe. The tree clocks that gate about
  270 ps before its registers, which that enable path loses. It was the worst path after the tree in run 10 (-237 ps
  before repair); its own slack at sign-off was not read out, and the worst setup slack over all paths is +18.3 ps
  (run 11).
- `bench_superblock_cycles` (965) divides by every frame, including the four-beat frame that each case starts with after
  reset, so it is below 1,024 even though the input runs at one beat a cycle.
- The SRAM timing views are typical only, so every path through a macro is an estimate, and their power is Liberty's plus
  the 2 mW of the specification.
- The synthesised netlist is about 84,800 cells against the plan's 50,000, mainly in the 24 hash lanes, the verify and the
  record FIFO, so the outline is 259.3 x 162.0 um rather than the plan's 224 x 140 um.

## Project checks

These scripts cover what the sign-off command does not judge. Each was seen to fail once on a bad input
(`runs/checks.rst`).

| Check | Script | Command |
|---|---|---|
| utilisation at the floorplan, aspect ratio, pin edges, macro orientation and halos, routing layers, supply pins, scan flops and chains | `flow/check_floorplan.tcl` | `make check-place` |
| grid share of the M6 and M7 tracks, at most 20% each | `flow/check_grid.tcl` | `make check-grid` |
| the sign-off landing points on the M7 straps of the run's floorplan | `flow/landing_lattice.tcl` | `make check-lattice` |
| no shape on M8, M9 or the vias above M7 in the GDS | `flow/check_stack.py` | `make check-stack GDS=...` |
| SLVT share of cells, at most 25% | `flow/check_targets.tcl` | `make check-targets` |
| clock insertion delay, skew and clock-pin slew at the registers, port registers and SRAM clock pins, at SS, TT and FF | `flow/clock_report.tcl` | `make check-clocks` |
| no control output unknown after reset, four-state simulation in Icarus | `tests/sim/reset_check.py` | `make check-reset` |
| a pattern through every scan chain of the netlist, traced and simulated | `tests/sim/scan_shift.py` | `make check-scan` |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the design, one module per file; `zumaia_mf.v` is the top |
| `tb/` | the self-checking testbench and the project's models of the three SRAM macros |
| `model/` | the reference model and the generator of the bench vectors |
| `tests/cases/` | bench vectors written by `model/gen_cases.py` |
| `tests/sim/` | the reset and scan shift simulations |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | technology derivation, flow settings, the floorplan, pin, macro, power grid, scan, clock tree and repair hooks, and the project's checks |
| `signoff/` | the sign-off configuration, the locked limits and the list of open items |
| `doc/` | specification, interface, design review |
| `runs/` | the table of runs, a record of each run that decided something, report excerpts and `signoff.csv` |

## Tools

The project needs the tools installed on the build machine: `signoff` (the sign-off command, which judges every check),
OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator, Icarus Verilog, KLayout and Python 3. The seven-layer platform is
derived from the installed ASAP7 platform at build time by `flow/derive_platform.py`, and no kit file is kept here.

## Commands

| Command | What it does |
|---|---|
| `make test` | the test command: `signoff` lock, design, bench, coverage and mutant checks |
| `make place` | technology derivation, synthesis, floorplan, power grid, placement and scan stitching, then the floorplan and grid checks |
| `make early` | `signoff run --early` on the placed database |
| `make cts`, `make route`, `make gds` | clock tree and repair, routing, and the final database and GDS |
| `make eco` | slew and capacitance repair on the routed database, in `build/flow/RUN_eco`, with its final report and GDS |
| `make signoff` | the level from a clean checkout to GDS and its ECO, then the landing-point check, `signoff run --record` with every check, and all project checks (`flow/signoff_checks.sh`) |
| `make picture` | the layout picture from the GDS |
| `python3 model/gen_cases.py` | rewrites `tests/cases/` from the reference model |

`RUN=name` keeps a run in its own folder under `build/flow`, and `THREADS` sets the thread count (4 by default). `build/`
holds every result and is not kept in the repository.
