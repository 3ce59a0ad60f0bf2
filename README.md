# Zumaia-MF

Zumaia-MF is the long-range match finder of one compression pipeline in a backup data-reduction accelerator. It computes a
minhash sketch of every 8 KiB superblock, finds the most similar of the last 128 superblocks, and prefetches the 8 KiB region
that followed that one by two superblocks in the stored stream. While the superblock after next streams in, a hash table over
the prefetched region finds byte-exact matches, which leave the block as records. The block is flat RTL for ASAP7 with the
metal stack cut to M1 to M7, at 1.1 GHz, with ten SRAM macros.

![Layout of run 28](runs/layout.png)

The picture is drawn by `make picture` from run 28's final database and GDS: the ten macros outlined and named, the
placed logic cells, the M5 to M7 grid faintly beneath, and the pin groups coloured by edge. Release 1.1's picture was
drawn the same way from run 22.

## Status

Release 1.1 is **signed off** (tag `v1.1`, 980f1ca, the commit that records run 22). Its run, run 22, was built by
`make signoff RUN=run22 THREADS=8` in a clean clone at a0b8935 in one pass and gave SIGNOFF PASS there and, with the lock
compared, in the project's checkout. Every project check passed, and the hand-off views, with a minimum timing model at
each corner, were written and read back (`runs/run22.rst`). Run 23 built the tagged commit again in one pass with every
figure equal (`runs/run23.rst`). Release 1.0.1 (tag `v1.0.1`, a908742, run 19) was confirmed
in one pass at its tag by run 20, and release 1.0 (tag `v1.0`, 16f587c, run 17) by run 18, each with every figure equal.

The RTL after the freeze repairs (aff990c, see RTL freeze) is **signed off** in run 28 (`runs/run28.rst`), built by
`make signoff RUN=run28 THREADS=8` in a clean clone at 0ff09e5 in one pass, ECOs included; the later commits change
documents and run records only. It gave SIGNOFF PASS there and, with the lock compared, in the project's checkout; every
project check passed, and the hand-off views were written and read back. Its flow is release 1.2's with a two-round
ECO: the first round balances the port registers' clock by gate and swaps exclusive-or cells with slack to their xp5
versions, the second repairs again on the first round's extracted wires and buffers the clock of port registers still
early. Port skew is 44.4 ps at SS (limit 45.5) and power 52.63 mW (release 1.2's goal 53.7). Release 1.2's own aims
are missed: setup (+13.9 ps) and hold (+11.9 ps) pass sign-off but are under the margins of +16.5 and +13.7, and the
mean clock arrival at the port registers is 462.5 ps at SS against the aim of 300 (see Known weaknesses). No release
tag is set for run 28. Release 1.2's own candidate, run 25 (`runs/run25.rst`), gave SIGNOFF OPEN. `main` carries
release 1.2's flow, which no longer builds 1.1's layout. Figures name the run that made them.

| Target | Specification or goal | Release 1.1 (run 22) | Repaired RTL (run 28) | Source |
|---|---|---|---|---|
| Main clock | 1.1 GHz (909 ps) at SS, hold at FF | setup +16.5 ps, hold +13.7 ps | setup +13.9 ps, hold +11.9 ps, under release 1.2's margins of +16.5 and +13.7 | `signoff` slack |
| Slew | 320 ps | 255.8 ps at worst (SS) | 292.1 ps at worst (SS) | `signoff` electrical |
| Clock-pin slew | 60 ps at TT | within | 57.7 ps at worst | `signoff` clocks |
| Throughput | 8 bytes a cycle, at most 1,024 cycles a superblock | 1,024 cycles a superblock over 16 full superblocks back to back | the same | bench `workload` |
| Selector | request within 128 cycles | 83 cycles | 83 cycles | bench `workload` |
| Probe bound | result within 5 cycles of the beat | asserted in the RTL, no failure | the same | all bench runs |
| Size | about 50,000 cells, `SKETCH_K` 6 to 12 | 84,759 cells after synthesis, 95,736 routed | 76,634 cells after synthesis (107 clock gates inferred), 81,432 routed | `signoff` size |
| Outline | 1.6 : 1, 56% utilisation, fixed at RTL freeze | die 263.574 x 166.320 um (43,838 um², the goal), 56.05% | the same die and core, 53.94% at the floorplan | `make check-place`, `signoff` goals |
| Pin edges, macro orientation | as planned | signal pins on their edges, 10 macros in R0 or MY | the same | `make check-place` |
| Scan | 16 chains, 15 on `clk` and one on `pclk` | every one of 12,147 flip-flops on a chain | every one of 12,149, chains stitched again by clock leaf | `make check-scan` |
| Layers | M1 to M7 only | no shape above M7 in the GDS | the same | `make check-stack` |
| Grid share of M6 and M7 tracks | at most 20% each | 13.4% (M6), 13.5% (M7) | the same | `make check-grid` |
| Static IR drop | 3% per rail, each SRAM at 2 mW | 2.07% (VDD), 2.16% (VSS) | 2.07% (VDD), 2.15% (VSS) | `signoff` ir |
| SLVT share | at most 25% of cells | 1,061 of 95,736 cells (1.11%) | 1,385 of 81,432 cells (1.70%) | `make check-targets` |
| Clock tree | port skew 45.5 ps; aim of release 1.2: mean arrival at the port registers at most 300 ps at SS | port registers at 411 ps mean at SS, port skew 32.2 ps | 462.5 ps mean at SS, aim missed; port skew 44.4 ps | `signoff` clocks |
| Power | goal of release 1.2: at most 53.7 mW | 59.65 mW on the workload at TT | 52.63 mW | `signoff` power |
| Hold buffers | aim of release 1.2: at most 4,657 | 9,314 | 1,983 | `make power-report` |
| Coverage | 90% lines and branches | 99.91% lines, 99.64% branches | 99.92% lines, 99.65% branches | `signoff` coverage |
| Mutants | signoff bars | 28 of 30 and 19 of 20 caught | the same | `signoff` mutants |

`signoff/pending`, the list of open sign-off items, is empty, as it was at release 1.1, and `runs/signoff.csv` holds
run 28's figures (release 1.1's are at its tag). The
design is implemented flat as one level, so flat timing across a hierarchy does not arise and no script of the project's
covers it. `.ci/run` passed in 1,083 seconds (18.1 minutes) in the CI run of 0ff09e5, the latest measured.

