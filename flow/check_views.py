#!/usr/bin/env python3
import argparse
import concurrent.futures
import fnmatch
import json
import os
import re
import subprocess
import sys

# pin edges, as flow/check_floorplan.tcl holds them
EDGE_RULES = [
    ("s_data_*", "west"),
    ("m_rec_*", "east"),
    ("m_pf_*", "north"),
    ("s_reg_*", "north"),
    ("apb_*", "south"),
    ("scan_*", "south"),
    ("test_mode", "south"),
    ("clk", "south"),
    ("rst_n", "south"),
    ("pclk", "south"),
    ("presetn", "south"),
]
TAGS = {"slow": "ss", "typical": "tt", "fast": "ff"}
SRAMS = ["fakeram7_64x256", "fakeram_256x128", "fakeram_256x64"]
GROUPS = [("AO", "211120"), ("INVBUF", "220122"), ("OA", "211120"), ("SEQ", "220123"), ("SIMPLE", "211120")]
EXCEPTIONS = ("set_false_path", "set_max_delay", "set_min_delay", "set_multicycle_path",
              "set_case_analysis", "set_disable_timing", "set_clock_groups")

# Tolerance between the model and the routed netlist, in ps. The model copies setup and hold
# from the routed timing, so those differ only by rounding. Its output arcs see the port's wire
# as a lumped load at the driver and leave out the wire's resistance into the 10 fF port load,
# so they come out early by about R x 10 fF. 5 ps admits about 25 um of M4 or M5 (20 ohm/um)
# between a port's driver and its pin, and a longer port wire fails. The minimum model moves each
# output arc by one constant, so the same holds for its hold at the outputs.
TOLERANCE = 5.0

failures = 0


def check(ok, message):
    global failures
    if ok:
        print("pass: " + message)
    else:
        print("FAIL: " + message)
        failures += 1
    sys.stdout.flush()


def note(message):
    print("note: " + message)


def run(name, command, log, env=None, timeout=3600):
    full_env = dict(os.environ, **(env or {}))
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                env=full_env, timeout=timeout)
    except subprocess.TimeoutExpired as error:
        output = error.stdout or ""
        with open(log, "w") as handle:
            handle.write(output.decode(errors="replace") if isinstance(output, bytes) else output)
        return name, None, "timed out after %d s" % timeout
    except OSError as error:
        return name, None, "cannot start %s: %s" % (command[0], error)
    with open(log, "w") as handle:
        handle.write(result.stdout)
    if result.returncode != 0:
        return name, result.stdout, "exit status %d (see %s)" % (result.returncode, log)
    return name, result.stdout, None


def fields(output, kind):
    return [line.split("\t")[1:] for line in output.splitlines() if line.startswith(kind + "\t")]


def yosys_ports(path, name):
    with open(path) as handle:
        module = json.load(handle)["modules"].get(name)
    if module is None:
        return None
    ports = {}
    for port, body in module["ports"].items():
        width = len(body["bits"])
        offset = body.get("offset", 0)
        indexes = range(offset, offset + width)
        bits = [port] if width == 1 else ["%s[%d]" % (port, index) for index in indexes]
        ports[port] = (body["direction"], width, bits)
    return ports


def bit_directions(ports):
    return {bit: direction for direction, width, bits in ports.values() for bit in bits}


