#!/usr/bin/env python3
import argparse
import math
import re
import subprocess
import sys

from gated_share import read_netlist
from spare_cells import REGISTER, spare_flops

GATE = "u_regs.u_clock_gate.u_cell"
SETTINGS = "flow/settings.tcl"
NET_PIN = re.compile(r"\( (\S+) (\S+) \)")
PLACEMENT = re.compile(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) ?(\w*)")
WIRE = re.compile(r"(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE \w+ \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)")
PLACEHOLDER = re.compile(r"@(\w+)@")
PLAIN = re.compile(r"[\w-]+")
# share of the row positions that short_core takes off the top of the core
SHORT_CORE = 0.12


class Missing(Exception):
    pass


class Layout:
    def __init__(self, path):
        self.path = path
        self.cells = {}
        self.places = {}
        self.pins = {}
        self.rows = []
        self.tracks = {}
        self.orients = {}
        self.special_wires = []
        if path.endswith(".v"):
            self.cells = read_netlist(path)
        else:
            self.read_def(path)

    def read_def(self, path):
        section = None
        name = None
        listing = False
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                section = words[0]
                continue
            if words[0] == "END":
                section = None
                continue
            if words[0] == "UNITS":
                self.unit = int(words[3])
            elif words[0] == "DIEAREA":
                self.die = [int(word) for word in words if word.lstrip("-").isdigit()]
            elif words[0] == "ROW":
                self.rows.append(int(words[4]))
            elif words[0] == "TRACKS":
                self.tracks[words[1], words[-2]] = int(words[6])
            elif section == "COMPONENTS":
                if words[0] == "-":
                    name = words[1]
                    self.cells[name] = (words[2], {})
                place = PLACEMENT.search(line)
                if place:
                    self.places[name] = (int(place[1]), int(place[2]))
                    self.orients[name] = place[3]
            elif section == "PINS":
                if words[0] == "-":
                    name = words[1]
                    self.pins[name] = {}
                pin = self.pins[name]
                if words[:2] == ["+", "LAYER"]:
                    pin.setdefault("layer", words[2])
                place = PLACEMENT.search(line)
                if place:
                    pin.setdefault("place", (int(place[1]), int(place[2])))
            elif section == "SPECIALNETS":
                if words[0] == "-":
                    name = words[1]
                wire = WIRE.search(line)
                if wire:
                    layer, width, x0, y0, x1, y1 = wire.groups()
                    x1 = x0 if x1 == "*" else x1
                    y1 = y0 if y1 == "*" else y1
                    self.special_wires.append((name, layer, int(width), int(x0), int(y0), int(x1), int(y1)))
            elif section == "NETS":
                if words[0] == "-":
                    name = words[1]
                    listing = True
                if listing:
                    for inst, pin in NET_PIN.findall(line.split(" + ")[0]):
                        if inst in self.cells:
                            self.cells[inst][1][pin] = name
                    listing = "+" not in words and ";" not in words

    def cell(self, name):
        if name not in self.cells:
            raise Missing(f"no instance {name}")
        return self.cells[name]

    def net(self, inst, pin):
        net = self.cell(inst)[1].get(pin)
        if not net:
            raise Missing(f"no net on {pin} of {inst}")
        return net

    def need_def(self, what):
        if not self.places:
            raise Missing(f"no placement for {what}, a DEF is needed")


def spare_regions():
    text = open(SETTINGS).read()
    return {region: (letter, float(distance))
            for region, letter, distance in re.findall(r"(\w+)\s+\{letter (\w) distance ([\d.]+)\}", text)}


def spare_flop(layout):
    letter = spare_regions()["register_corner"][0]
    spares, _, _ = spare_flops(layout.cells)
    flops = []
    for name in spares:
        match = re.fullmatch(rf"spare_{letter}(\d+)_flop_(\d+)", name)
        if match:
            flops.append((int(match[1]), int(match[2]), name))
    if not flops:
        raise Missing(f"no free spare flop of a spare_{letter}NN group")
    return min(flops)[2]


