# Zumaia-MF

Zumaia-MF is the long-range match finder of one compression pipeline in a backup data-reduction accelerator. It computes a
minhash sketch of every 8 KiB superblock, finds the most similar of the last 128 superblocks, and prefetches the 8 KiB region
that followed that one by two superblocks in the stored stream. While the superblock after next streams in, a hash table over
the prefetched region finds byte-exact matches, which leave the block as records. The block is flat RTL for ASAP7 with the
metal stack cut to M1 to M7, at 1.1 GHz, with ten SRAM macros.

![Placement, macros grey, cells coloured by unit](runs/placement.png)

The picture is the placed database of run 09, with macros in grey and standard cells coloured by unit, drawn by
`flow/placement_map.tcl` and `flow/placement_map.py`.

## Status

This is the trial netlist, from commit 7bcd524: every unit and every macro at full size, a passing testbench against the reference model, and
the flow through placement. Clock tree, routing, GDS and the full sign-off have not been run, so the design is **not signed
off**. Figures below name the run that made them.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Main clock | 1.1 GHz (909 ps) at SS | placed WNS -4.3 ps, TNS -19.6 ps, 11 endpoints | run 09, placement parasitics, before clock tree and timing repair |
| Throughput | 8 bytes a cycle, at most 1,024 cycles a superblock | 965 cycles a superblock | bench `workload` |
| Selector | request within 128 cycles | 83 cycles | bench `workload` |
| Probe bound | result within 5 cycles of the beat | asserted in the RTL, no failure | all bench runs |
| Size | about 50,000 cells, `SKETCH_K` 6 to 12 | 83,595 cells at `SKETCH_K` = 6 (80,595 at the first synthesis) | run 09 synthesis |
| Outline | 1.6 : 1, 56% utilisation | core 258.606 x 161.730 um, aspect 1.599, 55.99% at the floorplan, 56.22% placed | run 09, `make check-place` |
| Pin edges, macro orientation | as planned | 486 signal pins on their edges, 10 macros in R0 or MY, no cell in a halo | run 09, `make check-place` |
| Grid share of M6 and M7 tracks | at most 20% each | 13.4% (M6), 13.5% (M7) | run 09, `make check-grid` |
| Layers | M1 to M7 only | not measured yet (no routing) | |
| SLVT share | at most 25% of cells | 4 of 87,318 instances (LVT 5.0%) | run 09 placement |
| Static IR drop | 3% per rail | not run | |
| Coverage | 90% lines and branches | passes | CI run of 6ef4b34, `make test` |
| Mutants | signoff bars | 27 of 30 and 19 of 20 caught | CI run of 6ef4b34, `make test` |

What is open is listed in `signoff/pending`. The design is implemented flat as one level, so flat timing across a hierarchy
does not arise.

## Known weaknesses

- Four mutants survive the bench. Three were judged equivalent by reading the RTL, not by proof: the builder's clock enable
  on the table hand-over, the record output's hold flag in its write count, and the `running` term of the start condition.
  The fourth inverts the sketch unit's gated clock, which only moves the request one cycle earlier, and the specification
  bounds that latency without fixing it.
- `bench_superblock_cycles` (965) divides by every frame, including the four-beat frame that each case starts with after
  reset, so it is below 1,024 even though the input runs at one beat a cycle.
- The fast corner's SRAM timing views were not confirmed in the flow's two-corner set-up.
- The synthesised netlist is about 83,000 cells against the plan's 50,000, mainly in the 24 hash lanes, the verify and the
  record FIFO, so the outline is 258.6 x 161.7 um rather than the plan's 224 x 140 um.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the design, one module per file; `zumaia_mf.v` is the top |
| `tb/` | the self-checking testbench and the project's models of the three SRAM macros |
| `model/` | the reference model and the generator of the bench vectors |
| `tests/cases/` | bench vectors written by `model/gen_cases.py` |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | technology derivation, flow settings, floorplan, pin, macro, power grid and scan hooks, and the project's checks |
| `signoff/` | the sign-off configuration, the locked limits and the list of open items |
| `doc/` | specification, interface, design review |
| `runs/` | the table of runs and a record of each run that decided something |

## Tools

The project needs the tools installed on the build machine: `signoff` (the sign-off command, which judges every check),
OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator, Icarus Verilog, KLayout and Python 3. The seven-layer platform is
derived from the installed ASAP7 platform at build time by `flow/derive_platform.py`, and no kit file is kept here.

## Commands

| Command | What it does |
|---|---|
| `make test` | the test command: `signoff` lock, design, bench, coverage and mutant checks |
| `make place` | technology derivation, synthesis, floorplan, power grid and placement, then the floorplan and grid checks |
| `make early` | `signoff run --early` on the placed database |
| `python3 model/gen_cases.py` | rewrites `tests/cases/` from the reference model |

`build/` holds every result and is not kept in the repository.