def edge_of(name):
    for pattern, edge in EDGE_RULES:
        if fnmatch.fnmatchcase(name, pattern):
            return edge
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--constraints", default="constraints")
    parser.add_argument("--rtl", default="rtl/zumaia_mf.v")
    parser.add_argument("--corners", default="slow typical fast")
    parser.add_argument("--threads", type=int, default=3)
    arguments = parser.parse_args()
    views = arguments.views
    work = arguments.work
    platform = arguments.platform
    tags = [TAGS[corner] for corner in arguments.corners.split()]
    os.makedirs(work, exist_ok=True)

    # inputs
    expected = ["zumaia_mf.gds", "zumaia_mf.lef", "zumaia_mf.v", "zumaia_mf_pg.v", "zumaia_mf.spef",
                "zumaia_mf_func.sdc", "zumaia_mf_shift.sdc"] + ["zumaia_mf_%s%s.lib" % (tag, suffix)
                                                                for tag in tags for suffix in ("", "_min")]
    missing = [name for name in expected if not os.path.isfile(os.path.join(views, name))]
    others = [os.path.join(platform, "lef/asap7_tech_1x_201209.lef"), arguments.rtl,
              os.path.join(arguments.constraints, "func.sdc"), os.path.join(arguments.constraints, "shift.sdc")]
    missing += [path for path in others if not os.path.isfile(path)]
    check(not missing, "%d views in %s%s" % (len(expected), views, ", missing " + " ".join(missing) if missing else ""))
    if missing:
        return
    note("the kit has one set of extraction rules, so the one SPEF serves every corner")

    # port lists from yosys
    kit_cells = []
    for vt in ("RVT", "LVT", "SLVT"):
        for group, date in GROUPS:
            name = "asap7sc7p5t_%s_%s_TT_nldm_%s.lib" % (group, vt, date)
            kit_cells.append(os.path.join(platform, "lib/NLDM", name + (".gz" if group != "SEQ" else "")))
    kit_cells += [os.path.join(platform, "lib/NLDM/%s.lib" % macro) for macro in SRAMS]
    netlist_script = "; ".join([
        "read_liberty -lib " + " ".join(kit_cells),
        "read_verilog %s/zumaia_mf.v" % views,
        "hierarchy -check -top zumaia_mf",
        "select -assert-none zumaia_mf A:blackbox %i",
        "tee -q -o %s/netlist_cells.txt select -count zumaia_mf/c:*" % work,
        "delete zumaia_mf/c:*",
        "opt_clean -purge zumaia_mf",
        "select zumaia_mf",
        "write_json -selected %s/netlist_ports.json" % work,
    ])
    supply_script = "; ".join([
        "read_verilog %s/zumaia_mf_pg.v" % views,
        "delete zumaia_mf/c:*",
        "select zumaia_mf",
        "write_json -selected %s/supply_ports.json" % work,
    ])
    rtl_script = "read_verilog -sv -lib %s; write_json %s/rtl_ports.json" % (arguments.rtl, work)
    jobs = {
        "netlist": (["yosys", "-q", "-p", netlist_script], None),
        "supply": (["yosys", "-q", "-p", supply_script], None),
        "rtl": (["yosys", "-q", "-p", rtl_script], None),
    }
    results = run_all(jobs, work, arguments.threads)

    ports = {}
    for name, label in [("rtl", "RTL top"), ("netlist", "netlist"), ("supply", "netlist with supplies")]:
        output, error = results[name]
        if error:
            check(False, "yosys reads the %s: %s" % (label, error))
            continue
        ports[name] = yosys_ports(os.path.join(work, name + "_ports.json"), "zumaia_mf")
        check(ports[name] is not None, "yosys reads the %s with a top module zumaia_mf" % label)
    if "netlist" not in ports or not ports["netlist"] or "rtl" not in ports or not ports["rtl"]:
        return
    netlist = ports["netlist"]
    netlist_bits = bit_directions(netlist)
    with open(os.path.join(work, "netlist_cells.txt")) as handle:
        cells = handle.read().split()[0]
    check(cells.isdigit() and int(cells) > 0,
          "yosys links the netlist with %s instances of kit and SRAM cells and no black box at the top" % cells)
    rtl = ports["rtl"]
    check(netlist == rtl, "netlist ports equal the RTL top's (%d ports, %d bits)" % (len(netlist), len(netlist_bits)))
    if ports.get("supply"):
        supply = ports["supply"]
        extra = sorted(set(supply) - set(rtl))
        same = all(supply.get(name) == port for name, port in rtl.items()) and extra == ["VDD", "VSS"]
        check(same, "netlist with supplies has the RTL top's ports and %s" % " ".join(extra))

    # harness for the model
    with open(os.path.join(work, "harness.v"), "w") as handle:
        handle.write("module harness (%s);\n" % ", ".join(netlist))
        for name, (direction, width, bits) in netlist.items():
            size = " [%d:%d]" % (int(re.search(r"\[(\d+)\]$", bits[-1]).group(1)),
                                 int(re.search(r"\[(\d+)\]$", bits[0]).group(1))) if width > 1 else ""
            handle.write("  %s%s %s;\n" % (direction, size, name))
        handle.write("  zumaia_mf block (%s);\nendmodule\n" % ", ".join(".%s(%s)" % (name, name) for name in netlist))

    # A Liberty arc is a clocked check, so the bounds from the reset pins that ignore clock
    # latency are left out on both sides, and the reset pins are compared as clocked inputs.
    with open(os.path.join(views, "zumaia_mf_func.sdc")) as handle:
        probe = re.sub(r" -reference_pin \$\w+", "", handle.read())
    bounds = re.findall(r"(?m)^set_max_delay .*-from \[get_ports (\S+)\].*\n", probe)
    probe = re.sub(r"(?m)^set_max_delay .*-from \[get_ports \S+\].*\n", "", probe)
    # The models are written from ideally driven pins and leave the driver to the parent, so
    # both sides are timed without the constraints' driving cell.
    ideal = re.sub(r"(?m)^set_driving_cell .*\n", "", probe)
    check("reference_pin" not in probe and ideal != probe,
          "func constraints without reference pins, and without the driving cell on either side")
    note("the port comparison leaves out the %d latency-free bounds from %s, which no Liberty arc can hold"
         % (len(bounds), " ".join(sorted(set(bounds))) or "no port"))
    with open(os.path.join(work, "probe_design.sdc"), "w") as handle:
        handle.write(ideal)
    with open(os.path.join(work, "probe_model.sdc"), "w") as handle:
        handle.write(ideal)

    # tool sessions
    base = {"PLATFORM_DIR": platform, "VIEWS_DIR": views, "VIEWS_WORK": work}
    openroad = ["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit"]
    sta = ["sta", "-no_init", "-no_splash", "-exit"]
    jobs = {"lef": (openroad + ["flow/check_views_lef.tcl"], dict(base, LEF=os.path.join(views, "zumaia_mf.lef")))}
    for tag in tags:
        for role in ("design", "model"):
            jobs[role + "_" + tag] = (sta + ["flow/check_views_timing.tcl"], dict(base, ROLE=role, TAG=tag))
    for mode in ("func", "shift"):
        jobs["sdc_" + mode] = (sta + ["flow/check_views_timing.tcl"], dict(base, ROLE="sdc", TAG=tags[0], MODE=mode))
    results = run_all(jobs, work, arguments.threads)

    check_gds(views, results["lef"])
    check_lef(views, results["lef"], netlist_bits)
    for tag in tags:
        check_timing(views, tag, results["design_" + tag], results["model_" + tag], netlist, netlist_bits)
    for mode in ("func", "shift"):
        check_sdc(mode, views, arguments.constraints, results["sdc_" + mode])

    return 0


