#!/usr/bin/env python3
import argparse
import gzip
import json
import re
import subprocess
import sys
from itertools import zip_longest
from pathlib import Path

CLOCKS = ("core", "axi")
FIGURES = Path(__file__).resolve().parents[2] / "scripts" / "figures.py"


class Fault(Exception):
    pass


def balanced(text, start):
    depth = 0
    for position in range(start, len(text)):
        if text[position] == "(":
            depth += 1
        elif text[position] == ")":
            depth -= 1
            if depth == 0:
                return text[start + 1:position], position + 1
    raise Fault("unbalanced parentheses in a module header")


def width_of(item, where):
    width = 1
    for left, right in re.findall(r"\[([^\]:]+):([^\]]+)\]", item):
        try:
            width *= abs(int(left) - int(right)) + 1
        except ValueError:
            raise Fault(f"cannot read the width of '{item}' in {where}")
    return width


def output_ports(design_path):
    design_path = Path(design_path)
    design = json.loads(design_path.read_text())
    top = design["top"]
    for name in design["files"]:
        path = design_path.parent / name
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", path.read_text(), flags=re.S)
        match = re.search(rf"\bmodule\s+{top}\b\s*", text)
        if not match:
            continue
        position = match.end()
        if text.startswith("#", position):
            _, position = balanced(text, text.index("(", position))
        header, _ = balanced(text, text.index("(", position))

        ports = []
        direction = None
        width = 1
        for item in (part.strip() for part in header.split(",")):
            words = item.split()
            if words and words[0] in ("input", "output", "inout"):
                direction = words[0]
                width = width_of(item, path)
            elif len(words) != 1:
                width = width_of(item, path)
            name = re.search(r"(\w+)\s*$", item)
            if not name or direction is None:
                raise Fault(f"cannot read the port '{item}' of {top} in {path}")
            if direction == "output":
                ports.append((name.group(1), width))
        return ports
    raise Fault(f"no module {top} in the files of {design_path}")


def bench_verdict(log):
    if not log.exists():
        return "none", f"no bench log {log}"
    result = subprocess.run([sys.executable, str(FIGURES), str(log), "--require", "BENCH PASS", "--forbid", "BENCH FAIL"],
                            capture_output=True, text=True)
    if result.returncode == 0:
        return "PASS", None
    lines = (result.stdout + result.stderr).strip().splitlines() or [f"figures.py exit {result.returncode}"]
    return "FAIL", lines[0].removeprefix("FAIL ")


def exit_status(path):
    try:
        return int(path.read_text().strip())
    except (OSError, ValueError):
        return None


def edges(path, clock, widths):
    with gzip.open(path, "rt") as lines:
        next(lines)
        last = -1
        ended = False
        for number, line in enumerate(lines, 2):
            if ended:
                raise Fault(f"{path} line {number}: text after the end line")
            if line.startswith("end "):
                ended = True
                continue
            if not line.startswith(clock + " "):
                continue
            fields = line.split()
            if [len(value) for value in fields[2:]] != widths or not fields[1].isdigit():
                raise Fault(f"{path} line {number}: not a {clock} edge of the recorded ports")
            if int(fields[1]) < last:
                raise Fault(f"{path} line {number}: time runs backwards")
            last = int(fields[1])
            yield line, fields
        if not ended:
            raise Fault(f"{path} has no end line, so the run was cut short")


def recorded_ports(path):
    if not path.exists():
        raise Fault(f"no recording {path}")
    with gzip.open(path, "rt") as lines:
        header = next(lines, "").split()
    if not header:
        raise Fault(f"empty recording {path}")
    if header[0] != "ports":
        raise Fault(f"{path} starts with no port list")
    ports = []
    for field in header[1:]:
        name, _, width = field.partition(":")
        ports.append((name, int(width)))
    return ports


def check_ports(side, design, recording):
    expected = output_ports(design)
    recorded = recorded_ports(recording)
    if expected != recorded:
        missing = [f"{name}:{width}" for name, width in expected if (name, width) not in recorded]
        extra = [f"{name}:{width}" for name, width in recorded if (name, width) not in expected]
        raise Fault(f"{side} ports of the RTL and of {recording} differ "
                    f"(only in the RTL: {' '.join(missing) or '-'}, only recorded: {' '.join(extra) or '-'}, "
                    f"or in another order)")
    return recorded


