#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter, defaultdict

SUPPLY_VOLTS = 1.20

# rows of the table: label, the net classes and branches it takes, the cell classes and labels it takes
ROWS = [
    ("trunk, core_clk to the unit gates", {("trunk", "core_clk:registers")}, {("trunk", "core_clk:registers")}),
    ("trunk, core_clk macro branch", {("trunk", "core_clk:macros")}, {("trunk", "core_clk:macros")}),
    ("trunk, axi_clk", {("trunk", "axi_clk:registers"), ("trunk", "axi_clk:macros")},
     {("trunk", "axi_clk:registers"), ("trunk", "axi_clk:macros")}),
    ("trunk, port nets", {("trunk", "core_clk:port"), ("trunk", "axi_clk:port")},
     {("trunk", "core_clk:port"), ("trunk", "axi_clk:port")}),
    ("unit gates", set(), {("unit_gate", "*")}),
    ("below the unit gates", {("gated", "*")}, {("gated", "*"), ("stage_gate", "*")}),
    ("leaves, ungated", {("leaf", "core_clk:ungated"), ("leaf", "axi_clk:ungated")},
     {("leaf", "core_clk:ungated"), ("leaf", "axi_clk:ungated")}),
    ("leaves, below the gates", {("leaf", "core_clk:gated"), ("leaf", "axi_clk:gated")},
     {("leaf", "core_clk:gated"), ("leaf", "axi_clk:gated")}),
    ("off the clock nets", set(), {("off_clock", "*")}),
]
CLASSES = {
    "a": ["trunk, core_clk to the unit gates", "trunk, core_clk macro branch", "trunk, axi_clk", "trunk, port nets"],
    "a'": ["unit gates"],
    "b": ["below the unit gates"],
    "c": ["leaves, ungated", "leaves, below the gates"],
}


class Failure(Exception):
    pass


def matches(wanted, key):
    return any(kind == key[0] and label in ("*", key[1]) for kind, label in wanted)


