#!/usr/bin/env python3
import argparse
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri"}


def unescape(name):
    return name[1:] if name.startswith("\\") else name


# the timer dropped pins of names written with \$ or \. escapes, so names go out as they are
def saif_name(name):
    return re.sub(r"([\s()\\])", r"\\\1", name)


def parse_saif(path):
    stack = [[]]
    for token in re.findall(r"[()]|(?:[^\s()\\]|\\.)+", open(path).read()):
        if token == "(":
            stack.append([])
        elif token == ")":
            if len(stack) < 2:
                sys.exit(f"{path}: unbalanced parentheses")
            done = stack.pop()
            stack[-1].append(done)
        else:
            stack[-1].append(token)
    if len(stack) != 1 or not stack[0] or stack[0][0][:1] != ["SAIFILE"]:
        sys.exit(f"{path}: not a SAIF file")
    return stack[0][0]


def saif_header(tree, path):
    head = {item[0]: item[1:] for item in tree if isinstance(item, list) and item}
    if "DURATION" not in head or "TIMESCALE" not in head:
        sys.exit(f"{path}: no DURATION or TIMESCALE")
    return int(head["DURATION"][0]), " ".join(head["TIMESCALE"])


def saif_nets(tree, scope, path):
    level = tree
    for name in scope:
        inner = [item for item in level if isinstance(item, list) and item[:2] == ["INSTANCE", name]]
        if not inner:
            sys.exit(f"{path}: no instance {name} on the way to {'/'.join(scope)}")
        level = inner[0]
    nets = {}
    for item in level:
        if isinstance(item, list) and item[:1] == ["NET"]:
            for entry in item[1:]:
                values = {state[0]: state[1] for state in entry[1:]}
                nets[re.sub(r"\\(.)", r"\1", entry[0])] = tuple(values.get(key, "0") for key in ("T0", "T1", "TX", "TC"))
    return nets


def read_saif(path, scope):
    tree = parse_saif(path)
    duration, timescale = saif_header(tree, path)
    return duration, timescale, saif_nets(tree, scope, path)


def read_netlist(path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path).read(), flags=re.S)
    tokens = TOKEN.findall(text)
    instances = {}
    position = 0
    count = len(tokens)
    while position < count:
        word = tokens[position]
        if word == "module":
            position = tokens.index(";", position) + 1
            continue
        if word in DECLARATIONS:
            position = tokens.index(";", position) + 1
            continue
        if word == "endmodule":
            position += 1
            continue
        name = unescape(tokens[position + 1])
        position += 3
        connections = []
        while tokens[position] != ")":
            if tokens[position] == ",":
                position += 1
                continue
            if tokens[position] != ".":
                sys.exit(f"{path}: unexpected '{tokens[position]}' in instance {name}")
            pin = tokens[position + 1]
            position += 3
            nets = []
            while tokens[position] != ")":
                if tokens[position] not in "{},":
                    nets.append(unescape(tokens[position]))
                position += 1
            position += 1
            if len(nets) == 1 and tokens[position - 2] != "}":
                connections.append((pin, nets[0]))
            else:
                width = len(nets)
                connections.extend((f"{pin}[{width - 1 - index}]", net) for index, net in enumerate(nets))
        position += 2
        instances[name] = connections
    return instances


# the timer takes SAIF activity at cell pins only, and the simulator records the nets of the flat netlist
# without entering library cells, so each pin gets the durations and toggles of its net
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("saif")
    parser.add_argument("output")
    parser.add_argument("--scope", default="miyako_pcl_tb/dut")
    parser.add_argument("--least", type=float, default=0.99, help="share of connected pins that must get activity")
    arguments = parser.parse_args()

    scope = arguments.scope.split("/")
    duration, timescale, nets = read_saif(arguments.saif, scope)
    if not nets:
        sys.exit(f"{arguments.saif}: no nets under {arguments.scope}")
    instances = read_netlist(arguments.netlist)
    if not instances:
        sys.exit(f"{arguments.netlist}: no instances")

    pins = 0
    found = 0
    missing = set()
    with open(arguments.output, "w") as out:
        out.write('(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DESIGN )\n(DIVIDER / )\n')
        out.write(f"(TIMESCALE {timescale})\n(DURATION {duration})\n")
        for level in scope:
            out.write(f"(INSTANCE {level}\n")
        out.write("(NET\n")
        for name, values in nets.items():
            out.write(f"({saif_name(name)} (T0 {values[0]}) (T1 {values[1]}) (TX {values[2]}) (TC {values[3]}))\n")
        out.write(")\n")
        for instance, connections in instances.items():
            if not connections:
                continue
            lines = []
            for pin, net in connections:
                pins += 1
                values = nets.get(net)
                if values is None:
                    missing.add(net)
                    continue
                found += 1
                lines.append(f"({saif_name(pin)} (T0 {values[0]}) (T1 {values[1]}) (TX {values[2]}) (TC {values[3]}))\n")
            if lines:
                out.write(f"(INSTANCE {saif_name(instance)}\n(NET\n{''.join(lines)})\n)\n")
        out.write(")\n" * len(scope))
        out.write(")\n")

    share = found / pins if pins else 0.0
    print(f"pins {pins}, with activity {found} ({100 * share:.2f}%), nets without activity {len(missing)}")
    for net in sorted(missing)[:10]:
        print(f"  no activity for net {net}")
    if share < arguments.least:
        print(f"FAIL only {100 * share:.2f}% of the pins have activity, at least {100 * arguments.least:.0f}% needed")
        sys.exit(1)


if __name__ == "__main__":
    main()