# the junction's two boxes in um, as the flow's spare regions give them: east of the last macro of the lower middle
# row up to the upper one, and east of the last macro of the upper middle row
def junction_boxes(layout):
    rows_text = " ".join(settings("macro_rows"))
    margin, lefs = settings("core_margin", "macro_lefs")
    sizes = macro_sizes(lefs.split(), layout.unit)
    found = {}
    for row in ("middle1", "middle2"):
        match = re.search(row + r" \{[^{}]*macros \{([^}]*)\}", rows_text)
        if not match:
            raise Missing(f"no macro row {row} in the settings")
        boxes = []
        for wrapper in match[1].split():
            names = [name for name in layout.places if re.search(rf"(^|[./]){wrapper}[./]", name)
                     and layout.cells[name][0] in sizes]
            if len(names) != 1:
                raise Missing(f"{wrapper}: {len(names)} macros found in it")
            x, y = layout.places[names[0]]
            width, height = sizes[layout.cells[names[0]][0]]
            boxes.append(tuple(value / layout.unit for value in (x, y, x + width, y + height)))
        found[row] = sorted(boxes)
    core_x1 = layout.die[2] / layout.unit - float(margin.split()[0])
    last1 = found["middle1"][-1]
    last2 = found["middle2"][-1]
    return [(last2[2], min(b[1] for b in found["middle2"]), core_x1, last1[1]),
            (last1[2], last1[1], core_x1, max(b[3] for b in found["middle1"]))]


# the junction group that alone covers the most functional flops, so that these lie beyond the limit without it
# distances run between the centres of the flops and of the groups' boxes, as the floorplan check measures them
def junction_group(layout):
    layout.need_def("the junction group")
    letter, limit = spare_regions()["junction"]
    sizes = macro_sizes(settings("cell_lef"), layout.unit)
    scale = 1.0 / layout.unit

    def box(name):
        x, y = layout.places[name]
        width, height = sizes.get(layout.cells[name][0], (0, 0))
        return x, y, x + width, y + height

    boxes = {}
    for name in layout.places:
        match = re.match(r"spare_([a-z]\d+)_", name)
        if match:
            boxes.setdefault(match[1], []).append(box(name))
    centers = {group: ((min(b[0] for b in found) + max(b[2] for b in found)) * scale / 2,
                       (min(b[1] for b in found) + max(b[3] for b in found)) * scale / 2)
               for group, found in boxes.items()}
    junction = junction_boxes(layout)
    alone = {}
    for name, (master, pins) in layout.cells.items():
        if name.startswith("spare_") or "CLK" not in pins or not REGISTER.match(master) or name not in layout.places:
            continue
        x0, y0, x1, y1 = box(name)
        x, y = (x0 + x1) * scale / 2, (y0 + y1) * scale / 2
        if not any(bx0 <= x <= bx1 and by0 <= y <= by1 for bx0, by0, bx1, by1 in junction):
            continue
        distances = sorted((abs(x - cx) + abs(y - cy), group) for group, (cx, cy) in centers.items())
        (nearest, group), (second, _) = distances[:2]
        if group.startswith(letter) and nearest <= limit < second:
            alone[group] = alone.get(group, 0) + 1
    if not alone:
        raise Missing(f"no spare_{letter}NN group is the only one within {limit:.0f} um of a flop")
    return max(alone, key=alone.get)


# the pin's place, and the place two tracks on along its edge
def pin_places(layout, pin):
    layout.need_def(f"pin {pin}")
    if "place" not in layout.pins.get(pin, {}):
        raise Missing(f"no placed pin {pin}")
    x, y = layout.pins[pin]["place"]
    x0, y0, x1, y1 = layout.die
    layer = layout.pins[pin]["layer"]
    if min(y - y0, y1 - y) < min(x - x0, x1 - x):
        moved = (x + 2 * layout.tracks["X", layer], y)
    else:
        moved = (x, y + 2 * layout.tracks["Y", layer])
    return (x, y), moved


# the pin nearest the given one along its edge, on the same layer and with a name that a script can take
def neighbour(layout, pin):
    (x, y), _ = pin_places(layout, pin)
    x0, y0, x1, y1 = layout.die
    layer = layout.pins[pin]["layer"]
    along_x = min(y - y0, y1 - y) < min(x - x0, x1 - x)
    found = []
    for name, other in layout.pins.items():
        if name == pin or other.get("layer") != layer or "place" not in other or not PLAIN.fullmatch(name):
            continue
        ox, oy = other["place"]
        if (oy if along_x else ox) == (y if along_x else x):
            found.append((abs(ox - x) if along_x else abs(oy - y), name))
    if not found:
        raise Missing(f"no pin beside {pin} on its edge")
    name = min(found)[1]
    return name, layout.pins[name]["place"]


def settings(*names):
    script = "source flow/settings.tcl\n" + "".join(f"puts ${name}\n" for name in names)
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        raise Missing(f"the flow settings could not be read: {result.stderr.strip()}")
    return result.stdout.splitlines()


def macro_sizes(lefs, unit):
    sizes = {}
    for path in lefs:
        master = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = words[1]
            elif words[:1] == ["SIZE"] and master:
                sizes[master] = (round(float(words[1]) * unit), round(float(words[3]) * unit))
    return sizes