def compare_clock(clock, ports, reference, release, names):
    widths = [width for _, width in ports]
    counts = [0, 0]
    difference = None
    for before, after in zip_longest(edges(reference, clock, widths), edges(release, clock, widths)):
        counts[0] += before is not None
        counts[1] += after is not None
        if difference or (before and after and before[0] == after[0]):
            continue
        if before is None or after is None:
            side, (_, fields) = (1, after) if before is None else (0, before)
            text = f"{clock} edge {counts[side]} at {fields[1]} ps only in {names[side]}"
            difference = (int(fields[1]), CLOCKS.index(clock), text)
            continue
        (_, fields), (_, other) = before, after
        if fields[1] != other[1]:
            text = f"{clock} edge {counts[0]} at {fields[1]} ps ({names[0]}) against {other[1]} ps ({names[1]})"
        else:
            index = next(i for i in range(len(ports)) if fields[i + 2] != other[i + 2])
            text = (f"{clock} edge {counts[0]} at {fields[1]} ps: {ports[index][0]} "
                    f"{fields[index + 2]} ({names[0]}) against {other[index + 2]} ({names[1]})")
        difference = (int(fields[1]), CLOCKS.index(clock), text)
    return counts, difference


def compare_run(run, arguments):
    sides = [(arguments.reference_name, Path(arguments.reference_design), Path(arguments.reference)),
             (arguments.release_name, Path(arguments.release_design), Path(arguments.release))]
    names = [name for name, _, _ in sides]
    row = {"run": run, "bench": [], "edges": {}, "first": "-", "faults": []}

    for name, _, folder in sides:
        verdict, reason = bench_verdict(folder / f"{run}.log")
        status = exit_status(folder / f"{run}.status")
        if status != 0:
            row["faults"].append(f"{name} simulation exit {status if status is not None else 'unknown'}")
        if reason:
            row["faults"].append(f"{name} bench: {reason}")
        row["bench"].append(verdict)

    try:
        ports = [check_ports(name, design, folder / f"{run}.trace.gz") for name, design, folder in sides]
        if ports[0] != ports[1]:
            raise Fault(f"the recorded ports of {names[0]} and {names[1]} differ")
        first = None
        for clock in CLOCKS:
            counts, difference = compare_clock(clock, ports[0], sides[0][2] / f"{run}.trace.gz",
                                               sides[1][2] / f"{run}.trace.gz", names)
            row["edges"][clock] = min(counts)
            if min(counts) == 0:
                row["faults"].append(f"no {clock} edge recorded")
            if difference:
                row["faults"].append(f"differs at {difference[2]}")
                first = min(first or difference, difference)
            if counts[0] != counts[1]:
                row["faults"].append(f"different number of {clock} edges, {counts[0]} ({names[0]}) "
                                     f"against {counts[1]} ({names[1]})")
        if first:
            row["first"] = first[2]
    except (Fault, OSError, EOFError, gzip.BadGzipFile) as error:
        row["faults"].append(str(error))
    if row["first"] == "-" and not row["faults"]:
        row["first"] = "none"
    return row


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+")
    parser.add_argument("--reference", required=True, help="folder of the reference's logs and recordings")
    parser.add_argument("--reference-design", required=True, help="design.json of the reference")
    parser.add_argument("--reference-name", default="reference")
    parser.add_argument("--release", required=True, help="folder of the release's logs and recordings")
    parser.add_argument("--release-design", required=True, help="design.json of the release")
    parser.add_argument("--release-name", default="release")
    parser.add_argument("--table", required=True)
    arguments = parser.parse_args()

    rows = [compare_run(run, arguments) for run in arguments.runs]

    lines = [f"outputs of the release '{arguments.release_name}' against the reference '{arguments.reference_name}', "
             f"sampled just before each rising edge", ""]
    bench_title = f"bench {arguments.reference_name} / {arguments.release_name}"
    widths = [max(len("run"), *(len(row["run"]) for row in rows)), max(len(bench_title), 11), 10, 9]
    lines.append(f"{'run':<{widths[0]}}  {bench_title:<{widths[1]}}  {'core edges':>{widths[2]}}  "
                 f"{'axi edges':>{widths[3]}}  first difference")
    for row in rows:
        bench = " / ".join(row["bench"])
        core = row["edges"].get("core", "-")
        axi = row["edges"].get("axi", "-")
        lines.append(f"{row['run']:<{widths[0]}}  {bench:<{widths[1]}}  {core:>{widths[2]}}  {axi:>{widths[3]}}  "
                     f"{row['first']}")
    lines.append("")

    failed = [row for row in rows if row["faults"]]
    for row in failed:
        for fault in row["faults"]:
            lines.append(f"FAIL {row['run']}: {fault}")
    if failed:
        lines.append(f"PORT COMPARE FAIL in {len(failed)} of {len(rows)} runs")
    else:
        lines.append(f"PORT COMPARE PASS: every output equal at every edge of {len(rows)} runs")

    text = "\n".join(lines) + "\n"
    Path(arguments.table).write_text(text)
    print(text, end="")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