def run_all(jobs, work, threads):
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=threads) as pool:
        futures = [pool.submit(run, name, command, os.path.join(work, name + ".log"), env)
                   for name, (command, env) in jobs.items()]
        for future in concurrent.futures.as_completed(futures):
            name, output, error = future.result()
            if not error and not output.rstrip().endswith("done") and name not in ("netlist", "supply", "rtl"):
                error = "stopped before its end (see %s)" % os.path.join(work, name + ".log")
            results[name] = (output, error)
    return results


def lef_outline(output):
    macro = fields(output, "macro")
    if len(macro) != 1 or len(macro[0]) != 5:
        return None
    kind, x, y, width, height = macro[0]
    return kind, float(x), float(y), float(width), float(height)


def check_gds(views, lef_result):
    try:
        import klayout.db
    except ImportError as error:
        check(False, "klayout reads the GDS: %s" % error)
        return
    layout = klayout.db.Layout()
    try:
        layout.read(os.path.join(views, "zumaia_mf.gds"))
    except RuntimeError as error:
        check(False, "klayout reads the GDS: %s" % error)
        return
    tops = [cell.name for cell in layout.top_cells()]
    check(tops == ["zumaia_mf"], "GDS has one top cell, %s" % " ".join(tops))
    if tops != ["zumaia_mf"]:
        return
    top = layout.top_cell()
    box = top.dbbox()
    output, error = lef_result
    outline = lef_outline(output) if output else None
    if outline is None:
        check(False, "GDS extent %.3f %.3f %.3f %.3f um, with no LEF outline to compare"
              % (box.left, box.bottom, box.right, box.top))
    else:
        inside = box.left >= -0.0005 and box.bottom >= -0.0005 and box.right <= outline[3] + 0.0005 \
            and box.top <= outline[4] + 0.0005
        check(inside, "GDS extent %.3f %.3f %.3f %.3f um within the LEF outline %.3f x %.3f um"
              % (box.left, box.bottom, box.right, box.top, outline[3], outline[4]))
    empty = {cell.cell_index() for cell in layout.each_cell() if cell.is_empty() and cell.name in SRAMS}
    count = sum(1 for instance in top.each_inst() if instance.cell_index in empty)
    names = sorted(layout.cell(index).name for index in empty)
    note("GDS: %d SRAM instances (%s) are empty cells, because the kit's fakeram views have no layout"
         % (count, ", ".join(names)))


