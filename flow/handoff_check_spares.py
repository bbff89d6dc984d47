#!/usr/bin/env python3
import argparse
import csv
import re
import subprocess
import sys
from collections import defaultdict

COLUMNS = ["group", "region", "x_um", "y_um", "cells", "complete", "used", "tie_nets", "clock", "clock_net", "clock_loads",
           "gates_above", "distance_um", "nearest_flop_um", "probe_arrival_ns", "neighbour_arrival_ns",
           "difference_ns", "probe_slew_ns", "source_flop", "source_um", "added_ns",
           "core_clk_net", "core_clk_um", "axi_clk_net", "axi_clk_um"]
TREES = ("core_clk", "axi_clk")
# every group needs a free load on the core tree, and the register corner one on the AXI tree as well
REGION_TREES = {"register_corner": ("core_clk", "axi_clk")}
SPARE = re.compile(r"^spare_([a-z]\d+)_(\w+)$")
# output pins of the spare masters; every other pin of theirs is an input
OUTPUTS = {"Y", "X", "Q", "L_LO", "L_HI"}
# the probe needs one of each pair free
PROBE_FLOPS = ("flop_0", "flop_1")
PROBE_BUFFERS = ("clock_buf", "buf")


def setting(name):
    script = f"source flow/settings.tcl\nputs ${name}\n"
    return subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True).stdout.strip()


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
    # a spare cell is used once one of its inputs is on a net that no tie cell drives
    ties = defaultdict(dict)
    used = defaultdict(set)
    for block in nets.group(1).split(";"):
        if "spare_" not in block:
            continue
        head = re.match(r"\s*- (\S+)", block)
        if not head:
            continue
        pins = re.findall(r"\( (\S+) (\S+) \)", block.split("+", 1)[0])
        tied = any(pin == "L_LO" for _, pin in pins)
        for instance, pin in pins:
            match = SPARE.match(instance)
            if not match:
                continue
            group, role = match.groups()
            if pin == "L_LO":
                ties[group][head.group(1)] = len(pins) - 1
            elif pin not in OUTPUTS and not tied:
                used[group].add(role)
    return cells, ties, used


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table")
    parser.add_argument("def_file")
    parser.add_argument("--cells", type=int, default=19)
    parser.add_argument("--tie-limit", type=int, default=8)
    parser.add_argument("--max-slew", type=float, default=0.15)
    parser.add_argument("--max-difference", type=float, default=0.1)
    parser.add_argument("--max-added", type=float, default=0.6)
    # farthest clock net from a group, spare_clock_distance of the settings when not given
    parser.add_argument("--max-distance", type=float)
    # group and tree pairs let pass beyond it, spare_clock_waived of the settings when not given
    parser.add_argument("--waived")
    arguments = parser.parse_args()

    try:
        if arguments.max_distance is None:
            arguments.max_distance = float(setting("spare_clock_distance"))
        waived_list = (setting("spare_clock_waived") if arguments.waived is None else arguments.waived).split()
        if len(waived_list) % 2:
            raise ValueError("spare_clock_waived does not pair each group with a tree")
        rows = list(csv.DictReader(open(arguments.table), delimiter="\t"))
        cells, layout_ties, layout_used = read_def(arguments.def_file)
    except (OSError, ValueError, subprocess.CalledProcessError) as error:
        print(f"FAIL {error}")
        sys.exit(1)
    faults = []
    if not rows or list(rows[0].keys()) != COLUMNS:
        print(f"FAIL {arguments.table}: no rows, or columns other than {' '.join(COLUMNS)}")
        sys.exit(1)

    waived = set(zip(waived_list[0::2], waived_list[1::2]))
    waivers = []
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

        used = set() if row["used"] == "none" else set(row["used"].split(","))
        if used != layout_used[group]:
            faults.append(f"{group}: used cells {','.join(sorted(used)) or 'none'} in the table, "
                          f"{','.join(sorted(layout_used[group])) or 'none'} in the layout")

        ties = {}
        if row["tie_nets"] != "none":
            for entry in row["tie_nets"].split(","):
                net, loads = entry.rsplit(":", 1)
                ties[net] = int(loads)
        for net in sorted(set(ties) | set(layout_ties[group])):
            if ties.get(net) != layout_ties[group].get(net):
                faults.append(f"{group}: {net} drives {layout_ties[group].get(net, 'no')} inputs in the layout, "
                              f"{ties.get(net, 'no')} in the table")
            if ties.get(net, 0) > arguments.tie_limit:
                faults.append(f"{group}: {net} drives {ties[net]} inputs, more than {arguments.tie_limit}")

        free = [role for role in PROBE_FLOPS + PROBE_BUFFERS if role not in layout_used[group]]
        probe_possible = any(role in free for role in PROBE_FLOPS) and any(role in free for role in PROBE_BUFFERS)
        needed = REGION_TREES.get(row["region"], ("core_clk",)) if probe_possible else ()
        for tree in TREES:
            net, distance = row[f"{tree}_net"], row[f"{tree}_um"]
            miss = None
            if tree not in needed:
                if net != "none" or distance != "none":
                    faults.append(f"{group}: a {tree} load {net} {distance} um away in the table, yet none is needed")
            elif net in ("", "none") or distance in ("", "none"):
                other = f", clocked only from {row['clock']} ({row['clock_net']})" if row["clock"] not in ("none", tree) else ""
                miss = f"{group}: no free load of a {tree} leaf net{other}"
            elif float(distance) > arguments.max_distance:
                miss = f"{group}: {tree} net {net} {distance} um away, more than {arguments.max_distance:.0f} um"
            if (group, tree) in waived:
                waived.discard((group, tree))
                if miss:
                    waivers.append(f"WAIVED {miss}")
                else:
                    faults.append(f"{group}: listed in spare_clock_waived for {tree}, yet within {arguments.max_distance:.0f} um")
            elif miss:
                faults.append(miss)
        if row["clock"] == "none":
            if probe_possible:
                faults.append(f"{group}: no clock net in the table, yet a flop and a buffer are free in the layout")
            continue
        if not probe_possible:
            faults.append(f"{group}: a clock probe in the table, yet no flop and buffer pair is free in the layout")
        if int(row["clock_loads"]) >= 8:
            faults.append(f"{group}: {row['clock_net']} has no free load")
        if float(row["distance_um"]) > arguments.max_distance:
            faults.append(f"{group}: clock net {row['clock_net']} {row['distance_um']} um away, "
                          f"more than {arguments.max_distance:.0f} um")
        if float(row["probe_slew_ns"]) > arguments.max_slew:
            faults.append(f"{group}: slew {row['probe_slew_ns']} ns at the probe flop")
        if row["added_ns"] != "none" and not 0 < float(row["added_ns"]) < arguments.max_added:
            faults.append(f"{group}: {row['added_ns']} ns added by two inverters from {row['source_flop']}")
        if abs(float(row["difference_ns"])) > arguments.max_difference:
            faults.append(f"{group}: probe flop {row['difference_ns']} ns off its neighbours")
    missing = sorted(set(cells) - groups)
    if missing:
        faults.append(f"groups of the layout missing from the table: {' '.join(missing)}")
    for group, tree in sorted(waived):
        faults.append(f"{group}: listed in spare_clock_waived for {tree}, yet not in the table")

    for waiver in waivers:
        print(waiver)
    for fault in faults[:10]:
        print(f"FAIL {fault}")
    probed = [row for row in rows if row["clock"] != "none"]
    if not probed:
        print(f"FAIL {arguments.table}: no group has a clock probe")
        sys.exit(1)
    worst_slew = max(float(row["probe_slew_ns"]) for row in probed)
    worst_difference = max((float(row["difference_ns"]) for row in probed), key=abs)
    farthest = max(probed, key=lambda row: float(row["distance_um"]))
    used_groups = [row["group"] for row in rows if row["used"] != "none"]
    by_tree = []
    for tree in TREES:
        measured = [row for row in rows if row[f"{tree}_um"] not in ("", "none")]
        if measured:
            worst = max(measured, key=lambda row: float(row[f"{tree}_um"]))
            by_tree.append(f"{tree} at most {worst[f'{tree}_um']} um ({worst['group']}, {len(measured)} groups)")
    status = "FAIL" if faults else "pass"
    print(f"{status} spare table: {len(rows)} groups of {arguments.cells} cells against {arguments.def_file}, "
          f"{len(faults)} faults, {len(waivers)} waived, used cells in {len(used_groups)} groups ({' '.join(used_groups) or 'none'}), "
          f"{len(probed)} probed, clock net at most {farthest['distance_um']} um away ({farthest['group']}), "
          f"free tree load {', '.join(by_tree) or 'none measured'}, "
          f"probe slew at most {worst_slew:.3f} ns, arrival {worst_difference:+.3f} ns off the neighbours")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
