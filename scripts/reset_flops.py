#!/usr/bin/env python3
import argparse
import re
import sys

from spare_cells import REGISTER, spare_flops

INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]+)?\s*\)")
CONSTANT = re.compile(r"\d*'[bh][01]", re.I)
PLAIN_NAME = re.compile(r"[A-Za-z_][\w$]*")
TIE_PINS = ("L_HI", "L_LO")


# an open pin maps to an empty net, and a pin left out of the instance is missing
def read_cells(path):
    cells = {}
    for master, name, body in INSTANCE.findall(open(path).read()):
        cells[name.lstrip("\\")] = (master, {pin: net.lstrip("\\") for pin, net in CONNECTION.findall(body)})
    return cells


def reference(name):
    return name if PLAIN_NAME.fullmatch(name) else f"\\{name} "


def write_module(path, scope, flops):
    lines = ["module reset_flops;", f"  wire [{len(flops) - 1}:0] q;", f"  string names [{len(flops)}];", ""]
    lines += [f"  assign q[{index}] = {scope}.{reference(name)}.Q;" for index, name in enumerate(flops)]
    lines += ["", "  initial begin"]
    lines += [f'    names[{index}] = "{name}";' for index, name in enumerate(flops)]
    lines += ["  end", "", "endmodule"]
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="registers with a reset, for the four-state reset testbench")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--scope", default="reset_x_tb.dut")
    arguments = parser.parse_args()

    try:
        cells = read_cells(arguments.netlist)
    except OSError as error:
        sys.exit(f"FAIL {error}")
    spares, used, refused = spare_flops(cells)
    faults = list(refused.values())
    tie_nets = {pins[pin] for _, pins in cells.values() for pin in TIE_PINS if pins.get(pin)}
    registers = sorted(name for name, (master, _) in cells.items() if REGISTER.match(master))

    reset = []
    without_reset = []
    for name in registers:
        if name in spares or name in refused:
            continue
        net = cells[name][1].get("RESET_B")
        if net == "":
            faults.append(f"{name} has RESET_B open")
        elif net is None or CONSTANT.fullmatch(net) or net in tie_nets:
            without_reset.append(name)
        else:
            reset.append(name)

    print(f"{len(registers)} registers in {arguments.netlist}")
    print(f"{len(spares)} spare flops left out")
    for name in sorted(used):
        print(f"used spare {name} counted as functional")
    example = f", for example {without_reset[0]}" if without_reset else ""
    print(f"{len(without_reset)} registers without a reset (RESET_B tied or absent){example}")
    print(f"{len(reset)} registers with a reset")
    if not reset:
        faults.append(f"no register with a reset in {arguments.netlist}")
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        sys.exit(1)
    write_module(arguments.output, arguments.scope, reset)


if __name__ == "__main__":
    main()
