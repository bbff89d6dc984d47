#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

from spare_cells import REGISTER, spare_flops

INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]+)?\s*\)")
FEEDTHROUGH = {"X": "A", "Y": "A"}
CLOCK_PINS = ("CLK", "GATE", "GATE_N")


def read_netlist(path):
    cells = {}
    for master, name, body in INSTANCE.findall(open(path).read()):
        cells[name.lstrip("\\")] = (master, {pin: net.lstrip("\\") for pin, net in CONNECTION.findall(body) if net})
    return cells


def main():
    parser = argparse.ArgumentParser(description="share of registers whose clock passes a clock gate")
    parser.add_argument("netlist")
    parser.add_argument("--gate", default="sg13g2_slgcp_1")
    parser.add_argument("--limit", type=float, default=0.90)
    parser.add_argument("--max-gates", type=int, default=2)
    parser.add_argument("--report")
    args = parser.parse_args()

    try:
        cells = read_netlist(args.netlist)
    except OSError as error:
        sys.exit(f"FAIL {error}")
    spares, used, refused = spare_flops(cells)

    # the driver of each net among the cells that a clock passes
    drivers = {}
    for name, (master, pins) in cells.items():
        if master == args.gate and "GCLK" in pins:
            drivers[pins["GCLK"]] = (name, "CLK", True)
        elif re.match(r"sg13g2_(buf|inv|dlygate)", master):
            for output, source in FEEDTHROUGH.items():
                if output in pins:
                    drivers[pins[output]] = (name, source, False)

    rows = []
    faults = []
    for name, (master, pins) in cells.items():
        if not REGISTER.match(master):
            continue
        clock = next((pins[pin] for pin in CLOCK_PINS if pin in pins), None)
        if clock is None:
            faults.append(f"{name} has no clock connection")
            continue
        gates = 0
        for depth in range(200):
            if clock not in drivers:
                break
            driver, source, is_gate = drivers[clock]
            gates += is_gate
            clock = cells[driver][1].get(source)
            if clock is None:
                faults.append(f"{driver} has no input on the clock path of {name}")
                break
        else:
            faults.append(f"the clock path of {name} does not end")
        unit = name.split(".")[0] if "." in name else "(top)"
        rows.append((unit, name, gates, clock))

    if not rows:
        sys.exit(f"FAIL no register cells in {args.netlist}")

    by_unit = Counter(unit for unit, *_ in rows)
    gated_by_unit = Counter(unit for unit, _, gates, _ in rows if gates)
    gated = sum(gated_by_unit.values())
    share = gated / len(rows)
    deepest = max(gates for _, _, gates, _ in rows)
    lines = ["unit\tregisters\tgated"]
    lines += [f"{unit}\t{by_unit[unit]}\t{gated_by_unit[unit]}" for unit in sorted(by_unit)]
    lines.append(f"total\t{len(rows)}\t{gated}")
    if args.report:
        with open(args.report, "w") as report:
            report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"{len(spares)} spare flops counted as registers behind no gate")
    for name in sorted(used):
        print(f"used spare {name} counted as functional")

    failures = 0
    for ok, text in [
        (not refused, f"{len(refused)} spare-named flops refused {', '.join(list(refused.values())[:3])}"),
        (share >= args.limit, f"{gated} of {len(rows)} registers behind a clock gate, {100 * share:.1f}% against {100 * args.limit:.0f}%"),
        (deepest <= args.max_gates, f"at most {deepest} gates on a clock path, limit {args.max_gates}"),
        (not faults, f"{len(faults)} registers with a broken clock path {' '.join(faults[:3])}"),
    ]:
        print(f"{'pass' if ok else 'FAIL'} {text}")
        failures += not ok
    print(f"{'FAIL' if failures else 'pass'} gated share: {failures} failures")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
