#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import sys

TOP_LAYER = "M7"
REWRITTEN = {
    "lef/asap7_tech_1x_201209.lef",
    "openRoad/make_tracks.tcl",
    "setRC.tcl",
    "rcx_patterns.rules",
}
# the LibreLane set-up is not read by this flow
SKIPPED = {"openlane"}


def routing_layers(lef_text):
    layers = []
    kinds = {}
    for name, body in re.findall(r"^LAYER (\S+)\s*\n(.*?)^END \1\s*$", lef_text, re.M | re.S):
        kind = re.search(r"^\s*TYPE (\w+)", body, re.M)
        kinds[name] = kind.group(1) if kind else ""
        layers.append(name)
    return layers, kinds


def removed_layers(lef_text):
    layers, kinds = routing_layers(lef_text)
    top = layers.index(TOP_LAYER)
    return {name for name in layers[top + 1:] if kinds[name] in ("ROUTING", "CUT")}


def strip_lef(lef_text, removed):
    output = []
    block = None
    dropped = []
    for line in lef_text.splitlines(keepends=True):
        if block is None:
            start = re.match(r"^(LAYER|VIA|VIARULE) (\S+)(\s.*)?$", line.rstrip("\n"))
            if start and not line.rstrip().endswith(";"):
                block = {"name": start.group(2), "lines": [line], "layers": set()}
                continue
            output.append(line)
            continue
        block["lines"].append(line)
        reference = re.match(r"^\s*LAYER (\S+) ;", line)
        if reference:
            block["layers"].add(reference.group(1))
        if re.match(r"^END %s\s*$" % re.escape(block["name"]), line):
            if block["name"] in removed or block["layers"] & removed:
                dropped.append(block["name"])
            else:
                output.extend(block["lines"])
            block = None
    text = "".join(output)
    for name in removed:
        if re.search(r"\bLAYER %s\b" % re.escape(name), text):
            sys.exit("derive_platform: %s is still referenced in the technology LEF" % name)
    return text, dropped


def strip_tracks(text, removed):
    kept = []
    for line in text.splitlines(keepends=True):
        words = line.split()
        if len(words) > 1 and words[0] == "make_tracks" and words[1] in removed:
            continue
        kept.append(line)
    return "".join(kept)


def strip_rc(text, removed):
    kept = []
    for line in text.splitlines(keepends=True):
        found = re.search(r"-(?:layer|via) (\S+)", line)
        if found and found.group(1) in removed:
            continue
        kept.append(line)
    return "".join(kept)


def strip_rcx(text, level_count):
    sections = [[]]
    for line in text.splitlines(keepends=True):
        if line.startswith("Metal ") or line.startswith("END DensityModel"):
            sections.append([])
        sections[-1].append(line)

    output = []
    for section in sections:
        header = section[0].split()
        if header[0] == "LayerCount" or section[0].startswith("Extraction"):
            section = [("LayerCount %d\n" % level_count) if line.startswith("LayerCount") else line
                       for line in section]
        elif header[0] == "Metal":
            levels = [int(word) for word in header[1:] if word.isdigit()]
            if any(level > level_count for level in levels):
                continue
            # the new top level gets the kit's own top-level form: no coupling tables above it
            if levels == [level_count] and header[2] == "OVERUNDER":
                continue
            if levels == [level_count] and header[2] in ("UNDER", "DIAGUNDER"):
                section = [section[0], "WIDTH Table 0 entries: \n", "\n"]
        output.extend(section)
    result = "".join(output)
    if re.search(r"^Metal (?:%s) " % "|".join(str(n) for n in range(level_count + 1, 11)), result, re.M):
        sys.exit("derive_platform: extraction rules still describe levels above %d" % level_count)
    return result


def link_tree(source, target, relative):
    os.makedirs(target, exist_ok=True)
    for entry in sorted(os.listdir(source)):
        path = os.path.join(relative, entry) if relative else entry
        if path in SKIPPED:
            continue
        origin = os.path.join(source, entry)
        copy = os.path.join(target, entry)
        if any(item.startswith(path + "/") for item in REWRITTEN):
            link_tree(origin, copy, path)
        elif path not in REWRITTEN:
            os.symlink(origin, copy)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kit", help="installed ASAP7 platform folder")
    parser.add_argument("output", help="folder of the derived platform")
    arguments = parser.parse_args()

    kit = os.path.abspath(arguments.kit)
    output = os.path.abspath(arguments.output)
    if os.path.exists(output):
        shutil.rmtree(output)
    link_tree(kit, output, "")

    def read(path):
        with open(os.path.join(kit, path)) as handle:
            return handle.read()

    def write(path, text):
        with open(os.path.join(output, path), "w") as handle:
            handle.write(text)

    lef_path = "lef/asap7_tech_1x_201209.lef"
    lef = read(lef_path)
    removed = removed_layers(lef)
    layers, kinds = routing_layers(lef)
    metals = [name for name in layers if kinds[name] == "ROUTING" and name not in removed]

    stripped, dropped = strip_lef(lef, removed)
    write(lef_path, stripped)
    write("openRoad/make_tracks.tcl", strip_tracks(read("openRoad/make_tracks.tcl"), removed))
    write("setRC.tcl", strip_rc(read("setRC.tcl"), removed))
    write("rcx_patterns.rules", strip_rcx(read("rcx_patterns.rules"), len(metals)))

    print("removed layers: %s" % " ".join(sorted(removed)))
    print("removed LEF blocks: %s" % " ".join(dropped))
    print("routing levels kept: %s" % " ".join(metals))


if __name__ == "__main__":
    main()
