#!/usr/bin/env python3
import os
import re
import sys

import klayout.db as db

FORBIDDEN = ("V7", "M8", "V8", "M9", "V9")


def kit_layer_numbers(layer_properties):
    with open(layer_properties) as handle:
        text = handle.read()
    numbers = {}
    for name, layer in re.findall(r"'(\w+)(?:\.\w+)? : (\d+)/\d+'", text):
        numbers.setdefault(name, int(layer))
    return numbers


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: check_stack.py LAYOUT.gds")
    path = sys.argv[1]
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    numbers = kit_layer_numbers(os.path.join(flow_home, "platforms/asap7/KLayout/asap7.lyt"))
    missing = [name for name in FORBIDDEN if name not in numbers]
    if missing:
        sys.exit("FAIL: the kit's layer map has no %s" % " ".join(missing))
    forbidden = {numbers[name]: name for name in FORBIDDEN}

    if not os.path.isfile(path):
        sys.exit("FAIL: %s is missing" % path)
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit("FAIL: %s has %d top cells" % (path, len(tops)))
    top = tops[0]

    found = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer not in forbidden:
            continue
        count = 0
        shapes = top.begin_shapes_rec(index)
        while not shapes.at_end():
            count += 1
            shapes.next()
        if count:
            found["%s (%d/%d)" % (forbidden[info.layer], info.layer, info.datatype)] = count

    checked = ", ".join("%s %d" % (name, layer) for layer, name in sorted(forbidden.items()))
    if found:
        for layer, count in sorted(found.items()):
            print("FAIL: %d shapes on %s" % (count, layer))
        print("stack check: %s in %s, layers checked: %s" % ("FAIL", path, checked))
        sys.exit(1)
    print("pass: no shape on %s in %s (top cell %s)" % (checked, path, top.name))


if __name__ == "__main__":
    main()
