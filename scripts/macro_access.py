#!/usr/bin/env python3
import argparse
import re
import sys

from pin_activity import parse_saif, saif_header, saif_nets

ENABLES = ("MEN", "WEN", "REN")


def block(text, start):
    opening = text.index("{", start)
    depth = 0
    for position in range(opening, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[opening + 1:position]
    raise ValueError("unbalanced braces")


def read_liberty(path):
    text = open(path).read()
    cell = re.search(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text)
    load = re.search(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)", text)
    leakage_unit = re.search(r"leakage_power_unit\s*:\s*\"?1(\w+)\"?", text)
    leakage = re.search(r"^\s*cell_leakage_power\s*:\s*([\d.eE+-]+)", text, re.M)
    if not (cell and load and leakage_unit and leakage):
        raise ValueError(f"{path}: no cell, capacitive_load_unit, leakage_power_unit or cell_leakage_power")
    if load.group(2).lower() != "pf" or float(load.group(1)) != 1.0:
        raise ValueError(f"{path}: energies are taken as pJ, the load unit is {load.group(1)} {load.group(2)}")
    scale = {"nW": 1e-9, "uW": 1e-6, "mW": 1e-3, "pW": 1e-12}[leakage_unit.group(1)]
    ports = {}
    for match in re.finditer(r"\bpin\s*\(\s*([AB])_CLK\s*\)", text):
        port = match.group(1)
        energies = {}
        body = block(text, match.end())
        for power in re.finditer(r"internal_power\s*\(\s*\)", body):
            inner = block(body, power.end())
            when = re.search(r"when\s*:\s*\"([^\"]+)\"", inner)
            values = [float(value) for value in re.findall(r"values\s*\(\s*\"?([\d.eE+-]+)", inner)]
            if when and values:
                state = tuple(not term.strip().startswith("!") for term in when.group(1).split("&"))
                names = tuple(term.strip().lstrip("!").strip() for term in when.group(1).split("&"))
                if names != tuple(f"{port}_{enable}" for enable in ENABLES):
                    continue
                energies[state] = sum(values) * 1e-12
        if len(energies) != 8:
            raise ValueError(f"{path}: {port}_CLK has {len(energies)} of the 8 enable states")
        ports[port] = energies
    if not ports:
        raise ValueError(f"{path}: no clock pin with enable states")
    return cell.group(1), ports, float(leakage.group(1)) * scale


# the timer weighs each enable state of the clock-pin energy ("A_MEN & !A_WEN & A_REN") by the product
# of the enables' duties, as if they were independent. Here REN and WEN move with MEN, so that product
# undercounts each access by the duty of MEN. This count takes REN and WEN as lying within MEN, and
# fails where the run's duties say otherwise.
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("saif", help="pin activity, as pin_activity.py writes it")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--scope", default="miyako_pcl_tb/dut")
    parser.add_argument("--tolerance", type=float, default=0.002, help="duty by which the enables may leave nesting")
    arguments = parser.parse_args()

    try:
        masters = {}
        for path in arguments.lib:
            name, ports, leakage = read_liberty(path)
            masters[name] = (ports, leakage)
        tree = parse_saif(arguments.saif)
        duration, timescale = saif_header(tree, arguments.saif)
        text = open(arguments.netlist).read()
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL {error}")
        sys.exit(1)
    seconds = duration * {"1 ps": 1e-12, "1 ns": 1e-9, "1 fs": 1e-15}[timescale]
    instances = re.findall(r"^\s*(RM_\w+)\s+\\?(\S+)\s*\(", text, re.M)
    if not instances:
        print(f"FAIL no macros in {arguments.netlist}")
        sys.exit(1)

    failed = False
    total = 0.0
    for master, instance in sorted(instances, key=lambda item: item[1]):
        if master not in masters:
            print(f"FAIL no Liberty for {master}")
            sys.exit(1)
        ports, leakage = masters[master]
        pins = saif_nets(tree, arguments.scope.split("/") + [instance], arguments.saif)
        power = leakage
        counts = []
        for port, energies in ports.items():
            try:
                clock = pins[f"{port}_CLK"]
                duty = {enable: int(pins[f"{port}_{enable}"][1]) / duration for enable in ENABLES}
            except KeyError as error:
                print(f"FAIL {instance}: no activity for pin {error}")
                sys.exit(1)
            rises = int(clock[3]) / 2 / seconds
            both = max(0.0, duty["REN"] + duty["WEN"] - duty["MEN"])
            reads = duty["REN"] - both
            writes = duty["WEN"] - both
            enabled_only = duty["MEN"] - reads - writes - both
            if min(reads, writes, enabled_only) < -arguments.tolerance:
                print(f"FAIL {instance} port {port}: enables not nested (MEN {duty['MEN']:.4f}, "
                      f"REN {duty['REN']:.4f}, WEN {duty['WEN']:.4f})")
                failed = True
            states = {(True, False, True): reads, (True, True, False): writes, (True, True, True): both,
                      (True, False, False): max(enabled_only, 0.0), (False, False, False): 1.0 - duty["MEN"]}
            power += rises * sum(energies[state] * share for state, share in states.items())
            counts.append(f"{port} {rises * reads / 1e6:6.1f} M reads/s {rises * writes / 1e6:6.1f} M writes/s")
        total += power
        print(f"macro {instance} {master} {1e3 * power:.4f} mW, {', '.join(counts)}")
    print(f"macros {1e3 * total:.4f} mW")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
