#!/usr/bin/env python3
import argparse
import bisect
import gzip
import json
import re
import subprocess
import sys
from collections import deque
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


def output_ports(design_path, root=None):
    design_path = Path(design_path)
    design = json.loads(design_path.read_text())
    top = design["top"]
    for name in design["files"]:
        path = Path(root or design_path.parent) / name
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


def read_beats(path):
    pending = deque()
    beats = {}
    with gzip.open(path, "rt") as lines:
        for number, line in enumerate(lines, 1):
            fields = line.split()
            if not fields or fields[0] not in ("read_address", "read_beat", "axi_reset"):
                continue
            try:
                time = int(fields[1])
                address = int(fields[2], 16) if fields[0] == "read_address" else None
            except (IndexError, ValueError):
                raise Fault(f"{path} line {number}: cannot read '{line.strip()}'")
            if fields[0] == "axi_reset":
                pending.clear()
            elif fields[0] == "read_address":
                pending.append((time, address))
            else:
                # a beat answers an address taken at an earlier edge, never at its own
                if not pending or pending[0][0] >= time:
                    raise Fault(f"{path} line {number}: read beat at {time} ps without an address before it")
                beats[time] = pending.popleft()[1]
    return beats


def check_ports(side, design, root, recording):
    expected = output_ports(design, root)
    recorded = recorded_ports(recording)
    if expected != recorded:
        missing = [f"{name}:{width}" for name, width in expected if (name, width) not in recorded]
        extra = [f"{name}:{width}" for name, width in recorded if (name, width) not in expected]
        raise Fault(f"{side} ports of the RTL and of {recording} differ "
                    f"(only in the RTL: {' '.join(missing) or '-'}, only recorded: {' '.join(extra) or '-'}, "
                    f"or in another order)")
    return recorded


def differing_bits(before, after):
    return [len(before) - 1 - position for position in range(len(before)) if before[position] != after[position]]


def compare_clock(clock, ports, reference, release, names, accept=None):
    widths = [width for _, width in ports]
    counts = [0, 0]
    difference = None
    accepted = []
    later = 0
    for before, after in zip_longest(edges(reference, clock, widths), edges(release, clock, widths)):
        counts[0] += before is not None
        counts[1] += after is not None
        if before and after and before[0] == after[0]:
            continue
        # with a rule, every edge is judged, so that every accepted beat is listed
        if difference and not accept:
            continue
        if before is None or after is None:
            side, (_, fields) = (1, after) if before is None else (0, before)
            text = f"{clock} edge {counts[side]} at {fields[1]} ps only in {names[side]}"
        elif before[1][1] != after[1][1]:
            (_, fields), (_, other) = before, after
            text = f"{clock} edge {counts[0]} at {fields[1]} ps ({names[0]}) against {other[1]} ps ({names[1]})"
        else:
            (_, fields), (_, other) = before, after
            changed = [i for i in range(len(ports)) if fields[i + 2] != other[i + 2]]
            verdict = accept(clock, int(fields[1]), [(ports[i][0], fields[i + 2], other[i + 2]) for i in changed]) \
                if accept else None
            if isinstance(verdict, int) and not isinstance(verdict, bool):
                accepted.append((verdict, counts[0], int(fields[1])))
                continue
            index = changed[0]
            text = (f"{clock} edge {counts[0]} at {fields[1]} ps: {ports[index][0]} "
                    f"{fields[index + 2]} ({names[0]}) against {other[index + 2]} ({names[1]})")
            if verdict:
                text += f", {verdict}"
        if difference:
            later += 1
        else:
            difference = (int(fields[1]), CLOCKS.index(clock), text)
    return counts, difference, accepted, later


def beat_data(path, ports, port, beats):
    index = [name for name, _ in ports].index(port)
    widths = [width for _, width in ports]
    found = {}
    for _, fields in edges(path, "axi", widths):
        if int(fields[1]) in beats:
            found[int(fields[1])] = fields[index + 2]
    missing = sorted(set(beats) - set(found))
    if missing:
        raise Fault(f"{path}: no axi edge at the read beat of {missing[0]} ps")
    return found