## Releases

Release 1.2, the power recovery, is not released: its candidate run, run 25, gave SIGNOFF OPEN on the power goal and on
four clock pins' slew at TT, and no `v1.2` tag is set. Run 25 was built from a clean clone with
`make signoff RUN=run25 THREADS=10` in two passes: the flow up to the routed database at a312dca, and, after its ECO
stopped (RSZ-0074), the ECO onward at bf01ab9, whose only change is in the ECO script (`runs/run25.rst`). Its flow infers
clock gates in synthesis, moves inner gates to the port clock, stitches the scan chains again by clock leaf after the
tree, builds the tree without dummy loads and moves far sinks to a nearer leaf, repairs hold with the kit's delay cells
to a margin of 15 ps before routing, and repairs setup and hold on the routed database before the threshold recovery
(`runs/run24.rst`, `runs/run25.rst`). `main` no longer builds release 1.1's layout. Release 1.1 is rebuilt from its own commit:

    git clone <this repository> zumaia-1.1 && cd zumaia-1.1
    git checkout v1.1        # or 980f1ca where the tag is missing
    make signoff RUN=run22 THREADS=8

Run 25's layout is rebuilt from bf01ab9 with `make signoff RUN=run25 THREADS=10`. Run 26's layout, the repaired RTL
with release 1.2's flow and the clock outlier fix, is rebuilt from aff990c with `make signoff RUN=run26 THREADS=8`.
Run 28, the signed-off layout of the repaired RTL, is rebuilt from 0ff09e5 or any later commit that changes no flow,
constraint or RTL file with `make signoff RUN=run28 THREADS=8`. Its stages up to the routed database equal run 26's and
its first ECO round equals run 27's, database for database. Run 27 continued run 26's stages and ran its second round
and sign-off at 6f3bbf0, where a variable clash made that round take every cell as changed (`runs/run27.rst`).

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

Chip integration takes the views of run 28, which carry the repaired RTL and are signed off, and `doc/integration.rst`.
The views of 1.1, the last tagged release, carry the RTL before the repairs.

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
core (263.574 x 166.320 um) in the flow settings. Two changes have been made since. The reset synchronisers pass
assertion through their two flip-flops as they do release, so each domain enters reset on its clock edge (a784e49, built
from run 14 on). The prefetch unit keeps its outstanding flags across a main reset alone and holds idle low through an
arriving transfer, and an APB reset clears the configuration one `pclk` cycle after the enable (aff990c, laid out by run
26); the bench runs `stale_transfer`, `idle_drain` and `config_capture` fail on the RTL before it. The specification's
RTL freeze section gives the reasons. No ECO script or patch serves these changes: run 26 is a new layout, and run 28
rebuilds it in one pass with the two-round ECO of run 27.

## Known weaknesses

- The ECO of runs 27 and 28 uses cells that the platform keeps out of synthesis and repair for their pin access: 12,518
  `XNOR2xp5` and `XOR2xp5` cells in place of x1 and x2 versions, which saved 1.26 mW. The router placed access points on
  all of them and left no marker, and sign-off's routing and DRC checks passed, but no other layouts have carried them.
- The port balance (`flow/port_balance.tcl`) judges a gate's move by the arrival at the nearest pin of the new net,
  and the timer then drops the moved nets' extracted parasitics until they are routed again. Its estimates were 10 to
  17 ps early (`region_beats[0]` estimated 27.3 ps late, 42.9 ps at run 27's sign-off and 44.4 ps at run 28's), which
  is why the ECO has a second round. Port skew at SS is 44.4 ps against 45.5 (run 28).
