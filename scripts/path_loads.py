#!/usr/bin/env python3
"""Compare the nets of one revision's worst paths with the same nets of another revision.

usage: path_loads.py PATHS LOADS ENDS BASE_LOADS BASE_ENDS

PATHS is a path report of the revision, LOADS and ENDS its net loads and endpoint slacks, and BASE_LOADS and
BASE_ENDS the same nets and endpoints read on the other revision.
"""
import csv
import re
import sys


def fail(message):
    sys.exit(f"path_loads: {message}")


def table(path, key):
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        fail(f"{path} holds no rows")
    return {row[key]: row for row in rows}


def paths(report):
    found = []
    with open(report) as handle:
        text = handle.read()
    for block in text.split("Startpoint: ")[1:]:
        start = block.split()[0]
        end = re.search(r"^Endpoint: (\S+)", block, re.M)
        slack = re.search(r"^\s+(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if not end or not slack:
            fail(f"path from {start} is not complete in {report}")
        arrival = block.split("data arrival time")[0]
        nets = re.findall(r"^\s+(\S+) \(net\)$", arrival, re.M)
        if not nets:
            fail(f"path to {end.group(1)} names no net")
        found.append((start, end.group(1), float(slack.group(1)), nets))
    if not found:
        fail(f"no path in {report}")
    return found


def main():
    if len(sys.argv) != 6:
        fail("usage: path_loads.py PATHS LOADS ENDS BASE_LOADS BASE_ENDS")
    report, loads, ends, base_loads, base_ends = sys.argv[1:]
    loads, ends = table(loads, "net"), table(ends, "endpoint")
    base_loads, base_ends = table(base_loads, "net"), table(base_ends, "endpoint")

    for rank, (start, end, slack, nets) in enumerate(paths(report), 1):
        before = base_ends.get(end, {}).get("setup_slack_ns", "-")
        print(f"{rank:2d}  {start} -> {end}  slack {slack:+.4f} ns, other revision {before}")
        for net in nets:
            now, then = loads.get(net), base_loads.get(net)
            if now is None:
                fail(f"net {net} has no load reading")
            if then is None or then["total_ff"] == "-":
                print(f"      {net:<34} new net, {now['total_ff']} fF, loads {now['loads']}")
                continue
            grown = float(now["total_ff"]) - float(then["total_ff"])
            if abs(grown) < 1.0:
                continue
            added = sorted(set(now["loads"].split(",")) - set(then["loads"].split(",")))
            removed = sorted(set(then["loads"].split(",")) - set(now["loads"].split(",")))
            change = []
            if added:
                change.append("adds " + " ".join(added))
            if removed:
                change.append("drops " + " ".join(removed))
            if not change:
                change.append(f"same loads, wire {then['length_um']} -> {now['length_um']} um")
            print(f"      {net:<34} {then['total_ff']:>7} -> {now['total_ff']:>7} fF ({grown:+.1f}), "
                  f"wire {then['wire_ff']} -> {now['wire_ff']} fF, {'; '.join(change)}")


if __name__ == "__main__":
    main()