def check_lef(views, result, netlist_bits):
    output, error = result
    if error:
        check(False, "OpenROAD reads the abstract with the derived technology LEF: %s" % error)
        return
    warnings = [line for line in output.splitlines() if re.match(r"\[(WARNING|ERROR)", line)]
    check(not warnings, "OpenROAD reads the abstract with the derived technology LEF%s"
          % (", " + warnings[0] if warnings else " without warning"))

    # layers
    levels = {name: (kind, int(level)) for name, kind, level in fields(output, "tech")}
    top = levels.get("M7", (None, 0))[1]
    with open(os.path.join(views, "zumaia_mf.lef")) as handle:
        named = set(re.findall(r"^\s*LAYER\s+(\S+)\s*;", handle.read(), re.M))
    unknown = sorted(named - set(levels))
    high = sorted(name for name in named & set(levels)
                  if levels[name][0] == "ROUTING" and levels[name][1] > top)
    check(not unknown and not high and top > 0,
          "abstract names only layers of the derived technology, none above M7%s"
          % (" (found " + " ".join(unknown + high) + ")" if unknown or high else ""))

    # outline
    outline = lef_outline(output)
    check(outline is not None and outline[0] == "BLOCK" and outline[1:3] == (0.0, 0.0),
          "abstract is a block at the origin, %s" % (" x ".join("%.3f" % value for value in outline[3:]) + " um"
                                                       if outline else "no macro"))
    if outline is None:
        return
    width, height = outline[3], outline[4]

    # pins
    shapes = {}
    for name, direction, use, kind, layer, *box in fields(output, "pin"):
        shapes.setdefault(name, []).append((direction, use, kind, layer, [float(value) for value in box]))
    signals = {name for name, entries in shapes.items() if entries[0][1] not in ("POWER", "GROUND")}
    missing = sorted(set(netlist_bits) - signals)
    extra = sorted(signals - set(netlist_bits))
    check(not missing and not extra, "abstract has a pin for each of the %d port bits of the netlist%s"
          % (len(netlist_bits), "" if not missing and not extra else
             " (missing %s, extra %s)" % (" ".join(missing[:5]) or "none", " ".join(extra[:5]) or "none")))
    wrong_direction = sorted(name for name in signals & set(netlist_bits)
                             if shapes[name][0][0].lower() != netlist_bits[name])
    check(not wrong_direction, "pin directions equal the netlist's%s" % (
        " (not " + " ".join(wrong_direction[:5]) + ")" if wrong_direction else ""))

    # edges
    misplaced = []
    layers_used = set()
    for name in sorted(signals & set(netlist_bits)):
        expected = edge_of(name)
        found = set()
        for direction, use, kind, layer, (x0, y0, x1, y1) in shapes[name]:
            layers_used.add(layer)
            if x0 <= 0:
                found.add("west")
            if x1 >= width:
                found.add("east")
            if y0 <= 0:
                found.add("south")
            if y1 >= height:
                found.add("north")
        if found != {expected}:
            misplaced.append("%s on %s, expected %s" % (name, " ".join(sorted(found)) or "no edge", expected))
    check(not misplaced, "%d signal pins on the edges of the specification's Floorplan section, on %s"
          % (len(signals), " ".join(sorted(layers_used))))
    for line in misplaced[:10]:
        print("  " + line)

    # supplies
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        entries = shapes.get(name, [])
        layers = {entry[3] for entry in entries}
        straps = [entry for entry in entries if entry[4][3] - entry[4][1] > height / 2]
        ok = entries and entries[0][1] == use and layers == {"M7"} and len(straps) == len(entries)
        check(ok, "%s pin of use %s on %d M7 straps%s" % (
            name, use, len(straps), "" if ok else " (found %d shapes on %s)" % (len(entries), " ".join(sorted(layers)))))

    # obstructions
    obstructed = {layer for kind, layer, *box in fields(output, "obstruction") if kind == "layer"}
    wanted = ["M%d" % level for level in range(1, 8)]
    check(all(layer in obstructed for layer in wanted), "obstructions on %s"
          % " ".join(layer for layer in wanted if layer in obstructed))