# the answer stands on the data port from the edge at which it is presented, through its beat, until the next
# answer or response replaces it, so a difference is taken for the beat whose data both sides show at that edge
def read_bit_rule(beats, data, port, address, bit):
    times = sorted(beats)

    def accept(clock, time, changes):
        name, before, after = changes[0]
        if len(changes) > 1 or name != port:
            return None
        bits = differing_bits(before, after)
        where = f"{port}[{','.join(str(number) for number in bits)}]"
        if bits != [bit]:
            return f"{where} differs"
        following = bisect.bisect_left(times, time)
        for beat in times[max(following - 1, 0):following + 1]:
            if (before, after) == (data[0][beat], data[1][beat]):
                if beats[beat] != address:
                    return f"{where} differs on the answer of a read beat answering 0x{beats[beat]:03x}"
                return beat
        return f"{where} differs where neither side shows the answer of the read beat before or after"
    return accept


def compare_run(run, arguments):
    sides = [(arguments.reference_name, Path(arguments.reference_design), Path(arguments.reference)),
             (arguments.release_name, Path(arguments.release_design), Path(arguments.release))]
    roots = [None, arguments.release_root]
    names = [name for name, _, _ in sides]
    row = {"run": run, "bench": [], "edges": {}, "first": "-", "faults": [], "accepted": {}}

    for name, _, folder in sides:
        verdict, reason = bench_verdict(folder / f"{run}.log")
        status = exit_status(folder / f"{run}.status")
        if status != 0:
            row["faults"].append(f"{name} simulation exit {status if status is not None else 'unknown'}")
        if reason:
            row["faults"].append(f"{name} bench: {reason}")
        row["bench"].append(verdict)

    try:
        ports = [check_ports(name, design, root, folder / f"{run}.trace.gz")
                 for (name, design, folder), root in zip(sides, roots)]
        if ports[0] != ports[1]:
            raise Fault(f"the recorded ports of {names[0]} and {names[1]} differ")
        accept = None
        if arguments.accept_read_bit:
            beats = [read_beats(folder / f"{run}.trace.gz") for _, _, folder in sides]
            if beats[0] != beats[1]:
                times = sorted(time for time in beats[0].keys() | beats[1].keys()
                               if beats[0].get(time) != beats[1].get(time))
                raise Fault(f"the read beats of {names[0]} and {names[1]} differ first at {times[0]} ps")
            address, bit = arguments.accept_read_bit
            data = [beat_data(folder / f"{run}.trace.gz", ports[0], "s_axi_rdata", beats[0]) for _, _, folder in sides]
            accept = read_bit_rule(beats[0], data, "s_axi_rdata", address, bit)
        first = None
        for clock in CLOCKS:
            counts, difference, accepted, later = compare_clock(clock, ports[0], sides[0][2] / f"{run}.trace.gz",
                                                                 sides[1][2] / f"{run}.trace.gz", names, accept)
            for beat, edge, time in accepted:
                entry = row["accepted"].setdefault(beat, {"core": 0, "axi": 0,
                                                          "data": (data[0][beat], data[1][beat])})
                entry[clock] += 1
            row["edges"][clock] = min(counts)
            if min(counts) == 0:
                row["faults"].append(f"no {clock} edge recorded")
            if difference:
                more = f", and at {later} later {clock} edges" if later else ""
                row["faults"].append(f"differs at {difference[2]}{more}")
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


def as_hex(value):
    if set(value) <= {"0", "1"}:
        return f"{int(value, 2):0{(len(value) + 3) // 4}x}"
    return value


