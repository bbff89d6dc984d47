#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

UNITS = (
    "u_well_seq", "u_baseline", "u_fit", "u_emission", "u_hmm", "u_pulse",
    "u_call_queue", "u_regs", "u_axi_slave", "u_active_map", "u_mbist",
)
MEMORIES = "memories"
MEMORY_PREFIX = re.compile(r"(u_mem_[a-z0-9_]+|g_metric3\.u_mem_metric3)\.")
GATE_CELL = "sg13g2_slgcp_1"
GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Total")
LOGIC_KINDS = (
    ("synthesis", re.compile(r"_\d+_$")),
    ("repair buffers", re.compile(r"(rebuffer|fanout|load_slew)\d+$")),
    ("hold buffers", re.compile(r"hold\d+$")),
    ("port buffers", re.compile(r"(input|output|port_buffer)\d+$")),
)


class Failure(Exception):
    pass


def milliwatts(watts):
    return f"{watts * 1e3:.4f}"


def read_cells(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Failure(str(error))
    sections = defaultdict(list)
    name = None
    end = None
    for line in lines:
        match = re.match(r"== (\w+)(?: (\d+))?$", line)
        if match:
            name = match.group(1)
            if name == "end":
                end = int(match.group(2) or -1)
            sections.setdefault(name, [])
        elif name:
            sections[name].append(line)
    for part in ("activity", "instances", "end"):
        if part not in sections:
            raise Failure(f"{path} has no '{part}' section")

    counts = {}
    groups = {}
    for line in sections["activity"]:
        fields = line.split()
        if len(fields) == 2 and fields[1].isdigit():
            counts[fields[0]] = int(fields[1])
        if fields and fields[0] in GROUPS and len(fields) >= 5:
            groups[fields[0]] = float(fields[4])
    if "saif" not in counts or "unannotated" not in counts or "unloaded" not in counts:
        raise Failure(f"{path}: no SAIF annotation counts")
    if counts["unloaded"] > counts["unannotated"]:
        raise Failure(f"{path}: more unloaded outputs than unannotated pins")
    missing = [group for group in GROUPS if group not in groups]
    if missing:
        raise Failure(f"{path}: the timer's report has no {', '.join(missing)}")

    cells = {}
    for line in sections["instances"]:
        if line.startswith("#"):
            continue
        fields = line.split()
        try:
            if len(fields) != 9 or fields[2] not in ("macro", "clock", "register", "logic"):
                raise ValueError
            cells[fields[0]] = {
                "master": fields[1], "group": fields[2], "power": float(fields[6]),
                "parent": None if fields[7] == "-" else fields[7],
                "duty": None if fields[8] == "-" else float(fields[8]),
            }
        except ValueError:
            raise Failure(f"{path}: unparsed line: {line}")
    if len(cells) != end:
        raise Failure(f"{path}: {len(cells)} cells read, the timer wrote {end}")
    return counts, groups, cells


def read_masters(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Failure(str(error))
    masters = {}
    for master, name in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", text, re.M):
        if master not in ("module", "input", "output", "inout", "wire"):
            masters[name.lstrip("\\")] = master
    if not masters:
        raise Failure(f"{path}: no instances")
    return masters


def same_netlist(cells, path):
    # the activity was simulated on the netlist, so the layout that the timer read must hold its cells
    masters = read_masters(path)
    wrong = [name for name, cell in cells.items() if masters.get(name) != cell["master"]]
    if wrong:
        raise Failure(f"{len(wrong)} cells of the layout differ from {path}, such as {wrong[0]}")


def unit_of(name):
    for unit in UNITS:
        if name.startswith(unit + "."):
            return unit
    if MEMORY_PREFIX.match(name):
        return MEMORIES
    return None


def is_unit_gate(name, unit):
    if unit == MEMORIES:
        match = MEMORY_PREFIX.match(name)
        return match is not None and name == match.group(0) + "u_clock_gate.u_cell"
    return name == f"{unit}.u_clock_gate.u_cell"


def pattern(name):
    return re.sub(r"\d+", "*", name)


class Design:
    def __init__(self, cells):
        self.cells = cells
        self.children = defaultdict(list)
        for name, cell in cells.items():
            if cell["parent"]:
                self.children[cell["parent"]].append(name)

    def is_gate(self, name):
        return self.cells[name]["master"] == GATE_CELL

    def below(self, gate):
        # the gate's own tree: clock cells and registers down to the next gates
        buffers, registers, gates = [], [], []
        stack = list(self.children[gate])
        while stack:
            name = stack.pop()
            cell = self.cells[name]
            if cell["group"] == "clock":
                if self.is_gate(name):
                    gates.append(name)
                else:
                    buffers.append(name)
                    stack.extend(self.children[name])
            elif cell["group"] == "register":
                registers.append(name)
        return buffers, registers, gates

    def root(self, name):
        # nearest gate or port above a clock cell
        seen = set()
        parent = self.cells[name]["parent"]
        while parent and parent not in seen:
            seen.add(parent)
            if parent.startswith("port:"):
                return parent
            if parent not in self.cells:
                return None
            if self.is_gate(parent):
                return parent
            parent = self.cells[parent]["parent"]
        return None

    def sinks(self, name, memo):
        # kinds of clock sinks in the cell's fan-out, gates counted as sinks
        if name in memo:
            return memo[name]
        kinds = set()
        for child in self.children[name]:
            cell = self.cells[child]
            if cell["group"] == "macro":
                kinds.add("macro")
            elif cell["group"] == "register":
                kinds.add("register")
            elif cell["group"] == "clock":
                kinds |= {"gate"} if self.is_gate(child) else self.sinks(child, memo)
        memo[name] = kinds
        return kinds


def analyse(cells):
    design = Design(cells)
    gate_unit = {}
    notes = []
    assigned = defaultdict(list)
    for name, cell in cells.items():
        if cell["master"] != GATE_CELL:
            continue
        unit = unit_of(name)
        if unit is None:
            _, registers, _ = design.below(name)
            owners = {unit_of(register) for register in registers}
            if len(owners) == 1 and None not in owners:
                unit = owners.pop()
                assigned[(pattern(name), unit)].append(len(registers))
        gate_unit[name] = unit
    for (name, unit), flops in sorted(assigned.items()):
        notes.append(f"{len(flops)} gates {name} carry no unit name and are counted in {unit}, "
                     f"which owns all {sum(flops)} registers they clock")

    rows = {unit: defaultdict(float) for unit in UNITS + (MEMORIES,)}
    outside = defaultdict(float)
    tree = defaultdict(lambda: [0, 0.0])
    logic = defaultdict(lambda: [0, 0.0])
    memo = {}
    for name, cell in cells.items():
        power = cell["power"]
        group = cell["group"]
        if group == "macro":
            outside["macro count"] += 1
            outside["macro"] += power
        elif group == "register":
            unit = unit_of(name)
            target = rows[unit] if unit else outside
            target["register count"] += 1
            target["register"] += power
        elif group == "clock" and cell["master"] == GATE_CELL:
            unit = gate_unit[name]
            if unit is None:
                outside["gate count"] += 1
                outside["gate"] += power
            elif is_unit_gate(name, unit):
                rows[unit]["unit gate count"] += 1
                rows[unit]["unit gate"] += power
            else:
                rows[unit]["other gate count"] += 1
                rows[unit]["other gate"] += power
        elif group == "clock":
            root = design.root(name)
            if root is None:
                branch = "cells without a clock input"
            elif root.startswith("port:"):
                port = root[5:]
                sinks = design.sinks(name, memo)
                if "clock_delay" in name:
                    branch = f"{port} lead delay"
                elif sinks == {"macro"}:
                    branch = f"{port} macro branch"
                else:
                    branch = f"{port} trunk"
            else:
                branch = f"below the gates of {gate_unit[root] or 'no unit'}"
            tree[branch][0] += 1
            tree[branch][1] += power
        else:
            kind = "named in a unit" if unit_of(name) else "other"
            if cell["master"].startswith("sg13g2_tie"):
                kind = "ties"
            else:
                for label, expression in LOGIC_KINDS:
                    if expression.search(name):
                        kind = label
                        break
            logic[kind][0] += 1
            logic[kind][1] += power
    return design, gate_unit, rows, outside, tree, logic, notes


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = []
    for row in [header] + rows:
        cells = [str(value).ljust(widths[0]) if column == 0 else str(value).rjust(widths[column])
                 for column, value in enumerate(row)]
        lines.append("  ".join(cells).rstrip())
    return lines


def report(path, netlist, tolerance, least_annotated):
    counts, groups, cells = read_cells(path)
    if netlist:
        same_netlist(cells, netlist)
    # an output that drives nothing has no net in the simulated netlist, so no activity
    annotated = counts["saif"] / max(1, counts["saif"] + counts["unannotated"] - counts["unloaded"])
    if annotated < least_annotated:
        raise Failure(f"{path}: only {annotated:.1%} of the pins have activity from the SAIF")
    design, gate_unit, rows, outside, tree, logic, notes = analyse(cells)

    out = [f"standard-cell power by unit from {path}, in mW", ""]
    out.append("== units")
    body = []
    empty = []
    total_units = 0.0
    for unit, row in rows.items():
        if not row["register count"]:
            empty.append(f"{unit} has no registers")
        if not row["unit gate count"]:
            empty.append(f"{unit} has no unit gate")
        unit_total = row["register"] + row["unit gate"] + row["other gate"]
        total_units += unit_total
        body.append([unit, int(row["register count"]), milliwatts(row["register"]),
                     int(row["unit gate count"]), milliwatts(row["unit gate"]),
                     int(row["other gate count"]), milliwatts(row["other gate"]), milliwatts(unit_total)])
    tree_count = sum(count for count, _ in tree.values())
    tree_power = sum(power for _, power in tree.values())
    logic_count = sum(count for count, _ in logic.values())
    logic_power = sum(power for _, power in logic.values())
    if not tree_count:
        empty.append("the clock tree is empty")
    if not logic_count:
        empty.append("no logic cells")
    if not outside["macro count"]:
        empty.append("no macros")
    body.append(["registers outside the units", int(outside["register count"]), milliwatts(outside["register"]),
                 "", "", "", "", milliwatts(outside["register"])])
    if outside["gate count"]:
        body.append(["gates outside the units", "", "", "", "", int(outside["gate count"]),
                     milliwatts(outside["gate"]), milliwatts(outside["gate"])])
    body.append(["clock tree", tree_count, "", "", "", "", "", milliwatts(tree_power)])
    body.append(["logic", logic_count, "", "", "", "", "", milliwatts(logic_power)])
    cells_total = total_units + outside["register"] + outside["gate"] + tree_power + logic_power
    body.append(["standard cells", "", "", "", "", "", "", milliwatts(cells_total)])
    body.append(["macros", int(outside["macro count"]), "", "", "", "", "", milliwatts(outside["macro"])])
    out += table(["unit", "registers", "mW", "unit gate", "mW", "other gates", "mW", "total mW"], body)
    out += [""] + notes

    out += ["", "== clock tree"]
    out += table(["branch", "cells", "mW"],
                 [[branch, count, milliwatts(power)] for branch, (count, power) in sorted(tree.items())])

    out += ["", "== gates"]
    merged = {}
    for name in sorted(gate_unit):
        buffers, registers, gates = design.below(name)
        parent = design.root(name)
        source = "-" if parent is None else (f"{parent[5:]} trunk" if parent.startswith("port:") else pattern(parent))
        key = pattern(name)
        entry = merged.setdefault(key, {"unit": gate_unit[name] or "-", "count": 0, "source": set(), "flops": 0,
                                        "gates": 0, "buffers": 0, "gate": 0.0, "tree": 0.0, "duty": []})
        entry["count"] += 1
        entry["source"].add(source)
        entry["flops"] += len(registers)
        entry["gates"] += len(gates)
        entry["buffers"] += len(buffers)
        entry["gate"] += cells[name]["power"]
        entry["tree"] += sum(cells[buffer]["power"] for buffer in buffers)
        if cells[name]["duty"] is not None:
            entry["duty"].append(cells[name]["duty"])
    body = []
    for key, entry in merged.items():
        duty = f"{sum(entry['duty']) / len(entry['duty']):.4f}" if entry["duty"] else "-"
        body.append([key, entry["unit"], entry["count"], ",".join(sorted(entry["source"])), entry["flops"],
                     entry["gates"], entry["buffers"], duty, milliwatts(entry["gate"]), milliwatts(entry["tree"])])
    out += table(["gate", "unit", "gates", "clocked from", "flops", "gates below", "buffers", "duty",
                  "gate mW", "buffers mW"], body)
    out.append("duty is the share of the clock's cycles in which the gate's output pulses, by the timer's activity")

    out += ["", "== logic"]
    out += table(["cells", "count", "mW"],
                 [[kind, count, milliwatts(power)] for kind, (count, power) in sorted(logic.items())])

    out += ["", "== check"]
    registers = sum(row["register"] for row in rows.values()) + outside["register"]
    gates = sum(row["unit gate"] + row["other gate"] for row in rows.values()) + outside["gate"]
    checks = [
        ("standard cells", cells_total, groups["Total"] - groups["Macro"]),
        ("registers", registers, groups["Sequential"]),
        ("gates and clock tree", gates + tree_power, groups["Clock"]),
        ("logic", logic_power, groups["Combinational"]),
        ("macros", outside["macro"], groups["Macro"]),
    ]
    failures = list(empty)
    body = []
    for label, parts, timer in checks:
        difference = parts - timer
        bound = tolerance * abs(timer) + 1e-9
        body.append([label, milliwatts(parts), milliwatts(timer), f"{difference * 1e3:.6f}"])
        if abs(difference) > bound:
            failures.append(f"{label}: the parts add up to {parts * 1e3:.6f} mW, the timer's report gives "
                            f"{timer * 1e3:.6f} mW")
    out += table(["sum", "parts mW", "timer mW", "difference mW"], body)
    out.append("")
    for failure in failures:
        out.append(f"FAIL {failure}")
    if not failures:
        out.append(f"PASS the parts add up to the timer's {cells_total * 1e3:.4f} mW of standard cells")
    return out, failures


def read_units(path):
    rows = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Failure(str(error))
    if not any(line.startswith("PASS ") for line in lines):
        raise Failure(f"{path} did not pass")
    inside = False
    for line in lines:
        if line == "== units":
            inside = True
        elif inside and not line.strip():
            break
        elif inside and not line.startswith("unit "):
            fields = re.split(r"\s{2,}", line.strip())
            try:
                rows[fields[0]] = float(fields[-1])
            except ValueError:
                raise Failure(f"{path}: unparsed unit row: {line}")
    if not rows:
        raise Failure(f"{path}: no unit rows")
    return rows


def summary(runs):
    tables = {}
    for run in runs:
        name, separator, path = run.partition("=")
        if not separator:
            raise Failure(f"--summary takes RUN=FILE, not {run}")
        tables[name] = read_units(path)
    labels = list(next(iter(tables.values())))
    for name, rows in tables.items():
        if list(rows) != labels:
            raise Failure(f"run {name} has other rows than the first run")
    out = ["standard-cell power by unit and run, in mW", ""]
    out += table(["unit"] + list(tables), [[label] + [f"{tables[name][label]:.4f}" for name in tables]
                                          for label in labels])
    return out


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cells", nargs="?", help="cell powers written by power_units.tcl")
    parser.add_argument("--netlist", help="the netlist that the activity was simulated on")
    parser.add_argument("--summary", nargs="+", metavar="RUN=FILE", help="tabulate unit reports over runs")
    parser.add_argument("--tolerance", type=float, default=1e-5, help="relative difference allowed in the sums")
    parser.add_argument("--least-annotated", type=float, default=0.99)
    arguments = parser.parse_args()
    try:
        if arguments.summary:
            print("\n".join(summary(arguments.summary)))
            return 0
        if not arguments.cells:
            raise Failure("no cell powers given")
        lines, failures = report(arguments.cells, arguments.netlist, arguments.tolerance, arguments.least_annotated)
    except Failure as error:
        print(f"FAIL {error}")
        return 1
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