- The setup slack at SS (+16.5 ps at run 22, +8.8 ps at run 25, +17.7 ps at run 26, +15.0 ps at run 27, +13.9 ps at
  run 28) and the hold slack at FF (+13.7, +14.0, +13.9, +11.8 and +11.9 ps) leave little room; runs 27 and 28 are under
  the margins that release 1.2 set (+16.5 and +13.7). A common trunk for the gated and ungated trees was tried at run 24
  and moved the gates' clocks about 100 ps ahead of the registers that feed their enables (`runs/run24.rst`).
- Release 1.2's aim of a mean clock arrival at the port registers of 300 ps or less at SS is missed: 462.5 ps at run 28
  (411 at run 22, 457 at run 25). The tree has up to 14 levels from `clk` (`make check-clocks`), through one of the 120
  clock gates that release 1.2 infers, and a buffer level cost about 35 ps at SS in run 24's trial of an H-tree. The
  project's own trunk took 84 ps off at the tree stage of run 24, but clocked the gates about 100 ps before the
  registers that compute their enables, which then missed setup; it stays behind `CLOCK_TRUNK = 1`, and no gate was
  cloned.
- The flow's timing repair swapped clock buffers to SLVT in run 15, which moved the gated branches by about 50 ps. The
  tree's buffers and inverters are now held against repair; the clock gates cannot be, because their scan enable pins
  must stay open to buffering.
- The ECO's incremental routing has stopped on a pin without an access point (DRT-1231) on runs 10, 11, 25, 26, 27
  (first round) and 28 (both rounds) and in the ECO trial on run 24's database, on flops that it did not touch. The
  cause is not found. The ECO then routes every net again from the global route's guides, since release 1.2 in a session
  of its own (`flow/eco_route.tcl`): in the same session the routing completed and then failed in the router's
  post-processing. On run 25 this took about 35 minutes with 10 threads.
- The `rtl` comparison passes with 535 of 38,207 compare points resting on 20,000 random cycles rather than a proof
  (runs 26 to 28; 561 of 38,201 at run 22, as in runs 17 to 21).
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
- The SRAM timing views are typical only, so every path through a macro is an estimate, and their power is Liberty's
  plus the 2 mW of the specification. Their GDS views are empty.
- The timer's `write_timing_model` writes only the latest delay at each output, so the latest models alone are
  optimistic for hold at the outputs by up to 144 ps at SS and 76 ps at FF (run 19). Since release 1.1 each corner also
  has a minimum model, whose output arcs are moved to the earliest arrival found in the same timing session; it keeps
  the latest path's transition tables, which differ from the earliest slew at the outputs by at most 0.35 ps at SS and
  0.13 ps at FF (run 21, one OpenSTA session by hand, not a project check).
- The synthesised netlist is about 85,000 cells against the plan's 50,000, mainly in the 24 hash lanes, the verify and
  the record FIFO, so the outline is 259.3 x 162.0 um rather than the plan's 224 x 140 um.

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
| `make eco` | two rounds on the routed database, each with its final report and GDS. The first (`build/flow/RUN_eco`): the port registers' clock balance by gate, exclusive-or cells with 40 ps of setup slack swapped to xp5, slew and capacitance repair, setup repair at SS to 18 ps (sizing and threshold only), hold repair at FF to 16 ps, then threshold recovery (LVT and SLVT back to RVT where 40 ps of setup remains). The second (`build/flow/RUN_eco2`), on the first round's extracted wires: clock buffers for port registers still over 38 ps early, and the same repairs and recovery |
| `make signoff` | the level from a clean checkout to GDS and its ECO, then the landing-point check, `signoff run --record` with every check, all project checks, the path report and the hand-off views (`flow/signoff_checks.sh`) |
| `make views`, `make check-views` | the hand-off views of a run in `build/views/RUN` (GDS, abstract LEF, Liberty at SS, TT and FF with a minimum model at each, netlists, SPEF, SDC by mode), and their read-back |
| `make report-paths` | the exceptions and paths of the reset pins, the domain resets and the verify unit's clock gate enable, at SS and FF |
| `make picture` | the layout picture from the ECO's final database and GDS |
| `make power-report STAGE=...` | power by group at TT on the workload, simulated on that stage's own netlist, with the clock gates' enable activity and the hold buffers by endpoint and clock branch (a report, not a sign-off check; `POWER_FROM=` and `SPEF=` for another results folder and extracted wires) |
| `python3 model/gen_cases.py` | rewrites `tests/cases/` from the reference model |

`RUN=name` keeps a run in its own folder under `build/flow`, and `THREADS` sets the thread count (4 by default). `build/`
holds every result and is not kept in the repository.
