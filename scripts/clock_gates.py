#!/usr/bin/env python3
"""Clock gates of a flat netlist: count, flops behind them and cells, with the checks of the specification."""
import argparse
import collections
import re
import sys

GATE_MASTER = "sg13g2_slgcp_1"
FLOP = re.compile(r"^sg13g2_s?df")
PASS_THROUGH = re.compile(r"^sg13g2_(buf|inv|dlygate)")
NOT_INSTANCE = re.compile(r"^sg13g2_(fill|decap)")
MACRO = re.compile(r"^RM_")
# A lane's and a DPLL channel's own gate stop the whole unit while it is disabled, and are open in normal operation.
UNIT_GATES = re.compile(r"(u_lane\.u_gate|u_dpll\.u_clock_gate)\.u_cell$")
SMALLEST_GROUP = 8

INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", re.S)


def parse(path):
    text = open(path).read()
    cells = []
    for master, name, body in INSTANCE.findall(text):
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        cells.append((master, name.lstrip("\\").strip(), pins))
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--report", help="write the report here as well")
    args = parser.parse_args()

    cells = parse(args.netlist)
    if not cells:
        sys.exit(f"no cells read from {args.netlist}")
    driver = {}
    loads = collections.defaultdict(list)
    for index, (master, name, pins) in enumerate(cells):
        for pin, net in pins.items():
            if not net:
                continue
            if pin in ("X", "Y", "Q", "GCLK", "Q_N", "L_HI", "L_LO"):
                driver[net] = index
            else:
                loads[net].append((index, pin))

    # CLOCK PATHS
    # The clock pin of each flop and gate is traced back through buffers and inverters to a gate or a port.
    def source(net):
        seen = 0
        while net in driver and seen < 200:
            master, _, pins = cells[driver[net]]
            if master == GATE_MASTER:
                return driver[net]
            if not PASS_THROUGH.match(master):
                return None
            net = pins.get("A")
            seen += 1
        return net if net not in driver else None

    gates = [i for i, cell in enumerate(cells) if cell[0] == GATE_MASTER]
    parent = {}
    for gate in gates:
        parent[gate] = source(cells[gate][2].get("CLK", ""))
    flops = [i for i, cell in enumerate(cells) if FLOP.match(cell[0])]
    flop_gate = {flop: source(cells[flop][2].get("CLK", "")) for flop in flops}

    def chain(gate):
        path = []
        while isinstance(gate, int):
            path.append(gate)
            gate = parent.get(gate)
        return path

    behind_any = 0
    behind_group = 0
    subtree = collections.Counter()
    for flop, gate in flop_gate.items():
        path = chain(gate)
        if path:
            behind_any += 1
        if any(not UNIT_GATES.search(cells[g][1]) for g in path):
            behind_group += 1
        for g in path:
            subtree[g] += 1

    # CHECKS
    failures = []
    constants = {net for net, index in driver.items() if cells[index][0].startswith("sg13g2_tie")}
    for gate in gates:
        name = cells[gate][1]
        pins = cells[gate][2]
        enable = pins.get("GATE", "")
        if not enable or enable in constants or re.match(r"^\d+'[bh]", enable):
            failures.append(f"{name}: enable is constant or open ({enable or 'open'})")
        test = pins.get("SCE", "")
        if source(test) != "scan_en" and test != "scan_en":
            failures.append(f"{name}: test enable is not scan_en ({test or 'open'})")
        if subtree[gate] < SMALLEST_GROUP:
            failures.append(f"{name}: {subtree[gate]} flops behind it, fewer than {SMALLEST_GROUP}")

    instances = sum(1 for master, _, _ in cells if not NOT_INSTANCE.match(master))
    unit = sum(1 for g in gates if UNIT_GATES.search(cells[g][1]))
    lines = [
        f"netlist            {args.netlist}",
        f"instances          {instances}",
        f"clock_gates        {len(gates)}",
        f"unit_gates         {unit}",
        f"group_gates        {len(gates) - unit}",
        f"flops              {len(flops)}",
        f"flops_behind_gate  {behind_any}",
        f"flops_behind_group {behind_group}",
        f"group_share        {behind_group / max(len(flops), 1):.3f}",
        f"mux2               {sum(1 for master, _, _ in cells if master.startswith('sg13g2_mux2'))}",
        f"failures           {len(failures)}",
    ]
    lines += [f"FAIL {failure}" for failure in failures[:50]]
    text = "\n".join(lines)
    print(text)
    if args.report:
        with open(args.report, "w") as report:
            report.write(text + "\n")
    if failures:
        sys.exit(1)


if __name__ == "__main__":
    main()