def port_figures(output):
    figures = {}
    for entry in fields(output, "port"):
        if len(entry) != 4:
            return None
        name, direction, setup, hold = entry
        figures[name] = (direction, float(setup), float(hold))
    return figures


def check_timing(views, tag, design_result, model_result, netlist, netlist_bits):
    label = tag.upper()
    for role, (output, error) in (("routed netlist", design_result), ("model", model_result)):
        if error:
            check(False, "%s %s timing session: %s" % (label, role, error))
    if design_result[1] or model_result[1]:
        return
    design_output = design_result[0]
    model_output = model_result[0]

    # liberty, the latest and the earliest delays
    expected = dict(netlist_bits)
    for name, (direction, width, bits) in netlist.items():
        expected[name] = direction
    for suffix, kind in (("", "model"), ("_min", "minimum model")):
        warnings = [entry[0] for entry in fields(model_output, "liberty" + suffix)]
        check(not warnings, "%s %s read by OpenSTA without warning%s"
              % (label, kind, ", " + warnings[0] if warnings else ""))
        library_pins = {name: direction for name, direction in fields(model_output, "libpin" + suffix)}
        check(library_pins == expected, "%s %s pins equal the netlist's ports (%d pins)"
              % (label, kind, len(library_pins)))
        with open(os.path.join(views, "zumaia_mf_%s%s.lib" % (tag, suffix))) as handle:
            supplies = dict(re.findall(r'pg_pin\("(\w+)"\) \{\s*voltage_name : \w+;\s*pg_type : (\w+);', handle.read()))
        check(supplies == {"VDD": "primary_power", "VSS": "primary_ground"}, "%s %s supplies %s" % (
            label, kind, ", ".join("%s %s" % item for item in sorted(supplies.items())) or "missing"))

    # parasitics
    annotation = [entry[0] for entry in fields(design_output, "annotation")]
    partial = [line for line in annotation if re.match(r"Found 0 partially unannotated drivers\.$", line)]
    messages = [line for line in annotation if line not in partial]
    drivers = fields(design_output, "drivers")
    ok = len(drivers) == 1 and drivers[0][0] == "0" and partial and not messages
    check(ok, "%s SPEF read without warning, every driver with a load annotated (%s)" % (label, (
        "%s without a load" % drivers[0][1] if ok else "; ".join(messages[:3] + ["%s unannotated" % drivers[0][0]
                                                                                  if drivers else "no count"]))))

    # ports
    design = port_figures(design_output)
    model = port_figures(model_output)
    if design is None or model is None:
        check(False, "%s port timing: unreadable line" % label)
        return
    check(design and set(design) == set(model), "%s port timing of %d ports on both sides" % (label, len(design)))
    groups = [
        ("setup at the inputs", "input", 1),
        ("hold at the inputs", "input", 2),
        ("clock to output", "output", 1),
        ("hold at the outputs, from the minimum model", "output", 2),
    ]
    for title, direction, index in groups:
        differences = []
        for name in sorted(set(design) & set(model)):
            if design[name][0] != direction:
                continue
            routed = design[name][index]
            modelled = model[name][index]
            if routed == float("inf") and modelled == float("inf"):
                differences.append((0.0, name, routed, modelled))
            elif float("inf") in (routed, modelled):
                differences.append((float("inf"), name, routed, modelled))
            else:
                differences.append((abs(routed - modelled), name, routed, modelled))
        differences.sort(reverse=True)
        timed = sum(1 for entry in differences if entry[2] != float("inf"))
        worst = differences[0] if differences else (0.0, "none", 0, 0)
        over = sum(1 for entry in differences if entry[0] > TOLERANCE)
        ok = bool(differences) and not over
        check(ok, "%s %s of %d ports (%d timed) within %.1f ps of the routed netlist, largest %.2f ps at %s%s"
              % (label, title, len(differences), timed, TOLERANCE, worst[0], worst[1],
                 ", %d over" % over if over else ""))
        if not ok:
            for difference, name, routed, modelled in differences[:5]:
                print("  %s slack %.2f ps routed, %.2f ps model" % (name, routed, modelled))