def read_report(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Failure(str(error))
    sections = defaultdict(list)
    section = None
    for line in lines:
        if line.startswith("== "):
            section = line[3:].strip()
        elif section and line and not line.startswith("#"):
            sections[section].append(line.split())
    for name in ("window", "nets", "cells", "groups", "check"):
        if not sections[name]:
            raise Failure(f"{path}: no '{name}' section")
    failed = [" ".join(fields) for fields in sections["check"] if fields[0] == "FAIL"]
    if failed or not any(fields[0] == "PASS" for fields in sections["check"]):
        raise Failure(f"{path} did not pass: {failed[0] if failed else 'no PASS line'}")

    report = {"path": path, "clocks": {}}
    for fields in sections["window"]:
        if fields[0] == "duration":
            report["window_ns"] = float(fields[fields.index("window_ns") + 1])
            report["duration"] = fields[1]
            report["timescale"] = float(fields[3])
        elif fields[0] == "clock":
            values = dict(zip(fields[2::2], fields[3::2]))
            report["clocks"][fields[1]] = values
    report["nets"] = [{
        "name": fields[0], "key": (fields[1], fields[2]), "driver": fields[3], "master": fields[4],
        "fanout": int(fields[5]), "pin": float(fields[6]), "wire": float(fields[7]), "density": float(fields[8]),
        "origin": fields[10], "saif": None if fields[12] == "-" else float(fields[12]),
    } for fields in sections["nets"]]
    report["cells"] = [{
        "name": fields[0], "master": fields[1], "key": (fields[2], fields[3]),
        "power": [float(value) for value in fields[4:8]],
    } for fields in sections["cells"]]
    report["groups"] = {fields[0]: [float(value) for value in fields[1:5]] for fields in sections["groups"]}
    return report


def summarise(report):
    period = float(report["clocks"]["core_clk"]["period_ns"])
    driven_by = {cell["name"]: cell for cell in report["cells"]}
    rows = {}
    used_cells = set()
    for label, net_keys, cell_keys in ROWS:
        nets = [net for net in report["nets"] if matches(net_keys, net["key"])]
        cells = [cell for cell in report["cells"] if matches(cell_keys, cell["key"])]
        used_cells.update(cell["name"] for cell in cells)
        power = [sum(cell["power"][index] for cell in cells) for index in range(4)]
        capacitance = sum(net["pin"] + net["wire"] for net in nets)
        weighted = sum((net["pin"] + net["wire"]) * net["density"] for net in nets)
        simulated = sum((net["pin"] + net["wire"]) * (net["saif"] or 0.0) for net in nets)
        # switching as the nets' own 0.5 C V^2 a, for the nets that a cell drives
        booked = sum(0.5 * (net["pin"] + net["wire"]) * 1e-15 * SUPPLY_VOLTS ** 2 * net["density"]
                     for net in nets if net["driver"] in driven_by)
        rows[label] = {
            "cells": len(cells),
            "masters": Counter(cell["master"].replace("sg13g2_", "") for cell in cells),
            "nets": len(nets),
            "pin": sum(net["pin"] for net in nets),
            "wire": sum(net["wire"] for net in nets),
            "rate": weighted / capacitance * 1e-9 if capacitance else 0.0,
            "saif rate": simulated / capacitance * 1e-9 if capacitance else 0.0,
            "origins": Counter(net["origin"] for net in nets),
            "internal": power[0], "switching": power[1], "leakage": power[2], "total": power[3],
            "booked": booked, "period": period,
        }
    missing = [cell["name"] for cell in report["cells"] if cell["name"] not in used_cells]
    if missing:
        raise Failure(f"{report['path']}: {len(missing)} cells in no row, such as {missing[0]}")
    empty = [letter for letter, labels in CLASSES.items() if not sum(rows[label]["cells"] for label in labels)]
    if empty:
        raise Failure(f"{report['path']}: class {empty[0]} has no cells")
    total = sum(row["total"] for row in rows.values())
    clock = report["groups"]["clock"][3]
    if abs(total - clock) > 1e-3 * abs(clock):
        raise Failure(f"{report['path']}: the rows add up to {total * 1e3:.6f} mW, the clock group to {clock * 1e3:.6f} mW")
    return rows


def milliwatts(value):
    return f"{value * 1e3:.4f}"


def table(header, body):
    widths = [max(len(str(row[column])) for row in [header] + body) for column in range(len(header))]
    lines = []
    for row in [header] + body:
        cells = [str(value).ljust(widths[0]) if column == 0 else str(value).rjust(widths[column])
                 for column, value in enumerate(row)]
        lines.append("  ".join(cells).rstrip())
    return lines


def check_units(report, rows, path):
    # the unit report's clock tree line holds the clock cells without the gates
    text = open(path).read()
    match = re.search(r"^clock tree\s+(\d+)\s+([\d.]+)\s*$", text, re.M)
    if not match:
        raise Failure(f"{path}: no 'clock tree' line")
    gates = ("unit_gate", "stage_gate")
    cells = [cell for cell in report["cells"] if cell["key"][0] not in gates]
    power = sum(cell["power"][3] for cell in cells)
    theirs = float(match.group(2)) * 1e-3
    if int(match.group(1)) != len(cells) or abs(power - theirs) > 1e-3 * theirs + 0.5e-7:
        raise Failure(f"{path}: clock tree {match.group(1)} cells {theirs * 1e3:.4f} mW, "
                      f"the classes without gates {len(cells)} cells {power * 1e3:.4f} mW")
    return f"{path}: clock tree {len(cells)} cells {power * 1e3:.4f} mW, as the classes without gates"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+", metavar="LABEL=REPORT")
    parser.add_argument("--units", action="append", default=[], metavar="LABEL=UNITS",
                        help="power_units.py report whose clock tree line must agree")
    arguments = parser.parse_args()

    try:
        reports = {}
        for item in arguments.reports:
            label, _, path = item.rpartition("=")
            reports[label or path] = read_report(path)
        summaries = {label: summarise(report) for label, report in reports.items()}
        notes = []
        for item in arguments.units:
            label, _, path = item.partition("=")
            if label not in reports:
                raise Failure(f"--units {item}: no report labelled {label}")
            notes.append(check_units(reports[label], summaries[label], path))
    except Failure as failure:
        print(f"FAIL {failure}")
        sys.exit(1)

    out = ["== window"]
    body = []
    for label, report in reports.items():
        for clock, values in report["clocks"].items():
            body.append([label, clock, report["duration"], f"{report['timescale']:.0e} s", f"{report['window_ns']:.3f}",
                         values["period_ns"], values["saif_toggles"], values["cycles_by_toggles"],
                         values["cycles_by_duration"]])
    out += table(["build", "clock", "DURATION", "TIMESCALE", "window ns", "period ns", "toggles", "cycles by toggles",
                  "cycles by window"], body)

    for label, rows in summaries.items():
        out += ["", f"== classes of {label}"]
        body = []
        for row_label, row in rows.items():
            period = row["period"]
            origins = ",".join(f"{name}:{count}" for name, count in sorted(row["origins"].items())) or "-"
            body.append([row_label, row["cells"], row["nets"], f"{row['pin']:.1f}", f"{row['wire']:.1f}",
                         f"{row['rate']:.4f}", f"{row['rate'] * period:.3f}", f"{row['saif rate'] * period:.3f}",
                         origins, milliwatts(row["switching"]), milliwatts(row["booked"]),
                         milliwatts(row["internal"]), f"{row['leakage'] * 1e6:.3f}", milliwatts(row["total"]),
                         f"{row['total'] * period * 1e3:.3f}"])
        out += table(["row", "cells", "nets", "pin fF", "wire fF", "toggles/ns", "per cycle", "SAIF per cycle",
                      "origin", "switching mW", "0.5CV2a mW", "internal mW", "leakage uW", "total mW",
                      "pJ/cycle"], body)
        out += ["", f"== masters of {label}"]
        out += table(["row", "cells by master"],
                     [[row_label, " ".join(f"{name}:{count}" for name, count in sorted(row["masters"].items())) or "-"]
                      for row_label, row in rows.items()])

    out += ["", "== classes side by side, mW"]
    labels = list(summaries)
    body = []
    for letter, names in list(CLASSES.items()) + [("all", [label for label, _, _ in ROWS])]:
        values = []
        for label in labels:
            rows = summaries[label]
            values.append(sum(rows[name]["total"] for name in names))
        body.append([letter] + [milliwatts(value) for value in values])
    for name, pick in (("clock group", lambda groups: groups["clock"][3]),
                       ("leakage of clock cells", lambda groups: groups["clock"][2]),
                       ("leakage of all cells", lambda groups: groups["design"][2]),
                       ("leakage of standard cells", lambda groups: groups["design"][2] - groups["macro"][2]),
                       ("standard cells", lambda groups: groups["design"][3] - groups["macro"][3])):
        body.append([name] + [milliwatts(pick(reports[label]["groups"])) for label in labels])
    out += table(["class"] + labels, body)

    out += [""] + notes
    out.append("PASS every class holds cells and the classes add up to the clock group of each report")
    print("\n".join(out))


if __name__ == "__main__":
    main()
