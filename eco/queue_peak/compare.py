#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

REGISTER = re.compile(r"^sg13g2_s?df")
GATE = re.compile(r"^sg13g2_s?lgcp")
MACRO = re.compile(r"^RM_")
BUFFER = re.compile(r"^sg13g2_buf_\d+$")
TIES = {"sg13g2_tiehi": "1'b1", "sg13g2_tielo": "1'b0"}
STATEMENT = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.*)$", re.S)
CONSTANT = re.compile(r"\d+'[bh][0-9a-fA-F]+")


def read_lef_pins(paths):
    pins = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as file:
            for line in file:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    pins[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    pins[macro][pin] = words[1].lower()
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return pins


class Netlist:
    def __init__(self, path, pins):
        self.ports = {}
        self.cells = {}
        self.driver = {}
        self.pins = pins
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        body = text[text.index(");") + 2:text.rindex("endmodule")]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            declaration = DECLARATION.match(statement)
            if declaration:
                kind, _, msb, lsb, names = declaration.groups()
                if kind == "wire":
                    continue
                for name in names.replace(",", " ").split():
                    if msb is None:
                        self.ports[name] = kind
                    else:
                        low, high = sorted((int(msb), int(lsb)))
                        for bit in range(low, high + 1):
                            self.ports[f"{name}[{bit}]"] = kind
                continue
            match = STATEMENT.match(statement)
            if not match:
                raise SystemExit(f"{path}: unread statement: {statement[:120]}")
            master, name, connections = match.groups()
            name = name[1:] if name.startswith("\\") else name
            if master not in pins:
                raise SystemExit(f"{path}: {name} is a {master}, which no LEF gives")
            connected = {}
            for bus, value in CONNECTION.findall(connections):
                value = value.strip()
                if value.startswith("{"):
                    parts = [part.strip() for part in value.strip("{} ").split(",")]
                    bits = [(f"{bus}[{len(parts) - 1 - index}]", part) for index, part in enumerate(parts)]
                else:
                    bits = [(bus, value)]
                for pin, net in bits:
                    if net.startswith("\\"):
                        net = net[1:].strip()
                    if net:
                        connected[pin] = net
            for pin, net in connected.items():
                direction = pins[master].get(pin)
                if direction is None:
                    raise SystemExit(f"{path}: {name} has pin {pin}, which {master} lacks")
                if direction == "output":
                    if net in self.driver:
                        raise SystemExit(f"{path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
            self.cells[name] = (master, connected)
        for port, kind in self.ports.items():
            if kind == "input":
                self.driver[port] = (None, port)

    def master(self, name):
        return self.cells[name][0]

    def is_anchor(self, name):
        master = self.master(name)
        return bool(REGISTER.match(master) or GATE.match(master) or MACRO.match(master))

    def inputs(self, name):
        master, connected = self.cells[name]
        return [(pin, net) for pin, net in sorted(connected.items()) if self.pins[master].get(pin) != "output"]

    def outputs(self, name):
        master, connected = self.cells[name]
        return [(pin, net) for pin, net in sorted(connected.items()) if self.pins[master].get(pin) == "output"]

    def clock_pins(self, name):
        return [pin for pin, _ in self.inputs(name) if pin == "CLK" or pin.endswith("_CLK")]

    # the clock gates between a clock pin and its port, nearest first
    def gates(self, net):
        chain = []
        while True:
            source = self.driver.get(net)
            if source is None:
                raise SystemExit(f"clock net {net} has no driver")
            cell, pin = source
            if cell is None:
                return chain, pin
            master = self.master(cell)
            if GATE.match(master):
                chain.append(cell)
                net = self.cells[cell][1]["CLK"]
            elif BUFFER.match(master):
                net = self.cells[cell][1]["A"]
            else:
                raise SystemExit(f"clock net {net} is driven by {cell} ({master})")

    # combinational cells behind a net, up to registers, gates, macros, ties and ports
    def cone(self, net, found, through_buffers=False, stop=()):
        stack = [net]
        while stack:
            net = stack.pop()
            if net in stop:
                continue
            source = self.driver.get(net)
            if source is None or source[0] is None:
                continue
            cell = source[0]
            if cell in found or self.is_anchor(cell):
                continue
            if not (through_buffers and BUFFER.match(self.master(cell))):
                found.add(cell)
            stack.extend(net for _, net in self.inputs(cell))

    # the net ahead of any buffers, since the layout has buffered its nets its own way
    def root(self, net):
        while True:
            source = self.driver.get(net)
            if source is None or source[0] is None or not BUFFER.match(self.master(source[0])):
                return net
            net = self.cells[source[0]][1]["A"]


# the points of the two designs in one miter, cut at registers, gates, macros and ports
# a register's point is its next state, (the enables of its gates) ? D : Q, so that a hold moved between a
# clock gate and a feedback mux counts as no change
def prove(start, patched, points, work, liberty):
    os.makedirs(work, exist_ok=True)
    inputs = {}

    def leaf(netlist, net):
        if CONSTANT.fullmatch(net):
            return net
        source = netlist.driver.get(net)
        if source is None:
            raise SystemExit(f"net {net} has no driver")
        cell, pin = source
        if cell is None:
            key = "port_" + pin
        elif netlist.is_anchor(cell):
            key = "q_" + cell + "_" + pin
        elif netlist.master(cell) in TIES:
            return TIES[netlist.master(cell)]
        else:
            return None
        return inputs.setdefault(key, f"i{len(inputs)}")

    def wire(netlist, prefix, net):
        found = leaf(netlist, net)
        return found if found is not None else "\\" + prefix + net + " "

    lines = []
    for netlist, prefix in ((start, "s_"), (patched, "p_")):
        cells = set()
        for point in points:
            for net in point[netlist is patched]["nets"]:
                netlist.cone(net, cells)
        for cell in sorted(cells):
            master, connected = netlist.cells[cell]
            if master in TIES:
                continue
            pins = ", ".join(f".{pin}({wire(netlist, prefix, net)})" for pin, net in sorted(connected.items()))
            lines.append(f"  {master} \\{prefix}{cell} ({pins});")

    outputs = []
    for index, point in enumerate(points):
        sides = []
        for netlist, prefix, side in ((start, "s_", point[0]), (patched, "p_", point[1])):
            value = wire(netlist, prefix, side["value"])
            if side.get("hold"):
                enables = " & ".join(wire(netlist, prefix, net) for net in side["enables"]) or "1'b1"
                value = f"(({enables}) ? {value} : {wire(netlist, prefix, side['hold'])})"
            sides.append(value)
        outputs.append(f"  assign d{index} = {sides[0]} ^ {sides[1]};")

    with open(f"{work}/miter.v", "w") as out:
        ports = list(inputs.values()) + [f"d{index}" for index in range(len(points))]
        out.write(f"module miter({', '.join(ports)});\n")
        out.write("".join(f"  input {port};\n" for port in inputs.values()))
        out.write("".join(f"  output d{index};\n" for index in range(len(points))))
        out.write("\n".join(lines + outputs) + "\nendmodule\n")

    script = [f"read_liberty -ignore_miss_func {lib}" for lib in liberty]
    script += [f"read_verilog {work}/miter.v", "hierarchy -check -top miter", "flatten", "opt_clean -purge",
               "techmap", "aigmap", "opt_clean -purge", f"write_aiger -no-sort -map {work}/miter.map {work}/miter.aig"]
    with open(f"{work}/miter.ys", "w") as out:
        out.write("\n".join(script) + "\n")
    run(["yosys", "-q", "-l", f"{work}/miter.log", "-s", f"{work}/miter.ys"], f"{work}/miter.log")
    run(["yosys-abc", "-c", f"&r {work}/miter.aig; &fraig; &ps; &w {work}/swept.aig"], f"{work}/sweep.log")

    # outputs keep their declared order, and a constant output has no line in the map
    for line in open(f"{work}/miter.map"):
        words = line.split()
        if words[0] == "output" and words[3] != f"d{words[1]}":
            raise SystemExit(f"{work}/miter.map: output {words[1]} is {words[3]}")
    with open(f"{work}/swept.aig", "rb") as file:
        header = file.readline().split()
        if header[0] != b"aig":
            raise SystemExit(f"{work}/swept.aig is not a binary AIGER file")
        inputs_count, latches, outputs_count = int(header[2]), int(header[3]), int(header[4])
        if latches or outputs_count != len(points):
            raise SystemExit(f"{work}/swept.aig has {outputs_count} outputs and {latches} latches, "
                             f"for {len(points)} points")
        literals = [int(file.readline()) for _ in range(outputs_count)]
    differing = {index for index, literal in enumerate(literals) if literal != 0}
    print(f"points compared: {len(points)}, proven equal: {len(points) - len(differing)}, "
          f"differing or undecided: {len(differing)}")
    return differing


def run(command, log):
    with open(log, "a") as out:
        result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise SystemExit(f"{command[0]} failed, see {log}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start", help="synthesized netlist of the released design")
    parser.add_argument("patched", help="synthesized netlist of the patched design")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", required=True, help="the standard cells' Liberty, for the cells' functions")
    parser.add_argument("--work", required=True, help="folder for the miter and the proof")
    parser.add_argument("--tcl", required=True, help="cones and connections for the layout's ECO stage")
    args = parser.parse_args()

    pins = read_lef_pins(args.lef)
    start = Netlist(args.start, pins)
    patched = Netlist(args.patched, pins)
    if start.ports != patched.ports:
        raise SystemExit("the ports differ, which this ECO does not handle")

    # points: next state and reset of each register, every input of each gate and macro, each output port
    points = []
    names = []
    added = []
    for name in sorted(patched.cells):
        if not patched.is_anchor(name):
            continue
        if name not in start.cells:
            added.append(name)
            continue
        if re.sub(r"_\d+$", "", start.master(name)) != re.sub(r"_\d+$", "", patched.master(name)):
            raise SystemExit(f"{name} is a {start.master(name)} in the start and a {patched.master(name)} in the patch")
        clocks = patched.clock_pins(name)
        for pin, net in patched.inputs(name):
            before = start.cells[name][1].get(pin)
            if before is None:
                raise SystemExit(f"{name}/{pin} is connected only in the patch")
            if pin in clocks:
                if start.gates(before) != patched.gates(net):
                    raise SystemExit(f"{name}/{pin} hangs on other clock gates in the patch")
                continue
            if REGISTER.match(patched.master(name)) and pin == "D":
                sides = []
                for netlist, value in ((start, before), (patched, net)):
                    chain, _ = netlist.gates(netlist.cells[name][1]["CLK"])
                    enables = [netlist.cells[gate][1]["GATE"] for gate in chain]
                    hold = netlist.cells[name][1]["Q"]
                    sides.append({"value": value, "enables": enables, "hold": hold, "nets": [value, *enables]})
                points.append(tuple(sides))
                names.append((name, "next"))
                points.append(({"value": before, "nets": [before]}, {"value": net, "nets": [net]}))
            else:
                points.append(({"value": before, "nets": [before]}, {"value": net, "nets": [net]}))
            names.append((name, pin))
    for port, kind in sorted(patched.ports.items()):
        if kind == "output":
            points.append(({"value": port, "nets": [port]}, {"value": port, "nets": [port]}))
            names.append((None, port))
    removed = sorted(name for name in start.cells if start.is_anchor(name) and name not in patched.cells)
    if removed:
        raise SystemExit("registers, gates or macros removed: " + " ".join(removed))

    differing = prove(start, patched, points, args.work, [args.liberty])
    changed_registers = sorted({names[index][0] for index in differing
                                if names[index][0] and REGISTER.match(patched.master(names[index][0]))})
    changed_pins = sorted(names[index] for index in differing if names[index][1] != "next")
    changed_next = sorted(names[index][0] for index in differing if names[index][1] == "next")
    for name, pin in changed_pins:
        if name is None:
            raise SystemExit(f"output {pin} changed, which this ECO does not handle")

    # pins that the ECO connects anew: the changed ones, and the enables of changed gates above changed registers
    gate_points = {name: index for index, (name, pin) in enumerate(names) if name and GATE.match(patched.master(name)) and pin == "GATE"}
    connect = []
    for name in changed_next:
        chain, _ = patched.gates(patched.cells[name][1]["CLK"])
        for gate in chain:
            if gate_points[gate] in differing and (gate, "GATE") not in connect:
                connect.append((gate, "GATE"))
    for name, pin in changed_pins:
        if not GATE.match(patched.master(name)):
            connect.append((name, pin))
    lost = [name for name in changed_next if (name, "D") not in connect
            and not any((gate, "GATE") in connect for gate in patched.gates(patched.cells[name][1]["CLK"])[0])]
    if lost:
        raise SystemExit("next state changed with neither D nor a gate enable changed: " + " ".join(lost))
    unneeded = sorted(name for name, pin in changed_pins if GATE.match(patched.master(name)) and (name, pin) not in connect)

    # cells copied: the cones of those pins and of every input of the added registers and gates
    # a net that reaches a proven pin of an unchanged register, gate or macro is taken from that pin in the
    # layout, and buffers are not copied, since the layout has buffered its nets its own way
    proven = {names[index] for index in range(len(names)) if index not in differing}
    witnesses = {}
    for name in sorted(patched.cells):
        if not patched.is_anchor(name) or name in added:
            continue
        for pin, net in patched.inputs(name):
            if pin in patched.clock_pins(name) or (name, pin) in proven:
                witnesses.setdefault(patched.root(net), []).append(f"{name}/{pin}")
    cone = set()
    for name, pin in connect:
        patched.cone(patched.root(patched.cells[name][1][pin]), cone, through_buffers=True, stop=witnesses)
    # a gate's test enable is tied in synthesis and joins scan_en in the layout
    def copied_inputs(name):
        return [(pin, net) for pin, net in patched.inputs(name) if not (GATE.match(patched.master(name)) and pin == "SCE")]
    for name in added:
        for pin, net in copied_inputs(name):
            patched.cone(patched.root(net), cone, through_buffers=True, stop=witnesses)
    copied = {net for cell in list(cone) + added for _, net in patched.outputs(cell)}
    leaves = {}
    for cell in sorted(cone) + added:
        for pin, net in (copied_inputs(cell) if cell in added else patched.inputs(cell)):
            net = patched.root(net)
            if net in copied or CONSTANT.fullmatch(net):
                continue
            if net in witnesses:
                leaves[net] = ("same", " ".join(witnesses[net]))
                continue
            source = patched.driver.get(net)
            if source is None:
                raise SystemExit(f"leaf {net} has no driver")
            cell_name, source_pin = source
            if cell_name is None:
                leaves[net] = ("port", source_pin)
            elif patched.is_anchor(cell_name):
                leaves[net] = ("pin", f"{cell_name}/{source_pin}")
            elif patched.master(cell_name) in TIES:
                leaves[net] = ("tie", patched.master(cell_name))
            else:
                raise SystemExit(f"leaf {net} is driven by {cell_name}")

    def quote(text):
        return "{" + text + "}"

    with open(args.tcl, "w") as out:
        out.write("# generated by eco/queue_peak/compare.py from the two synthesized netlists\n")
        out.write("set eco_connect {\n")
        for name, pin in connect:
            out.write(f"  {{{quote(name)} {pin} {quote(patched.root(patched.cells[name][1][pin]))}}}\n")
        out.write("}\nset eco_added {\n")
        for name in added:
            master, connected = patched.cells[name]
            pairs = " ".join(f"{pin} {quote(patched.root(net))}" for pin, net in sorted(connected.items())
                             if not (GATE.match(master) and pin == "SCE"))
            out.write(f"  {{{quote(name)} {master} {{{pairs}}}}}\n")
        out.write("}\nset eco_cells {\n")
        for cell in sorted(cone):
            master, connected = patched.cells[cell]
            pairs = " ".join(f"{pin} {quote(patched.root(net))}" for pin, net in sorted(connected.items()))
            out.write(f"  {{{quote(cell)} {master} {{{pairs}}}}}\n")
        out.write("}\nset eco_leaves {\n")
        for net, (kind, where) in sorted(leaves.items()):
            out.write(f"  {{{quote(net)} {kind} {quote(where)}}}\n")
        out.write("}\n")

    print(f"registers whose next state or reset changed: {len(changed_registers)}")
    for name in changed_registers:
        print(f"  {name}")
    print(f"pins connected anew: {len(connect)}")
    for name, pin in connect:
        print(f"  {name}/{pin}")
    print(f"gate enables that changed with no register below them changing: {len(unneeded)}")
    for name in unneeded:
        print(f"  {name} (left as it is)")
    print(f"registers and gates added: {len(added)}")
    for name in added:
        print(f"  {name} ({patched.master(name)})")
    print(f"cells in the copied cones: {len(cone)}")
    print(f"cells selected, cones and added registers and gates: {len(cone) + len(added)}")
    print(f"leaf nets read from the start design: {len(leaves)}")


if __name__ == "__main__":
    sys.exit(main())
