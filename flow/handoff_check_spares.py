#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from collections import defaultdict

COLUMNS = ["group", "region", "x_um", "y_um", "cells", "complete", "tie_nets", "clock", "clock_net", "clock_loads",
           "gates_above", "distance_um", "nearest_flop_um", "probe_arrival_ns", "neighbour_arrival_ns",
           "difference_ns", "probe_slew_ns", "source_flop", "source_um", "added_ns"]
SPARE = re.compile(r"^spare_([a-z]\d+)_(\w+)$")


def read_def(path):
    text = open(path).read()
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not components or not nets:
        raise ValueError(f"{path} has no COMPONENTS or NETS section")
    cells = defaultdict(dict)
    for name, master, status in re.findall(r"^\s*- (\S+) (\S+)(?: \+ \w+)*? \+ (FIXED|PLACED|FIRM)", components.group(1), re.M):
        match = SPARE.match(name)
        if match:
            cells[match.group(1)][match.group(2)] = (master, status)
    loads = {}
    for block in nets.group(1).split(";"):
        head = re.match(r"\s*- (\S+)", block)
        if head and head.group(1).startswith("spare_"):
            pins = block.split("+", 1)[0]
            loads[head.group(1)] = len(re.findall(r"\( (\S+) (\S+) \)", pins))
    return cells, loads


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table")
    parser.add_argument("def_file")
    parser.add_argument("--cells", type=int, default=19)
    parser.add_argument("--tie-limit", type=int, default=8)
    parser.add_argument("--max-slew", type=float, default=0.15)
    parser.add_argument("--max-difference", type=float, default=0.1)
    parser.add_argument("--max-added", type=float, default=0.6)
    arguments = parser.parse_args()

    try:
        rows = list(csv.DictReader(open(arguments.table), delimiter="\t"))
        cells, net_pins = read_def(arguments.def_file)
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        sys.exit(1)
    faults = []
    if not rows or list(rows[0].keys()) != COLUMNS:
        print(f"FAIL {arguments.table}: no rows, or columns other than {' '.join(COLUMNS)}")
        sys.exit(1)

    groups = set()
    for row in rows:
        group = row["group"]
        groups.add(group)
        placed = cells.get(group, {})
        if len(placed) != arguments.cells or int(row["cells"]) != arguments.cells or row["complete"] != "1":
            faults.append(f"{group}: {len(placed)} cells in the layout, {row['cells']} in the table")
        loose = [role for role, (_, status) in placed.items() if status != "FIXED"]
        if loose:
            faults.append(f"{group}: cells not fixed ({' '.join(loose)})")
        for entry in row["tie_nets"].split(","):
            net, loads = entry.rsplit(":", 1)
            # the layout lists the tie's own output beside its loads
            if net_pins.get(net) != int(loads) + 1:
                faults.append(f"{group}: {net} has {net_pins.get(net, 'no')} pins in the layout, {loads} loads in the table")
            if int(loads) > arguments.tie_limit:
                faults.append(f"{group}: {net} drives {loads} inputs, more than {arguments.tie_limit}")
        if int(row["clock_loads"]) >= 8:
            faults.append(f"{group}: {row['clock_net']} has no free load")
        if float(row["probe_slew_ns"]) > arguments.max_slew:
            faults.append(f"{group}: slew {row['probe_slew_ns']} ns at the probe flop")
        if row["added_ns"] != "none" and not 0 < float(row["added_ns"]) < arguments.max_added:
            faults.append(f"{group}: {row['added_ns']} ns added by two inverters from {row['source_flop']}")
        if abs(float(row["difference_ns"])) > arguments.max_difference:
            faults.append(f"{group}: probe flop {row['difference_ns']} ns off its neighbours")
    missing = sorted(set(cells) - groups)
    if missing:
        faults.append(f"groups of the layout missing from the table: {' '.join(missing)}")

    for fault in faults[:10]:
        print(f"FAIL {fault}")
    worst_slew = max(float(row["probe_slew_ns"]) for row in rows)
    worst_difference = max((float(row["difference_ns"]) for row in rows), key=abs)
    status = "FAIL" if faults else "pass"
    print(f"{status} spare table: {len(rows)} groups of {arguments.cells} cells against {arguments.def_file}, "
          f"{len(faults)} faults, probe slew at most {worst_slew:.3f} ns, arrival {worst_difference:+.3f} ns off the neighbours")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
