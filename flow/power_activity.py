#!/usr/bin/env python3
"""usage: power_activity.py DATABASE.odb [--build DIR] [--jobs N]"""
import argparse
import glob
import os
import re
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
sys.path.insert(0, os.path.join(ROOT, "tests", "sim"))
import cell_models
import scan_shift

TESTBENCH = os.path.join(ROOT, "tb", "zumaia_mf_tb.sv")
TOP = "zumaia_mf_tb"
INSTANCE = "dut"

# The testbench opens no trace file of its own, so a bound module opens one. Only the nets of the
# design are traced, because the trace code for every cell's pins was still compiling after 20
# minutes. The pins are written into the SAIF afterwards from the nets that they connect to.
TRACE_MODULE = """module power_trace;
    initial begin
        $dumpfile("{path}");
        $dumpvars(0, {top});
    end
endmodule

bind {top} power_trace power_trace_inst ();
"""
TRACE_DEPTH = 2
SAIF_ENTRY = re.compile(r"^\s*\((\S+) (\(T0 .*\))\)\s*$")
# The SAIF reader takes no slash in a name, even escaped, so flow/power_report.tcl renames
# the instances in the same way while it reads the file.
SLASH = "_slash_"
SAIF_SPECIAL = re.compile(r"([^A-Za-z0-9_$.])")


def fail(message):
    print(f"power activity FAIL: {message}")
    sys.exit(1)


def step(name, command, log, cwd=ROOT, env=None):
    start = time.time()
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=cwd, env=env, stdout=handle, stderr=subprocess.STDOUT)
    print(f"{name}: {time.time() - start:.0f} s, log {os.path.relpath(log, ROOT)}")
    if result.returncode != 0:
        fail(f"{name} exited with status {result.returncode}, see {log}")


def escape(name):
    return SAIF_SPECIAL.sub(r"\\\1", name)


def net_durations(path, duration_holder):
    durations = {}
    depth = 0
    scope = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("(DURATION"):
                duration_holder.append(int(stripped.split()[1].rstrip(")")))
            elif stripped.startswith("(INSTANCE"):
                scope.append(stripped.split()[1])
            elif stripped == ")" and scope and depth == 0:
                scope.pop()
            elif stripped == "(NET":
                depth = 1
            elif depth and stripped == ")":
                depth = 0
            elif depth and scope == [TOP, INSTANCE]:
                match = SAIF_ENTRY.match(line)
                if not match:
                    fail(f"unparsed SAIF line: {stripped}")
                durations[match.group(1).replace("\\", "")] = match.group(2)
    return durations


