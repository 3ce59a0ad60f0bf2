# Zumaia-MF

Zumaia-MF is the long-range match finder of one compression pipeline in a backup data-reduction accelerator. It computes a
minhash sketch of every 8 KiB superblock, finds the most similar of the last 128 superblocks, and prefetches the 8 KiB region
that followed that one by two superblocks in the stored stream. While the superblock after next streams in, a hash table over
the prefetched region finds byte-exact matches, which leave the block as records. The block is flat RTL for ASAP7 with the
metal stack cut to M1 to M7, at 1.1 GHz, with ten SRAM macros.

![Layout of run 22](runs/layout.png)

The picture is drawn by `make picture` from run 22's final database and GDS, byte for byte as from runs 17 and 19: the ten
macros outlined and named, the placed logic cells, the M5 to M7 grid faintly beneath, and the pin groups coloured by
edge.

## Status

Release 1.1 is **signed off** (tag `v1.1`, 980f1ca, the commit that records run 22). Its run, run 22, was built by
`make signoff RUN=run22 THREADS=8` in a clean clone at a0b8935 in one pass and gave SIGNOFF PASS there and, with the lock
compared, in the project's checkout. Every project check passed, and the hand-off views, with a minimum timing model at
each corner, were written and read back (`runs/run22.rst`). Run 23 built the tagged commit again in one pass with every
figure equal (`runs/run23.rst`). Release 1.0.1 (tag `v1.0.1`, a908742, run 19) was confirmed
in one pass at its tag by run 20, and release 1.0 (tag `v1.0`, 16f587c, run 17) by run 18, each with every figure equal.
Figures name the run that made them; runs 17 to 23 have the same layout and the same sign-off figures.

`main` carries the unfinished work of release 1.2, the power recovery, whose flow no longer builds 1.1's layout. The
table below is release 1.1's; run 24, the first layout of the 1.2 flow, is not signed off: it misses the power goal
and the clock-pin slew limit (see Releases and Known weaknesses).

| Target | Specification | Measured | Source |
|---|---|---|---|
| Main clock | 1.1 GHz (909 ps) at SS, hold at FF | setup +16.5 ps, hold +13.7 ps, shift mode setup +4,885 ps | run 22, `signoff` slack |
| Slew | 320 ps | 255.8 ps at worst (SS) | run 22, `signoff` electrical |
| Throughput | 8 bytes a cycle, at most 1,024 cycles a superblock | 1,024 cycles a superblock over 16 full superblocks back to back | bench `workload` |
| Selector | request within 128 cycles | 83 cycles, the request sampled at the 83rd edge after the last beat | bench `workload` |
| Probe bound | result within 5 cycles of the beat | asserted in the RTL, no failure | all bench runs |
| Size | about 50,000 cells, `SKETCH_K` 6 to 12 | 84,759 cells at `SKETCH_K` = 6 after synthesis, 95,736 routed | run 22 |
| Outline | 1.6 : 1, 56% utilisation, fixed at RTL freeze | die 263.574 x 166.320 um (43,838 um², the goal), core 259.254 x 162.000 um, 56.05% | run 22, `make check-place`, `signoff` goals |
| Pin edges, macro orientation | as planned | signal pins on their edges, 10 macros in R0 or MY | run 22, `make check-place` |
| Scan | 16 chains, 15 on `clk` and one on `pclk` | every one of 12,147 flip-flops on a chain, pattern through every chain of the final netlist | run 22, `make check-scan` |
| Layers | M1 to M7 only | no shape on V7, M8, V8, M9 or V9 in the GDS | run 22, `make check-stack` |
| Grid share of M6 and M7 tracks | at most 20% each | 13.4% (M6), 13.5% (M7) | run 22, `make check-grid` |
| Static IR drop | 3% per rail, each SRAM at 2 mW | 2.07% (VDD), 2.16% (VSS), fed at the M7 landing lattice | run 22, `signoff` ir |
| SLVT share | at most 25% of cells | 1,061 of 95,736 cells (1.11%) | run 22, `make check-targets` |
| Clock tree | no number in the specification | port registers at 411 ps mean at SS, port skew 32.2 ps | run 22, `signoff` clocks |
| Power | no number in the specification | 59.65 mW on the workload at TT | run 22, `signoff` power |
| Coverage | 90% lines and branches | 99.91% lines, 99.64% branches | run 22, `signoff` coverage |
| Mutants | signoff bars | 28 of 30 and 19 of 20 caught | run 22, `signoff` mutants |

