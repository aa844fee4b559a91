#!/usr/bin/env python3
"""Apply the block's early and late derates to the delay arcs of a timing model.

usage: derate_liberty.py SDC MODEL OUTPUT

The derates come from the set_timing_derate lines of SDC, which must give cells and nets the same factors, since a
model's arc holds both.
"""
import re
import sys

DELAY_TABLES = ("cell_rise", "cell_fall")
CONSTRAINT_TYPES = {"setup_rising", "hold_rising", "setup_falling", "hold_falling", "recovery_rising",
                    "removal_rising", "recovery_falling", "removal_falling", "minimum_period", "min_pulse_width"}
EDGE_TYPES = {"rising_edge", "falling_edge", "combinational"}


def fail(message):
    sys.exit(f"derate_liberty: {message}")


def read_derates(path):
    factors = {}
    pattern = re.compile(r"^\s*set_timing_derate\s+-(early|late)\s+([0-9.]+)\s+-(cell_delay|net_delay)\s*$")
    with open(path) as sdc:
        for line in sdc:
            if "set_timing_derate" not in line:
                continue
            match = pattern.match(line)
            if not match:
                fail(f"unparsed derate line: {line.strip()}")
            factors[(match.group(1), match.group(3))] = float(match.group(2))
    derates = {}
    for edge in ("early", "late"):
        cell = factors.get((edge, "cell_delay"))
        net = factors.get((edge, "net_delay"))
        if cell is None or net is None:
            fail(f"no {edge} derate for cells and nets in {path}")
        if cell != net:
            fail(f"{edge} derates of cells ({cell}) and nets ({net}) differ")
        derates[edge] = cell
    return derates


def groups(lines):
    """Yield (start, end) line ranges of every timing() group, end exclusive."""
    index = 0
    while index < len(lines):
        if re.match(r"^\s*timing\s*\(\s*\)\s*\{", lines[index]):
            depth = 0
            for end in range(index, len(lines)):
                depth += lines[end].count("{") - lines[end].count("}")
                if depth == 0:
                    yield index, end + 1
                    index = end
                    break
            else:
                fail(f"timing group at line {index + 1} is not closed")
        index += 1


def table_values(block):
    """Values of each delay table in a timing group, as {name: (first line, last line, numbers)}."""
    tables = {}
    for name in DELAY_TABLES:
        for start, line in enumerate(block):
            if re.match(rf"^\s*{name}\s*\(", line):
                break
        else:
            continue
        end = start
        while ");" not in block[end]:
            end += 1
            if end >= len(block):
                fail(f"{name} table without an end")
        text = " ".join(block[start + 1:end + 1])
        numbers = [float(value) for value in re.findall(r"-?[0-9]+(?:\.[0-9]*)?(?:[eE][-+]?[0-9]+)?",
                                                          text.split("values", 1)[-1])]
        tables[name] = (start + 1, end, numbers)
    return tables


def scale_block(block, factor):
    out = list(block)
    for name, (first, last, _) in table_values(block).items():
        for index in range(first, last + 1):
            out[index] = re.sub(r"-?[0-9]+(?:\.[0-9]*)?(?:[eE][-+]?[0-9]+)?",
                                lambda match: f"{float(match.group(0)) * factor:.5f}", out[index])
    return out


def attribute(block, name):
    for line in block:
        match = re.match(rf"^\s*{name}\s*:\s*\"?([^\";]*)\"?\s*;", line)
        if match:
            return match.group(1)
    return None


def main():
    if len(sys.argv) != 4:
        fail("usage: derate_liberty.py SDC MODEL OUTPUT")
    derates = read_derates(sys.argv[1])
    with open(sys.argv[2]) as model:
        lines = model.read().split("\n")

    # Arcs of one pin and one related pin
    pin_of_line = []
    pin = None
    for line in lines:
        match = re.match(r'^\s*pin\s*\(\s*"?([^")]+)"?\s*\)', line)
        if match:
            pin = match.group(1)
        pin_of_line.append(pin)

    arcs = {}
    for start, end in groups(lines):
        block = lines[start:end]
        kind = attribute(block, "timing_type") or "combinational"
        key = (pin_of_line[start], attribute(block, "related_pin"), kind)
        arcs.setdefault(key, []).append((start, end))

    replace = {}
    counts = {"early": 0, "late": 0, "split": 0, "constraint": 0}
    for (pin, related, kind), spans in arcs.items():
        if kind in CONSTRAINT_TYPES:
            counts["constraint"] += len(spans)
            continue
        if kind == "min_clock_tree_path":
            for start, end in spans:
                replace[start] = (end, scale_block(lines[start:end], derates["early"]))
                counts["early"] += 1
            continue
        if kind == "max_clock_tree_path":
            for start, end in spans:
                replace[start] = (end, scale_block(lines[start:end], derates["late"]))
                counts["late"] += 1
            continue
        if kind not in EDGE_TYPES:
            fail(f"arc type {kind} of pin {pin} is not known")

        # An arc given once stands for both edges of the analysis: write it twice, early and late.
        if len(spans) == 1:
            start, end = spans[0]
            block = lines[start:end]
            replace[start] = (end, scale_block(block, derates["early"]) + scale_block(block, derates["late"]))
            counts["split"] += 1
            continue
        if len(spans) != 2:
            fail(f"pin {pin} has {len(spans)} {kind} arcs from {related}")

        # The model marks the early arc of a pair with an sdf_cond.
        marked = [attribute(lines[start:end], "sdf_cond") is not None for start, end in spans]
        if marked.count(True) != 1:
            fail(f"arcs of pin {pin} from {related} do not mark one early arc")
        early, late = (spans[0], spans[1]) if marked[0] else (spans[1], spans[0])
        early_values = [value for table in table_values(lines[early[0]:early[1]]).values() for value in table[2]]
        late_values = [value for table in table_values(lines[late[0]:late[1]]).values() for value in table[2]]
        if not early_values or not late_values:
            fail(f"arcs of pin {pin} from {related} hold no delay table")
        if min(early_values) > min(late_values) or max(early_values) > max(late_values):
            fail(f"the early arc of pin {pin} from {related} is later than its late arc")
        replace[early[0]] = (early[1], scale_block(lines[early[0]:early[1]], derates["early"]))
        replace[late[0]] = (late[1], scale_block(lines[late[0]:late[1]], derates["late"]))
        counts["early"] += 1
        counts["late"] += 1

    out = []
    index = 0
    while index < len(lines):
        if index in replace:
            end, block = replace[index]
            out.extend(block)
            index = end
            continue
        out.append(lines[index])
        index += 1

    # Generated-file note after the library line
    for index, line in enumerate(out):
        if re.match(r"^\s*library\s*\(", line):
            out.insert(index + 1, f"  /* Generated by scripts/derate_liberty.py: delay arcs carry the early "
                                  f"({derates['early']}) and late ({derates['late']}) derates of the constraints. */")
            break
    else:
        fail("no library group")

    with open(sys.argv[3], "w") as output:
        output.write("\n".join(out))
    print(f"derated {counts['early']} early and {counts['late']} late arcs, split {counts['split']}, "
          f"left {counts['constraint']} constraint arcs")


if __name__ == "__main__":
    main()