# every cell pin takes the figures of its net
def write_pin_saif(netlist, models, nets_path, saif_path):
    duration = []
    durations = net_durations(nets_path, duration)
    if not duration or not durations:
        fail(f"no duration or no nets of {TOP}/{INSTANCE} in {nets_path}")
    constants = {"1'b0": f"(T0 {duration[0]}) (T1 0) (TX 0) (TC 0)", "1'b1": f"(T0 0) (T1 {duration[0]}) (TX 0) (TC 0)"}
    widths = {}
    for path in models:
        with open(path) as handle:
            for module, body in re.findall(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", handle.read(), re.S):
                for high, low, pin in re.findall(r"\b(?:input|output)\s+(?:wire\s+|reg\s+)?\[(\d+):(\d+)\]\s*(\w+)", body):
                    widths[(module, pin)] = (int(high), int(low))
    missing = set()
    with open(saif_path, "w") as handle:
        handle.write(f'(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DIVIDER / )\n(TIMESCALE 1ps)\n(DURATION {duration[0]})\n')
        handle.write(f" (INSTANCE {TOP}\n  (INSTANCE {INSTANCE}\n   (NET\n")
        for name in sorted(netlist.inputs | netlist.outputs):
            if name in durations:
                handle.write(f"    ({escape(name)} {durations[name]})\n")
        handle.write("   )\n")
        for instance, (cell, pins) in netlist.instances.items():
            entries = []
            for pin, bits in pins.items():
                if (cell, pin) in widths and len(bits) > 1:
                    high, low = widths[(cell, pin)]
                    names = [f"{pin}[{bit}]" for bit in range(high, low - 1 if high >= low else low + 1, -1 if high >= low else 1)]
                elif len(bits) == 1:
                    names = [pin]
                else:
                    continue
                for pin_name, net in zip(names, bits):
                    # a one-bit vector is traced under its plain name
                    figures = constants.get(net) or durations.get(net) or durations.get(netlist.aliases.get(net)) \
                        or durations.get(re.sub(r"\[0\]$", "", net))
                    if figures is None:
                        missing.add(net)
                        continue
                    entries.append(f"     ({escape(pin_name)} {figures})\n")
            if entries:
                handle.write(f"   (INSTANCE {escape(instance.replace('/', SLASH))}\n    (NET\n" + "".join(entries) + "    )\n   )\n")
        handle.write("  )\n )\n)\n")
    return len(durations), missing


def main():
    parser = argparse.ArgumentParser(description="Simulate the workload on the netlist of a stage database and write its SAIF.")
    parser.add_argument("database")
    parser.add_argument("--build", help="build folder, build/power/NAME by default")
    parser.add_argument("--jobs", type=int, default=4, help="compile jobs, at most 4")
    args = parser.parse_args()
    jobs = max(1, min(args.jobs, 4))
    database = os.path.abspath(args.database)
    if not os.path.isfile(database):
        fail(f"no database {args.database}")
    if args.build is None:
        stage = os.path.splitext(os.path.basename(database))[0]
        run = os.path.basename(database.split("/results/")[0]) if "/results/" in database else "design"
        args.build = os.path.join(ROOT, "build", "power", f"{run}_{stage}")
    build = os.path.abspath(args.build)
    os.makedirs(build, exist_ok=True)
    start = time.time()

    # netlist
    netlist = os.path.join(build, "netlist.v")
    step("netlist", ["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", os.path.join(ROOT, "tests", "sim", "write_netlist.tcl")],
         os.path.join(build, "netlist.log"), env=dict(os.environ, DB=database, NETLIST=netlist))

    # cell and macro models
    with open(netlist) as handle:
        text = handle.read()
    cell_types = set(re.findall(r"^\s*(\w+_ASAP7_75t_(?:R|L|SL))\s", text, re.M))
    del text
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    models = cell_models.build(cell_types, os.path.join(ROOT, "build", "sim", "cells"), flow_home)
    macros = sorted(glob.glob(os.path.join(ROOT, "tb", "models", "*.v")))
    known = cell_models.output_pins(models + macros)
    unknown = sorted(cell_types - set(known))
    if unknown:
        fail("no model for " + ", ".join(unknown))

    nets_saif = os.path.join(build, "nets.saif")
    saif = os.path.join(build, "activity.saif")
    trace = os.path.join(build, "power_trace.sv")
    with open(trace, "w") as handle:
        handle.write(TRACE_MODULE.format(path=nets_saif, top=TOP))
    untraced = os.path.join(build, "untraced.vlt")
    with open(untraced, "w") as handle:
        handle.write("`verilator_config\n" + "".join(f'tracing_off -file "{path}"\n' for path in models + macros))

    # verilator build
    # Flops, latches and gated clocks of a flat netlist raise many lint warnings that say
    # nothing about the design, so warnings do not stop the build.
    objects = os.path.join(build, "obj")
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "--top-module", TOP, "--Mdir", objects, "-o", "bench",
               "--trace-saif", "--trace-underscore", "--trace-depth", str(TRACE_DEPTH), "--threads", "1", "-j", str(jobs), "--build-jobs", str(jobs),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT", "-Wno-COMBDLY",
               "-MAKEFLAGS", "OPT_SLOW=-O0", "-MAKEFLAGS", "OPT_FAST=-O1"]
    command += [untraced] + models + macros + [netlist, TESTBENCH, trace]
    step("verilator", command, os.path.join(build, "verilator.log"))

    # workload
    log = os.path.join(build, "bench.log")
    for path in (nets_saif, saif):
        if os.path.exists(path):
            os.remove(path)
    step("workload", [os.path.join(objects, "bench"), "+test=workload", "+period_ns=0.909"], log)
    with open(log) as handle:
        bench_text = handle.read()
    if not re.search(r"^BENCH PASS$", bench_text, re.M):
        failure = re.search(r"^BENCH FAIL.*$", bench_text, re.M)
        fail(failure.group(0) if failure else f"the workload ended without BENCH PASS, see {log}")
    if not os.path.isfile(nets_saif) or os.path.getsize(nets_saif) == 0:
        fail(f"the workload wrote no SAIF at {nets_saif}")

    # pins of every cell
    step_start = time.time()
    parsed = scan_shift.Netlist(netlist)
    net_count, missing = write_pin_saif(parsed, models + macros, nets_saif, saif)
    print(f"pin activity: {time.time() - step_start:.0f} s, {net_count} nets, {len(parsed.instances)} cells")
    if missing:
        fail(f"{len(missing)} nets are not in the trace, for example " + ", ".join(sorted(missing)[:5]))

    cycles = re.search(r"(\d+) clk cycles", bench_text)
    print(f"power activity: {len(cell_types)} cell types, {cycles.group(1) if cycles else 'unknown'} clk cycles, "
          f"{time.time() - start:.0f} s in all")
    print(f"power activity PASS: {os.path.relpath(saif, ROOT)}, scope {TOP}/{INSTANCE}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