def address_and_bit(text):
    address, _, bit = text.partition(":")
    try:
        return int(address, 0), int(bit)
    except ValueError:
        raise argparse.ArgumentTypeError(f"'{text}' is not ADDRESS:BIT")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+")
    parser.add_argument("--reference", required=True, help="folder of the reference's logs and recordings")
    parser.add_argument("--reference-design", required=True, help="design.json of the reference")
    parser.add_argument("--reference-name", default="reference")
    parser.add_argument("--release", required=True, help="folder of the release's logs and recordings")
    parser.add_argument("--release-design", required=True, help="design.json of the release")
    parser.add_argument("--release-name", default="release")
    parser.add_argument("--release-root", help="folder that the file names of the release's design.json start from, "
                                                "by default the folder of that design.json")
    parser.add_argument("--table", required=True)
    parser.add_argument("--accept-read-bit", type=address_and_bit, metavar="ADDRESS:BIT",
                        help="accept a difference in this bit of s_axi_rdata alone, on read beats answering ADDRESS")
    arguments = parser.parse_args()

    rows = [compare_run(run, arguments) for run in arguments.runs]

    lines = [f"outputs of the release '{arguments.release_name}' against the reference '{arguments.reference_name}', "
             f"sampled just before each rising edge", ""]
    bench_title = f"bench {arguments.reference_name} / {arguments.release_name}"
    widths = [max(len("run"), *(len(row["run"]) for row in rows)), max(len(bench_title), 11), 10, 9, 14]
    accepting = arguments.accept_read_bit is not None
    header = (f"{'run':<{widths[0]}}  {bench_title:<{widths[1]}}  {'core edges':>{widths[2]}}  "
              f"{'axi edges':>{widths[3]}}  ")
    lines.append(header + (f"{'accepted beats':>{widths[4]}}  " if accepting else "") + "first difference")
    for row in rows:
        bench = " / ".join(row["bench"])
        core = row["edges"].get("core", "-")
        axi = row["edges"].get("axi", "-")
        line = f"{row['run']:<{widths[0]}}  {bench:<{widths[1]}}  {core:>{widths[2]}}  {axi:>{widths[3]}}  "
        lines.append(line + (f"{len(row['accepted']):>{widths[4]}}  " if accepting else "") + row["first"])
    lines.append("")

    beats = [(row["run"], beat, entry) for row in rows for beat, entry in sorted(row["accepted"].items())]
    if accepting:
        address, bit = arguments.accept_read_bit
        lines.append(f"accepted difference: s_axi_rdata[{bit}] alone, while the data port shows the answer of a read "
                     f"beat answering 0x{address:03x}, from its presentation until the next answer replaces it")
        if beats:
            lines.append("")
            titles = ["run", "beat (ps)", "core edges", "axi edges", f"s_axi_rdata {arguments.reference_name}",
                      f"s_axi_rdata {arguments.release_name}"]
            table = [[run, str(beat), str(entry["core"]), str(entry["axi"]), as_hex(entry["data"][0]),
                      as_hex(entry["data"][1])] for run, beat, entry in beats]
            sizes = [max(len(title), *(len(cells[column]) for cells in table)) for column, title in enumerate(titles)]
            for cells in [titles] + table:
                lines.append("  ".join(f"{cell:<{size}}" for cell, size in zip(cells, sizes)).rstrip())
        else:
            lines.append("no beat accepted")
        lines.append("")

    failed = [row for row in rows if row["faults"]]
    for row in failed:
        for fault in row["faults"]:
            lines.append(f"FAIL {row['run']}: {fault}")
    if failed:
        lines.append(f"PORT COMPARE FAIL in {len(failed)} of {len(rows)} runs")
    elif beats:
        lines.append(f"PORT COMPARE PASS: every output equal at every edge of {len(rows)} runs, "
                     f"apart from {len(beats)} accepted read beats")
    else:
        lines.append(f"PORT COMPARE PASS: every output equal at every edge of {len(rows)} runs")

    text = "\n".join(lines) + "\n"
    Path(arguments.table).write_text(text)
    print(text, end="")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