At release 1.1 `signoff/pending`, the list of open sign-off items, was empty; it now lists run 24's two misses. The design is implemented flat as one level, so flat
timing across a hierarchy does not arise and no script of the project's covers it. `.ci/run` passed in 20.5 minutes in the CI run of
e1493be, the latest measured.

## Releases

Release 1.2, the power recovery, is under way on `main` and is not released. Its flow infers clock gates in synthesis,
moves inner gates to the port clock, stitches the scan chains again by clock leaf after the tree, and sets a goal of
53.7 mW on the sign-off's power (`runs/run24.rst`). `main` therefore no longer builds release 1.1's layout. Release 1.1
is rebuilt from its own commit:

    git clone <this repository> zumaia-1.1 && cd zumaia-1.1
    git checkout v1.1        # or 980f1ca where the tag is missing
    make signoff RUN=run22 THREADS=8

Release 1.1 is the commit tagged `v1.1` (980f1ca), the one that records run 22; run 22 was built in one pass from a clean clone at
a0b8935, which differs from it only in the README, the integration notes and the run records, with
`make signoff RUN=run22 THREADS=8`: the derived platform, synthesis, the floorplan, placement, the clock tree, routing,
the ECO and the GDS, then the sign-off, every project check and the hand-off views (`make views`, `make check-views`).
Its changes from 1.0.1 are in the views and the project checks; the layout is that of 1.0:

- `make views` writes a minimum model at each corner (`zumaia_mf_ss_min.lib` and the others), with the earliest delays
  on the output arcs, for a parent's min analysis. Read with the latest model as a pair, it gives hold at the outputs
  within 1.05, 1.06 and 1.08 ps of the routed netlist at SS, TT and FF (run 22); the models of 1.0.1 alone were up to
  144 ps optimistic there.
- `make check-survivors` proves one of the three surviving mutants equivalent to its module, and reports the other two
  as open (see Known weaknesses). `make signoff` and CI run it.

Chip integration takes the views of 1.1 and `doc/integration.rst`.

Release 1.0.1 is the commit tagged `v1.0.1` (a908742), built in one pass by run 19 at 53ab123 and again at the tag by
run 20. Its one change from 1.0 is in the views: the timing models are written without the constraints' driving cell,
which the models of 1.0 counted into every input arc and into the clock latency (up to 40 ps at SS), so that a parent
driving the pins would have counted a driver twice. The read-back times both sides with ideally driven pins, and fails
on the views of 1.0.

Release 1.0 is the commit tagged `v1.0` (16f587c). Its run, run 17, was built from a clean clone, with two steps redone
after fixes (`runs/run17.rst`); run 18 built the tagged commit in one pass and gave the same figures (`runs/run18.rst`).

Closed at 1.1: the reset change after freeze and its checks, the fixed outline and its die-area goal, the review
findings SR-5 and SR-6, the hand-off views and their read-back, hold at the outputs in the timing models, and every
sign-off check. Open at 1.1:

- `signoff/pending` is empty.
- Three mutants survive the bench. One is proved equivalent to its module by `make check-survivors`; the other two rest
  on another unit's behaviour and are judged equivalent by reading the RTL, not by proof (see Known weaknesses).
