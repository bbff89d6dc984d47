#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter, defaultdict

from pin_activity import TOKEN, DECLARATIONS, read_saif, unescape

OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
# multiplexers in AND-OR form: the flop's own output shares an AND term with the hold select, so the other input
# of that term is high exactly while the register holds. Other shapes fold the enable into the data logic, and
# their inputs tell nothing of it.
AND_TERMS = {
    "sg13g2_a22oi_1": (("A1", "A2"), ("B1", "B2")),
    "sg13g2_a221oi_1": (("A1", "A2"), ("B1", "B2")),
}


class Failure(Exception):
    pass


def read_netlist(path):
    try:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path).read(), flags=re.S)
    except OSError as error:
        raise Failure(str(error))
    tokens = TOKEN.findall(text)
    cells = {}
    position = 0
    while position < len(tokens):
        word = tokens[position]
        if word == "module" or word in DECLARATIONS:
            position = tokens.index(";", position) + 1
            continue
        if word == "endmodule":
            position += 1
            continue
        master = word
        name = unescape(tokens[position + 1])
        position += 3
        pins = {}
        while tokens[position] != ")":
            if tokens[position] == ",":
                position += 1
                continue
            if tokens[position] != ".":
                raise Failure(f"{path}: unexpected '{tokens[position]}' in instance {name}")
            pin = tokens[position + 1]
            position += 3
            nets = []
            while tokens[position] != ")":
                if tokens[position] not in "{},":
                    nets.append(unescape(tokens[position]))
                position += 1
            position += 1
            if len(nets) == 1:
                pins[pin] = nets[0]
            else:
                for index, net in enumerate(nets):
                    pins[f"{pin}[{len(nets) - 1 - index}]"] = net
        position += 2
        cells[name] = (master, pins)
    if not cells:
        raise Failure(f"{path}: no instances")
    return cells


class Netlist:
    def __init__(self, cells):
        self.cells = cells
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in cells.items():
            for pin, net in pins.items():
                if pin in OUTPUTS or "DOUT" in pin:
                    self.driver[net] = name
                else:
                    self.loads[net].append((name, pin))

    def output(self, name):
        pins = self.cells[name][1]
        return next((pins[pin] for pin in ("X", "Y", "Q", "GCLK") if pin in pins), None)

    def copies(self, net):
        # the net and its buffered copies
        found = {net}
        stack = [net]
        while stack:
            for name, _ in self.loads.get(stack.pop(), []):
                if self.cells[name][0].startswith("sg13g2_buf_"):
                    copy = self.output(name)
                    if copy not in found:
                        found.add(copy)
                        stack.append(copy)
        return found

    def hold_path(self, flop):
        # the cells from the first one that reads the flop's own output forward to its D pin
        pins = self.cells[flop][1]
        own = self.copies(pins["Q"])
        frontier = [(pins["D"], [])]
        for _ in range(4):
            following = []
            for net, chain in frontier:
                name = self.driver.get(net)
                if name is None or name in chain:
                    continue
                cell_master, cell_pins = self.cells[name]
                if not cell_master.startswith("sg13g2_") or cell_master.startswith("sg13g2_sdf"):
                    continue
                inputs = {pin: value for pin, value in cell_pins.items() if pin not in OUTPUTS}
                taken = [pin for pin, value in inputs.items() if value in own]
                if taken:
                    return chain + [name], name, taken[0]
                following.extend((value, chain + [name]) for value in inputs.values())
            frontier = following
        return None, None, None

    def hold_select(self, cell, own_pin):
        master, pins = self.cells[cell]
        for term in AND_TERMS.get(master, ()):
            if own_pin in term:
                other = term[1 - term.index(own_pin)]
                return pins.get(other)
        return None


def duty(nets, net, duration):
    values = nets.get(net)
    return None if values is None else int(values[1]) / duration


def toggles(nets, net):
    values = nets.get(net)
    return None if values is None else int(values[3])


def rtl_name(instance):
    return instance.split("$", 1)[0]