def constraint_lines(path):
    lines = []
    with open(path) as handle:
        for line in handle.read().splitlines():
            target = re.match(r"\s*source\s+(.*)$", line)
            name = re.search(r"([\w.-]+\.sdc)\b", target.group(1)) if target else None
            if name and "sdc.tcl" not in line:
                lines += constraint_lines(os.path.join(os.path.dirname(path), name.group(1)))
            else:
                lines.append(line)
    return lines


def check_sdc(mode, views, constraints, result):
    output, error = result
    label = "%s constraints" % mode
    if error:
        check(False, "%s read by OpenSTA on the netlist: %s" % (label, error))
        return
    messages = [entry[0] for entry in fields(output, "sdc")]
    clocks = fields(output, "clocks")
    check(not messages and clocks == [["2"]], "%s read by OpenSTA on the netlist without warning, %s clocks%s"
          % (label, clocks[0][0] if clocks else "no", ", " + messages[0] if messages else ""))

    with open(os.path.join(views, "zumaia_mf_%s.sdc" % mode)) as handle:
        handed = handle.read().splitlines()
    source = constraint_lines(os.path.join(constraints, "%s.sdc" % mode))
    pattern = r"at_mean_arrival|mean_clock_arrival|/opt/signoff|sdc\.tcl|\{\*\}|^\s*source\b"
    borrowed = [line for line in handed if re.search(pattern, line)]
    check(not borrowed, "%s stand alone, without /opt/signoff/sdc.tcl or another file%s"
          % (label, (": " + borrowed[0]) if borrowed else ""))

    def comments(lines):
        return [line.strip() for line in lines if line.strip().startswith("#")]

    def exceptions(lines):
        return [line.strip() for line in lines if line.strip().startswith(EXCEPTIONS)]

    remaining = iter(comments(handed))
    kept = all(any(line == other for other in remaining) for line in comments(source))
    check(kept, "%s keep the %d comments of the source in order" % (label, len(comments(source))))
    same = exceptions(handed) == exceptions(source)
    check(same and exceptions(source), "%s keep the %d exceptions of the source as written"
          % (label, len(exceptions(source))))


if __name__ == "__main__":
    main()
    print("view check: %d failed" % failures)
    sys.exit(1 if failures else 0)
