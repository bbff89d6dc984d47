#!/usr/bin/env python3
import argparse
import re
import sys


def read_lefs(paths):
    masters = {}
    sites = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.S | re.M):
            kind = re.search(r"^\s*CLASS\s+([^;]+);", body, re.M)
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
            if not kind or not size:
                sys.exit(f"{path}: {name} has no CLASS or SIZE")
            masters[name] = (" ".join(kind.group(1).split()), float(size.group(1)) * float(size.group(2)))
        for name, body in re.findall(r"^SITE\s+(\S+)(.*?)^END\s+\1\b", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sites[name] = float(size.group(2))
    return masters, sites


def measure(path, masters, sites):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not units:
        sys.exit(f"{path}: no UNITS")
    dbu = float(units.group(1))
    rows = re.findall(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M)
    if not rows:
        sys.exit(f"{path}: no rows, so no core")
    left = bottom = float("inf")
    right = top = float("-inf")
    for site, x, y, count_x, count_y, step_x, step_y in rows:
        if site not in sites:
            sys.exit(f"{path}: row site {site} is in no LEF")
        x, y = int(x) / dbu, int(y) / dbu
        left, bottom = min(left, x), min(bottom, y)
        right = max(right, x + int(count_x) * int(step_x) / dbu)
        top = max(top, y + max(int(count_y) - 1, 0) * int(step_y) / dbu + sites[site])
    core = (right - left) * (top - bottom)

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        sys.exit(f"{path}: no COMPONENTS")
    cells = macros = 0.0
    counts = {"cells": 0, "macros": 0, "fill": 0}
    for master in re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(1), re.M):
        if master not in masters:
            sys.exit(f"{path}: master {master} is in no LEF")
        kind, area = masters[master]
        if kind.startswith("BLOCK"):
            macros += area
            counts["macros"] += 1
        elif kind in ("CORE SPACER", "CORE WELLTAP"):
            counts["fill"] += 1
        else:
            cells += area
            counts["cells"] += 1
    return core, cells, macros, counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--stage", action="append", required=True, metavar="NAME=DEF")
    parser.add_argument("--judge", required=True, help="the stage whose utilization is held to the target")
    parser.add_argument("--target", type=float, required=True, help="start utilization of the outline, in percent")
    parser.add_argument("--tolerance", type=float, default=2.0)
    arguments = parser.parse_args()

    try:
        masters, sites = read_lefs(arguments.lef)
    except OSError as error:
        sys.exit(f"FAIL {error}")
    stages = dict(stage.split("=", 1) for stage in arguments.stage)
    if arguments.judge not in stages:
        sys.exit(f"no stage {arguments.judge}")
    print(f"{'stage':<12} {'core um2':>12} {'cells um2':>12} {'macros um2':>12} {'cells':>7} {'macros':>6} {'util %':>7}")
    utilization = {}
    for name, path in stages.items():
        try:
            core, cells, macros, counts = measure(path, masters, sites)
        except OSError as error:
            sys.exit(f"FAIL {error}")
        utilization[name] = 100 * (cells + macros) / core
        print(f"{name:<12} {core:12.0f} {cells:12.0f} {macros:12.0f} {counts['cells']:7d} {counts['macros']:6d} "
              f"{utilization[name]:7.2f}")
        print(f"FIGURE utilization_{name}_pct {utilization[name]:.2f}")

    miss = abs(utilization[arguments.judge] - arguments.target)
    if miss > arguments.tolerance:
        print(f"FAIL {arguments.judge} utilization {utilization[arguments.judge]:.2f}% is {miss:.2f} points from "
              f"the {arguments.target:g}% target, more than {arguments.tolerance:g}")
        sys.exit(1)
    print(f"PASS {arguments.judge} utilization {utilization[arguments.judge]:.2f}% is within "
          f"{arguments.tolerance:g} points of {arguments.target:g}%")


if __name__ == "__main__":
    main()
