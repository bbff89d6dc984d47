#!/usr/bin/env python3
import argparse
import re
import sys

GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")


def sections(path):
    found = {}
    name = None
    for line in open(path).read().splitlines():
        match = re.match(r"== (\w+)$", line)
        if match:
            name = match.group(1)
            found[name] = []
        elif name:
            found[name].append(line)
    return found


def read_report(path):
    try:
        parts = sections(path)
    except OSError as error:
        raise ValueError(str(error))
    for part in ("activity", "design", "macros", "end", "access"):
        if part not in parts:
            raise ValueError(f"{path} has no '{part}' section")

    counts = {}
    for line in parts["activity"]:
        fields = line.split()
        if len(fields) == 2 and fields[1].isdigit():
            counts[fields[0]] = int(fields[1])
    if "unannotated" not in counts or "saif" not in counts or "unloaded" not in counts:
        raise ValueError(f"{path}: no SAIF annotation counts")
    if counts["unloaded"] > counts["unannotated"]:
        raise ValueError(f"{path}: more unloaded outputs than unannotated pins")
    # an output that drives nothing has no net in the simulated netlist, so no activity
    annotated = counts["saif"] / (counts["saif"] + counts["unannotated"] - counts["unloaded"])

    groups = {}
    for line in parts["design"]:
        fields = line.split()
        if fields and fields[0] in GROUPS and len(fields) >= 5:
            groups[fields[0]] = [float(value) for value in fields[1:5]]
    missing = [group for group in GROUPS if group not in groups]
    if missing:
        raise ValueError(f"{path}: no power of {', '.join(missing)}")

    macros = {}
    for line in parts["macros"]:
        fields = line.split()
        if len(fields) == 5 and re.match(r"[\d.]+e[-+]\d+$", fields[0]):
            macros[fields[4]] = [float(value) for value in fields[:4]]
    if not macros:
        raise ValueError(f"{path}: no macro rows")

    access = {}
    for line in parts["access"]:
        match = re.match(r"macro (\S+) (\S+) ([\d.]+) mW", line)
        if match:
            access[match.group(1)] = float(match.group(3)) * 1e-3
        match = re.match(r"macros ([\d.]+) mW$", line)
        if match:
            access["all"] = float(match.group(1)) * 1e-3
    if "all" not in access or set(access) - {"all"} != set(macros):
        raise ValueError(f"{path}: the access count does not cover the macros of the timer's report")
    return annotated, groups, macros, access


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--full", required=True)
    parser.add_argument("--partial", required=True)
    parser.add_argument("--idle", required=True)
    parser.add_argument("--idle-cells-limit", type=float, default=0.15)
    parser.add_argument("--partial-total-limit", type=float, default=0.55)
    parser.add_argument("--least-annotated", type=float, default=0.99)
    arguments = parser.parse_args()

    runs = {}
    for name, path in (("full", arguments.full), ("partial", arguments.partial), ("idle", arguments.idle)):
        try:
            annotated, groups, macros, access = read_report(path)
        except (ValueError, OSError) as error:
            print(f"FAIL {error}")
            sys.exit(1)
        if annotated < arguments.least_annotated:
            print(f"FAIL {name}: only {100 * annotated:.1f}% of the pins have activity from the run")
            sys.exit(1)
        cells = sum(groups[group][3] for group in ("Sequential", "Combinational", "Clock", "Pad"))
        if abs(cells + groups["Macro"][3] - groups["Total"][3]) > 1e-3 * groups["Total"][3]:
            print(f"FAIL {name}: the groups of the timer's report do not add up to its total")
            sys.exit(1)
        runs[name] = {"cells": cells, "timer_macros": groups["Macro"][3], "macros": access["all"],
                      "total": cells + access["all"], "clock": groups["Clock"][3], "per_macro": access}

    # the macros count by their accesses, which the timer undercounts (see macro_access.py)
    print(f"{'run':<8} {'cells mW':>9} {'clock mW':>9} {'macros mW':>10} {'total mW':>9} {'timer macros mW':>16}")
    for name, run in runs.items():
        print(f"{name:<8} {1e3 * run['cells']:9.3f} {1e3 * run['clock']:9.3f} {1e3 * run['macros']:10.3f} "
              f"{1e3 * run['total']:9.3f} {1e3 * run['timer_macros']:16.3f}")
    print("macro power in mW, full / partial / idle:")
    for macro in sorted(set(runs["full"]["per_macro"]) - {"all"}):
        values = [1e3 * runs[name]["per_macro"].get(macro, 0.0) for name in runs]
        print(f"  {macro:<32} {values[0]:7.3f} {values[1]:7.3f} {values[2]:7.3f}")
    for name, run in runs.items():
        print(f"FIGURE power_{name}_cells_mw {1e3 * run['cells']:.3f}")
        print(f"FIGURE power_{name}_macros_mw {1e3 * run['macros']:.3f}")
        print(f"FIGURE power_{name}_total_mw {1e3 * run['total']:.3f}")

    idle_share = runs["idle"]["cells"] / runs["full"]["cells"]
    partial_share = runs["partial"]["total"] / runs["full"]["total"]
    print(f"FIGURE power_idle_cells_share_pct {100 * idle_share:.2f}")
    print(f"FIGURE power_partial_total_share_pct {100 * partial_share:.2f}")
    failed = False
    for label, share, bound in (("idle standard-cell power", idle_share, arguments.idle_cells_limit),
                                ("partial-load total power", partial_share, arguments.partial_total_limit)):
        verdict = "PASS" if share <= bound else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{verdict} {label} is {100 * share:.1f}% of full load, at most {100 * bound:.0f}%")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
