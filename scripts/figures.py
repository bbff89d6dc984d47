#!/usr/bin/env python3
import argparse
import re
import sys


def limit(text):
    name, value = text.split("=", 1)
    return name, float(value)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    parser.add_argument("--require", action="append", default=[], help="a line that must be in the log")
    parser.add_argument("--forbid", action="append", default=[], help="text that must be in no line")
    parser.add_argument("--max", action="append", default=[], type=limit, metavar="FIGURE=LIMIT")
    parser.add_argument("--min", action="append", default=[], type=limit, metavar="FIGURE=LIMIT")
    parser.add_argument("--get", help="print only this figure")
    arguments = parser.parse_args()

    try:
        lines = open(arguments.log).read().splitlines()
    except OSError as error:
        sys.exit(f"FAIL {error}")
    figures = {}
    for line in lines:
        match = re.match(r"FIGURE (\w+) (\S+)$", line.strip())
        if match:
            figures[match.group(1)] = match.group(2)

    faults = []
    for text in arguments.require:
        if text not in (line.strip() for line in lines):
            faults.append(f"no line '{text}' in {arguments.log}")
    for text in arguments.forbid:
        found = [line for line in lines if text in line]
        if found:
            faults.append(f"{arguments.log} has '{found[0].strip()}'")
    wanted = [name for name, _ in arguments.max + arguments.min] + ([arguments.get] if arguments.get else [])
    for name in wanted:
        if name not in figures:
            faults.append(f"no FIGURE {name} in {arguments.log}")
    if faults:
        for fault in faults:
            print(f"FAIL {fault}", file=sys.stderr if arguments.get else sys.stdout)
        sys.exit(1)

    if arguments.get:
        print(figures[arguments.get])
        return
    for name, value in figures.items():
        print(f"FIGURE {name} {value}")
    failed = False
    for name, bound in arguments.max:
        verdict = "PASS" if float(figures[name]) <= bound else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{verdict} {name} {figures[name]}, at most {bound:g}")
    for name, bound in arguments.min:
        verdict = "PASS" if float(figures[name]) >= bound else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{verdict} {name} {figures[name]}, at least {bound:g}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