- 561 of 38,201 `rtl` compare points rest on 20,000 random cycles rather than a proof (run 22).
- The SRAM views are typical only, so every path and figure through a macro is an estimate, and their GDS is empty.
- The minimum models keep the latest path's transition tables (at most 0.35 ps from the earliest at the outputs, run
  21, measured by hand).
- The weaknesses below, thin timing slack among them.

## RTL freeze

The RTL was frozen at commit e6707cc, from which runs 09 to 13 were built, and the outline is fixed at run 11's die and
core (263.574 x 166.320 um) in the flow settings. One change has been made since: the reset synchronisers now pass
assertion through their two flip-flops as they do release, so each domain enters reset on its clock edge (a784e49, built
from run 14 on). The specification's RTL freeze section gives the reason.

## Known weaknesses

- Release 1.2 has not reached its targets (`runs/run24.rst`). Run 24, the first full layout of its flow, gave 55.38 mW
  on the sign-off's power against the goal of 53.7 (59.65 at 1.1), setup +14.5 ps and hold +8.0 ps (both under 1.1's),
  clock-pin slew at TT of 71.2 ps on six APB registers (limit 60), and 9,623 hold buffers at global routing against
  the aim of 4,657; both sign-off misses stand in `signoff/pending`. The verify and sketch units' gates are enabled on 84 to
  85% of the workload's cycles, 4,467 registers have no enable, and paths between the registers of different gates
  need about 3,000 hold buffers. The two trunks tried cut port latency by 73 to 84 ps but missed setup on the gates'
  enables, and no gate was cloned. The repair margins were not measured again, and threshold recovery has been run
  only on run 22's database.
- The setup slack at SS (+16.5 ps, run 22) and the hold slack at FF (+13.7 ps) leave little room. The two clock trees, of the
  clock gates and of the ungated registers, part at the pin, so paths between them carry the full on-chip variation of
  both clock paths. A trunk common to both would return 10 to 20 ps on them; it was not tried (`runs/run16.rst`).
- The flow's timing repair swapped clock buffers to SLVT in run 15, which moved the gated branches by about 50 ps. The
  tree's buffers and inverters are now held against repair; the clock gates cannot be, because their scan enable pins
  must stay open to buffering.
- The ECO's incremental routing has stopped on a pin without an access point (DRT-1231) on runs 10 and 11, on flops that
  it did not touch. The cause is not found. The ECO then routes every net again from the global route's guides, which
  takes about an hour. Since run 12 the ECO has had nothing to repair.
- The `rtl` comparison passes with 561 of 38,201 compare points resting on 20,000 random cycles rather than a proof (run 22, as in runs 17 to 21; 535 in run 16).
- Three mutants survive the bench. `make check-survivors` (`tests/equiv/survivors.py`) tries to prove each equivalent to
  its module with Yosys (registers matched by name, induction over eight cycles). The `running` term of the start
  condition is proved: 246 matched signals equal. The other two rest on the behaviour of another unit, so their modules
  alone cannot be proved, and they stay judged equivalent by reading the RTL: the record output's hold flag in its write
  count (3 of 1,748 signals unproved; equal only if the verify never sends a close with nothing held), and the builder's
  clock enable on the table hand-over (on a cycle model of the builder's clock gate, every signal but the enable itself
  is proved equal so long as the enable is; the enable differs where a hand-over from the prefetch unit comes while no
  other term is set, and whether that happens or matters rests on units outside the builder). No proof at the scope of
  two units was tried.
- The verify rule of review finding SR-1, which holds the request for superblock N+2 until N has verified its last hit,
  never acts: the record path's reservation stops the input before the verify can stall, and the bench counts 0
  requests held by it in every run. A mutant on it could only survive or be proved equivalent.
- The flow's fanout limit of 32 is its own, and one net of 33 loads is over it after routing; the sign-off constraints
  and the kit give no fanout limit, and that net's slew is within the limit.
- The SRAM timing views are typical only, so every path through a macro is an estimate, and their power is Liberty's plus
  the 2 mW of the specification. Their GDS views are empty.
