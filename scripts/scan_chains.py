#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

from pin_activity import read_netlist
from spare_cells import spare_flops

SCAN_FLOP = re.compile(r"sg13g2_sdf")
# cells that pass scan data on without a clock edge: input, output, whether they invert
PASS = [(re.compile(r"sg13g2_(buf|dlygate)"), "A", "X", 0),
        (re.compile(r"sg13g2_inv_"), "A", "Y", 1),
        (re.compile(r"sg13g2_dll"), "D", "Q", 0)]
# the gate that holds scan_out low outside test_mode
OUTPUT_GATE = re.compile(r"sg13g2_and2_")


def read(path):
    text = open(path).read()
    masters = {}
    for master, name in re.findall(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\(", text, re.M):
        masters[name.lstrip("\\")] = master
    instances = read_netlist(path)
    sinks = defaultdict(list)
    outputs = {}
    for name, connections in instances.items():
        for pin, net in connections:
            sinks[net].append((name, pin))
        outputs[name] = dict(connections)
    return masters, instances, sinks, outputs


def follow(net, chain_end, masters, sinks, outputs):
    found = []
    reaches_end = False
    inversions = {net: 0}
    queue = [(net, False)]
    while queue:
        current, gated = queue.pop()
        if current == chain_end:
            reaches_end = True
        for instance, pin in sinks.get(current, []):
            master = masters.get(instance, "")
            if SCAN_FLOP.match(master):
                if pin == "SCD" and not gated:
                    found.append((instance, inversions[current]))
                continue
            step = None
            if OUTPUT_GATE.match(master) and not gated:
                step = ("X", 0, True)
            for pattern, into, out, inverts in PASS:
                if pattern.match(master) and pin == into:
                    step = (out, inverts, gated)
            if step is None:
                continue
            following = outputs[instance].get(step[0])
            if following is not None and following not in inversions:
                inversions[following] = inversions[current] + step[1]
                queue.append((following, step[2]))
    return found, reaches_end


def trace(chain, masters, sinks, outputs):
    start = f"scan_in[{chain}]"
    end = f"scan_out[{chain}]"
    if start not in sinks:
        raise ValueError(f"chain {chain}: nothing is connected to {start}")
    flops = []
    inverted = 0
    net = start
    visited = set()
    while True:
        found, reaches_end = follow(net, end, masters, sinks, outputs)
        found = [(instance, parity) for instance, parity in found if instance not in visited]
        if len(found) > 1:
            names = ", ".join(instance for instance, _ in found)
            raise ValueError(f"chain {chain}: net {net} feeds the scan input of several flops ({names})")
        if not found:
            if not reaches_end:
                where = flops[-1] if flops else start
                raise ValueError(f"chain {chain}: stops after {len(flops)} flops at {where}, short of {end}")
            return flops, inverted % 2
        instance, parity = found[0]
        inverted += parity
        visited.add(instance)
        flops.append(instance)
        net = outputs[instance].get("Q")
        if net is None:
            raise ValueError(f"chain {chain}: {instance} drives no net from Q")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--plusargs", help="write +chain_lengthN and +chain_invertN for the shift bench")
    arguments = parser.parse_args()

    try:
        masters, instances, sinks, outputs = read(arguments.netlist)
    except OSError as error:
        print(f"FAIL {error}")
        sys.exit(1)
    scan_flops = {name for name, master in masters.items() if SCAN_FLOP.match(master)}
    print(f"{len(scan_flops)} scan flops in {arguments.netlist}")
    failed = False
    spares, used, refused = spare_flops({name: (masters.get(name, ""), pins) for name, pins in outputs.items()})
    for reason in refused.values():
        print(f"FAIL {reason}")
        failed = True
    scan_flops -= spares | set(refused)
    print(f"{len(spares)} spare flops left out")
    for name in sorted(used):
        print(f"used spare {name} counted as functional")
    lengths = []
    inversions = []
    stitched = set()
    for chain in range(arguments.chains):
        try:
            flops, inverted = trace(chain, masters, sinks, outputs)
        except ValueError as error:
            print(f"FAIL {error}")
            failed = True
            lengths.append(0)
            inversions.append(0)
            continue
        twice = stitched & set(flops)
        if twice:
            print(f"FAIL chain {chain}: {len(twice)} flops already on another chain")
            failed = True
        stitched |= set(flops)
        lengths.append(len(flops))
        inversions.append(inverted)
        print(f"chain {chain}: {len(flops)} flops, {'inverted' if inverted else 'not inverted'}, "
              f"first {flops[0]}, last {flops[-1]}")

    left = scan_flops - stitched
    if left:
        print(f"FAIL {len(left)} scan flops are on no chain, for example {sorted(left)[0]}")
        failed = True
    if all(lengths):
        spread = (max(lengths) - min(lengths)) / max(lengths)
        print(f"FIGURE scan_chain_length_max {max(lengths)}")
        print(f"FIGURE scan_chain_length_min {min(lengths)}")
        print(f"FIGURE scan_chain_spread_pct {100 * spread:.2f}")
    if arguments.plusargs:
        with open(arguments.plusargs, "w") as out:
            for chain, (length, inverted) in enumerate(zip(lengths, inversions)):
                out.write(f"+chain_length{chain}={length}\n+chain_invert{chain}={inverted}\n")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
