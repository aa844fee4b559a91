#!/usr/bin/env python3
"""Compare the timing read through a block's Liberty view with the flat timing of its layout.

usage: compare_views.py FLAT MODEL LIBERTY TOLERANCE_NS

FLAT and MODEL are the readings of the two sessions, LIBERTY the view whose clock-tree arcs are read at the slew of
the block's clock pins and added to the clock's arrival there. Prints the worst difference of each kind and fails when one exceeds the tolerance.
"""
import bisect
import csv
import re
import sys

KINDS = ("output_late", "output_early", "input_setup", "input_hold", "tree_late", "tree_early")


def fail(message):
    sys.exit(f"compare_views: {message}")


def reading(path):
    values = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            try:
                values[(row["kind"], row["name"])] = float(row["ns"])
            except (KeyError, TypeError, ValueError):
                fail(f"unparsed row in {path}: {row}")
    if not values:
        fail(f"{path} holds no reading")
    return values


def tree_arcs(path):
    """Rise tables of each clock pin's clock-tree arcs, as {(pin, kind): (index, values)}."""
    with open(path) as handle:
        text = handle.read()
    templates = {}
    for name, body in re.findall(r"lu_table_template\((\w+)\)\s*\{(.*?)\}", text, re.S):
        index = re.search(r'index_1\("([^"]+)"\)', body)
        if index:
            templates[name] = [float(value) for value in index.group(1).split(",")]
    arcs = {}
    for pin, body in re.findall(r'pin\("?(\w+)"?\)\s*\{(.*?)\n    \}', text, re.S):
        for kind in ("max_clock_tree_path", "min_clock_tree_path"):
            group = re.search(rf"timing_type : {kind};\s*cell_rise\((\w+)\)\s*\{{\s*values\(\"([^\"]+)\"\)", body)
            if group:
                if group.group(1) not in templates:
                    fail(f"template {group.group(1)} of {pin} not found")
                arcs[(pin, kind)] = (templates[group.group(1)], [float(v) for v in group.group(2).split(",")])
    return arcs


def lookup(index, values, slew):
    if len(index) != len(values):
        fail("a tree table's values do not match its index")
    position = min(max(bisect.bisect_left(index, slew), 1), len(index) - 1)
    low, high = index[position - 1], index[position]
    return values[position - 1] + (values[position] - values[position - 1]) * (slew - low) / (high - low)


def main():
    if len(sys.argv) != 5:
        fail("usage: compare_views.py FLAT MODEL LIBERTY TOLERANCE_NS")
    flat, model = reading(sys.argv[1]), reading(sys.argv[2])
    arcs = tree_arcs(sys.argv[3])
    tolerance = float(sys.argv[4])

    for clock in ("core_clk", "hclk"):
        slew = model.get(("clock_slew", clock))
        if slew is None:
            fail(f"no slew of {clock} in the model reading")
        for kind, arc, edge in (("tree_late", "max_clock_tree_path", "clock_late"),
                                ("tree_early", "min_clock_tree_path", "clock_early")):
            if (clock, arc) not in arcs:
                fail(f"the view has no {arc} arc on {clock}")
            if (edge, clock) not in model:
                fail(f"no {edge} arrival of {clock} in the model reading")
            model[(kind, clock)] = model[(edge, clock)] + lookup(*arcs[(clock, arc)], slew)

    worst = {}
    for key, value in flat.items():
        kind, name = key
        if kind in ("clock_slew", "clock_late", "clock_early"):
            continue
        if kind not in KINDS:
            fail(f"unknown reading {kind}")
        if key not in model:
            fail(f"{kind} of {name} is missing from the model reading")
        difference = model[key] - value
        if kind not in worst or abs(difference) > abs(worst[kind][0]):
            worst[kind] = (difference, name, value, model[key])
    missing = [kind for kind in KINDS if kind not in worst]
    if missing:
        fail(f"no reading of {', '.join(missing)}")

    failed = False
    print(f"{'reading':<14} {'worst item':<24} {'flat (ns)':>10} {'model (ns)':>11} {'difference':>11}")
    for kind in KINDS:
        difference, name, value, seen = worst[kind]
        mark = "" if abs(difference) <= tolerance else "  over the tolerance"
        failed |= bool(mark)
        print(f"{kind:<14} {name:<24} {value:>10.4f} {seen:>11.4f} {difference:>+11.4f}{mark}")
    count = sum(1 for kind, _ in flat if kind in KINDS)
    print(f"{count} readings compared, tolerance {tolerance} ns: {'FAIL' if failed else 'PASS'}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