- The timer's `write_timing_model` writes only the latest delay at each output, so the latest models alone are
  optimistic for hold at the outputs by up to 144 ps at SS and 76 ps at FF (run 19). Since release 1.1 each corner also
  has a minimum model, whose output arcs are moved to the earliest arrival found in the same timing session; it keeps
  the latest path's transition tables, which differ from the earliest slew at the outputs by at most 0.35 ps at SS and
  0.13 ps at FF (run 21, one OpenSTA session by hand, not a project check).
- The synthesised netlist is about 85,000 cells against the plan's 50,000, mainly in the 24 hash lanes, the verify and the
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
| the surviving mutants proved equivalent where their module alone decides it (one of three; the others are reported open) | `tests/equiv/survivors.py` | `make check-survivors` |
| the hand-off views read back: LEF pins and layers, Liberty models (latest and earliest) against the routed netlist's port timing within 5 ps, hold at the outputs included, netlist ports, standalone SDC | `flow/check_views.py` | `make check-views` |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the design, one module per file; `zumaia_mf.v` is the top |
| `tb/` | the self-checking testbench and the project's models of the three SRAM macros |
| `model/` | the reference model and the generator of the bench vectors |
| `tests/cases/` | bench vectors written by `model/gen_cases.py` |
| `tests/sim/` | the reset and scan shift simulations |
| `constraints/` | `func.sdc`, `shift.sdc` and `reset_pins.sdc`, which `func.sdc` sources |
| `flow/` | technology derivation, flow settings, the floorplan, pin, macro, power grid, scan, clock tree and repair hooks, and the project's checks |
| `signoff/` | the sign-off configuration, the locked limits and the list of open items |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | the table of runs, a record of each run that decided something, report excerpts and `signoff.csv` |

## Tools

The project needs the tools installed on the build machine: `signoff` (the sign-off command, which judges every check),
OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator, Icarus Verilog, KLayout and Python 3. The seven-layer platform is
derived from the installed ASAP7 platform at build time by `flow/derive_platform.py`, and no kit file is kept here.

## Commands

| Command | What it does |
|---|---|
| `make test` | the test command: `signoff` lock, design, bench, coverage and mutant checks |
| `make check-reset`, `make check-survivors` | the four-state reset simulation, and the equivalence proofs of the surviving mutants |
| `make place` | technology derivation, synthesis, floorplan, power grid, placement and scan stitching, then the floorplan and grid checks |
| `make early` | `signoff run --early` on the placed database |
| `make cts`, `make route`, `make gds` | clock tree and repair, routing, and the final database and GDS |
| `make eco` | slew and capacitance repair on the routed database, then threshold recovery (LVT and SLVT back to RVT where 40 ps of setup remains), in `build/flow/RUN_eco`, with its final report and GDS |
| `make signoff` | the level from a clean checkout to GDS and its ECO, then the landing-point check, `signoff run --record` with every check, all project checks, the path report and the hand-off views (`flow/signoff_checks.sh`) |
| `make views`, `make check-views` | the hand-off views of a run in `build/views/RUN` (GDS, abstract LEF, Liberty at SS, TT and FF with a minimum model at each, netlists, SPEF, SDC by mode), and their read-back |
| `make report-paths` | the exceptions and paths of the reset pins, the domain resets and the verify unit's clock gate enable, at SS and FF |
| `make picture` | the layout picture from the ECO's final database and GDS |
| `make power-report STAGE=...` | power by group at TT on the workload, simulated on that stage's own netlist, with the clock gates' enable activity and the hold buffers by endpoint and clock branch (a report, not a sign-off check; `POWER_FROM=` and `SPEF=` for another results folder and extracted wires) |
| `python3 model/gen_cases.py` | rewrites `tests/cases/` from the reference model |

`RUN=name` keeps a run in its own folder under `build/flow`, and `THREADS` sets the thread count (4 by default). `build/`
holds every result and is not kept in the repository.