# the strap whose span is nearest a west or east side of a macro inside the core, and that side
def strap_side(layout):
    layout.need_def("the strap and the macro side")
    strap_layer, margin, lefs = settings("strap_layer", "core_margin", "macro_lefs")
    margin_x = round(float(margin.split()[0]) * layout.unit)
    sizes = macro_sizes(lefs.split(), layout.unit)
    x0, _, x1, _ = layout.die
    core = (x0 + margin_x, x1 - margin_x)
    sides = []
    for name, (master, _) in layout.cells.items():
        if master not in sizes or name not in layout.places:
            continue
        width, height = sizes[master]
        if layout.orients.get(name, "N") in ("E", "W", "FE", "FW"):
            width, height = height, width
        mx, my = layout.places[name]
        wrapper = next((part for part in name.split(".") if part.startswith("u_mem_")), None)
        for edge, x in (("west", mx), ("east", mx + width)):
            if wrapper and x - core[0] > layout.unit // 2 and core[1] - x > layout.unit // 2:
                sides.append((x, my, my + height, wrapper, edge))
    if not sides:
        raise Missing("no macro side inside the core")
    best = None
    for net, layer, width, sx0, sy0, sx1, sy1 in layout.special_wires:
        if layer != strap_layer or sx0 != sx1:
            continue
        low, high = sx0 - width // 2, sx0 + width // 2
        for x, bottom, top, wrapper, edge in sides:
            if min(max(sy0, sy1), top) <= max(min(sy0, sy1), bottom):
                continue
            gap = low - x if x < low else (x - high if x > high else 0)
            if best is None or gap < best[0]:
                best = (gap, sx0, sy0, sy1, x, wrapper, edge)
    if best is None:
        raise Missing(f"no {strap_layer} strap beside a macro side")
    gap, sx, sy0, sy1, x, wrapper, edge = best
    return {"strap_layer": strap_layer, "strap_x": sx, "strap_y0": sy0, "strap_y1": sy1, "side_x": x,
            "side_macro": wrapper, "side_edge": edge}


def row_cut(layout):
    positions = sorted(set(layout.rows))
    if not positions:
        raise Missing("no rows")
    return positions[math.ceil(len(positions) * (1 - SHORT_CORE))]


def query(layout, name, pin):
    if name == "gated_clock":
        return layout.net(GATE, "GCLK")
    if name == "spare_flop":
        return spare_flop(layout)
    if name == "spare_tie":
        return layout.net(spare_flop(layout), "CLK")
    if name == "junction_group":
        return junction_group(layout)
    if name in ("pin_x", "pin_y", "moved_x", "moved_y"):
        place, moved = pin_places(layout, pin)
        return {"pin_x": place[0], "pin_y": place[1], "moved_x": moved[0], "moved_y": moved[1]}[name]
    if name in ("neighbour", "neighbour_x", "neighbour_y"):
        other, (x, y) = neighbour(layout, pin)
        return {"neighbour": other, "neighbour_x": x, "neighbour_y": y}[name]
    if name in ("strap_layer", "strap_x", "strap_y0", "strap_y1", "side_x", "side_macro", "side_edge"):
        if not hasattr(layout, "strap"):
            layout.strap = strap_side(layout)
        return layout.strap[name]
    if name == "row_cut":
        return row_cut(layout)
    raise Missing(f"no query for @{name}@")


def main():
    parser = argparse.ArgumentParser(description="fills a bad input's script with names found in the file under test")
    parser.add_argument("file", help="netlist (.v) or DEF under test")
    parser.add_argument("template", help="sed or awk script with @name@ in place of each layout's name")
    parser.add_argument("--names", required=True, help="the names found, one 'name value' line each")
    parser.add_argument("--pin", default="bist_done")
    args = parser.parse_args()

    template = open(args.template).read()
    wanted = sorted(set(PLACEHOLDER.findall(template)))
    layout = Layout(args.file)
    names = {}
    try:
        for name in wanted:
            names[name] = str(query(layout, name, args.pin))
            if not PLAIN.fullmatch(names[name]):
                raise Missing(f"@{name}@ found as '{names[name]}', which a script cannot take as it stands")
    except Missing as error:
        print(f"FAIL {args.template}: {error} in {args.file}", file=sys.stderr)
        sys.exit(1)
    with open(args.names, "w") as file:
        file.writelines(f"{name} {value}\n" for name, value in names.items())
    sys.stdout.write(PLACEHOLDER.sub(lambda match: names[match[1]], template))


if __name__ == "__main__":
    main()