def read_groups(path):
    groups = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Failure(str(error))
    for number, line in enumerate(lines, 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        enable, separator, members = line.partition(":")
        if not separator or not members.split():
            raise Failure(f"{path}:{number}: not 'ENABLE: REGISTER ...'")
        patterns = []
        for member in members.split():
            match = re.fullmatch(r"([\w.\[\]]+?)(?:\[(\d+):(\d+)\]|(\*))?", member)
            if not match:
                raise Failure(f"{path}:{number}: bad register {member}")
            base, low, high, star = match.groups()
            patterns.append((base, "prefix" if star else None if low is None else (int(low), int(high))))
        groups.append((enable.strip(), members.split(), patterns))
    return groups


def member(name, patterns):
    for base, span in patterns:
        if span == "prefix":
            if name.startswith(base):
                return True
        elif span is None:
            if name == base or re.fullmatch(re.escape(base) + r"(\[\d+\])+", name):
                return True
        else:
            match = re.fullmatch(re.escape(base) + r"\[(\d+)\]", name)
            if match and span[0] <= int(match.group(1)) <= span[1]:
                return True
    return False


def read_cells(path):
    power = {}
    inside = False
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Failure(str(error))
    for line in lines:
        if line.startswith("== instances"):
            inside = True
        elif line.startswith("=="):
            inside = False
        elif inside and not line.startswith("#"):
            fields = line.split()
            power[fields[0]] = float(fields[6])
    if not power:
        raise Failure(f"{path}: no cell powers")
    return power


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    return ["  ".join(str(value).ljust(widths[0]) if column == 0 else str(value).rjust(widths[column])
                      for column, value in enumerate(row)).rstrip() for row in [header] + rows]


def share(value):
    return "-" if value is None else f"{value:.4f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("saif", help="net activity of the simulator, RUN.saif.nets")
    parser.add_argument("--scope", default="miyako_pcl_tb/dut")
    parser.add_argument("--period", type=float, required=True, help="core_clk period in SAIF time units")
    parser.add_argument("--gate", action="append", default=[], help="clock gate instance")
    parser.add_argument("--register", action="append", default=[], help="single-bit register by its RTL name")
    parser.add_argument("--groups", help="register groups, one 'ENABLE: REGISTER ...' a line")
    parser.add_argument("--cells", help="cell powers from power_units.tcl, for the hold paths")
    arguments = parser.parse_args()
    if arguments.period <= 0:
        print(f"FAIL --period {arguments.period:g} is not a positive time")
        return 1

    try:
        duration, timescale, nets = read_saif(arguments.saif, arguments.scope.split("/"))
        if not nets:
            raise Failure(f"{arguments.saif}: no nets")
        netlist = Netlist(read_netlist(arguments.netlist))
        power = read_cells(arguments.cells) if arguments.cells else None
        groups = read_groups(arguments.groups) if arguments.groups else []
    except (Failure, OSError) as error:
        print(f"FAIL {error}")
        return 1
    cycles = duration / arguments.period
    failures = []
    out = [f"activity of {arguments.saif}: {duration} x {timescale}, {cycles:.1f} cycles of {arguments.period:g}", ""]

    out.append("== gates")
    rows = []
    for gate in arguments.gate:
        if gate not in netlist.cells:
            failures.append(f"no gate {gate}")
            continue
        net = netlist.cells[gate][1].get("GCLK")
        count = toggles(nets, net)
        if count is None:
            failures.append(f"no activity for {gate}/GCLK net {net}")
            continue
        rows.append([gate, net, count, count // 2, f"{count / 2 / cycles:.4f}"])
    out += table(["gate", "GCLK net", "toggles", "pulses", "pulses per cycle"], rows)

    out += ["", "== registers"]
    flops = defaultdict(list)
    for name, (master, _) in netlist.cells.items():
        if "$" in name and master.startswith("sg13g2_sdf"):
            flops[rtl_name(name)].append(name)
    rows = []
    for register in arguments.register:
        if len(flops.get(register, [])) != 1:
            failures.append(f"register {register} has {len(flops.get(register, []))} flops")
            continue
        flop = flops[register][0]
        pins = netlist.cells[flop][1]
        values = [duty(nets, pins["Q"], duration), duty(nets, pins["D"], duration)]
        if None in values:
            failures.append(f"no activity on the Q or D net of {flop}")
            continue
        rows.append([register, pins["Q"], share(values[0]), toggles(nets, pins["Q"]), pins["D"], share(values[1])])
    out += table(["register", "Q net", "Q high", "Q toggles", "D net", "D high"], rows)

    if groups:
        out += ["", "== groups"]
        rows = []
        units = defaultdict(lambda: [0, 0, 0.0, 0.0])
        for enable, members, patterns in groups:
            chosen = sorted(name for register, names in flops.items() if member(register, patterns) for name in names)
            if not chosen:
                failures.append(f"no flops for {' '.join(members)}")
                continue
            unit = chosen[0].split(".", 1)[0]
            muxes = 0
            shapes = Counter()
            selects = []
            path_cells = set()
            for flop in chosen:
                driver = netlist.driver.get(netlist.cells[flop][1]["D"])
                if driver and netlist.cells[driver][0].startswith("sg13g2_mux2"):
                    muxes += 1
                path, cell, pin = netlist.hold_path(flop)
                if path is None:
                    shapes["none"] += 1
                    continue
                shapes["+".join(netlist.cells[name][0][len("sg13g2_"):] for name in reversed(path))] += 1
                path_cells.update(path)
                select = netlist.hold_select(cell, pin)
                if select is not None and duty(nets, select, duration) is not None:
                    selects.append(1.0 - duty(nets, select, duration))
            measured = sorted(selects)[len(selects) // 2] if selects else None
            registers_power = sum(power.get(flop, 0.0) for flop in chosen) if power else None
            hold_power = sum(power.get(name, 0.0) for name in path_cells) if power else None
            common = ", ".join(f"{shape} {count}" for shape, count in shapes.most_common(2))
            rows.append([unit, enable, len(chosen), muxes, common, f"{len(selects)}", share(measured),
                         "-" if power is None else f"{registers_power * 1e3:.4f}",
                         "-" if power is None else f"{hold_power * 1e3:.4f}", " ".join(members)])
            units[unit][0] += len(chosen)
            units[unit][1] += muxes
            if power:
                units[unit][2] += registers_power
                units[unit][3] += hold_power
        out += table(["unit", "enable", "flops", "mux2 on D", "hold paths (most common)", "selects read",
                      "enable high", "registers mW", "hold cells mW", "registers"], rows)
        out += ["", "== units"]
        out += table(["unit", "flops", "mux2 on D", "registers mW", "hold cells mW"],
                     [[unit, flops_count, muxes, f"{registers * 1e3:.4f}", f"{hold * 1e3:.4f}"]
                      for unit, (flops_count, muxes, registers, hold) in units.items()])

    out.append("")
    out += [f"FAIL {failure}" for failure in failures]
    print("\n".join(out))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
