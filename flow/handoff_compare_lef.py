#!/usr/bin/env python3
import argparse
import re
import sys


def read_abstract(path):
    macro = {}
    pins = {}
    antennas = {}
    obstructions = {}
    section = None
    pin = None
    port = None
    layer = None
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        key = words[0]
        if key == "MACRO":
            if macro:
                raise ValueError(f"{path}:{number}: a second MACRO")
            macro["name"] = words[1]
            section = "macro"
        elif section is None:
            continue
        elif key == "PIN" and section == "macro":
            pin = words[1]
            if pin in pins:
                raise ValueError(f"{path}:{number}: pin {pin} twice")
            pins[pin] = {"ports": []}
            antennas[pin] = []
            section = "pin"
        elif key == "END" and section == "pin" and len(words) > 1 and words[1] == pin:
            section = "macro"
        elif key == "PORT" and section == "pin":
            port = set()
            section = "port"
        elif key == "END" and section == "port":
            pins[pin]["ports"].append(frozenset(port))
            section = "pin"
        elif key == "OBS" and section == "macro":
            section = "obs"
        elif key == "END" and section == "obs":
            section = "macro"
        elif key == "LAYER" and section in ("port", "obs"):
            layer = words[1]
            if section == "obs":
                obstructions.setdefault(layer, set())
        elif key == "RECT" and section == "port":
            port.add((layer, tuple(round(float(value), 4) for value in words[1:5])))
        elif key == "RECT" and section == "obs":
            obstructions[layer].add(tuple(round(float(value), 4) for value in words[1:5]))
        elif section == "pin" and key in ("DIRECTION", "USE", "SHAPE"):
            pins[pin][key.lower()] = words[1]
        elif section == "pin" and key.startswith("ANTENNA"):
            antennas[pin].append(" ".join(words).rstrip(" ;"))
        elif section == "macro" and key in ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY"):
            macro[key.lower()] = " ".join(words[1:]).rstrip(" ;")
        elif key == "END" and section == "macro" and len(words) > 1 and words[1] == macro["name"]:
            section = None
    if not macro or "size" not in macro or not pins:
        raise ValueError(f"{path}: no macro with a size and pins")
    return macro, pins, antennas, obstructions


def in_edge_band(rect, size, band):
    if band is None:
        return False
    width, height = (float(value) for value in size.split(" BY "))
    x0, y0, x1, y1 = rect
    return x1 <= band or y1 <= band or x0 >= width - band or y0 >= height - band


def describe(shapes):
    return " ".join(f"{layer} {' '.join(f'{value:g}' for value in rect)}" for layer, rect in sorted(shapes))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference")
    parser.add_argument("candidate")
    parser.add_argument("--edge-band", type=float, default=None,
                        help="accept obstruction rectangles that differ only within this many um of the outline")
    arguments = parser.parse_args()

    try:
        old_macro, old_pins, old_antennas, old_obstructions = read_abstract(arguments.reference)
        new_macro, new_pins, new_antennas, new_obstructions = read_abstract(arguments.candidate)
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        sys.exit(1)

    faults = []
    for key in sorted(set(old_macro) | set(new_macro)):
        if old_macro.get(key) != new_macro.get(key):
            faults.append(f"{key} {new_macro.get(key, 'missing')}, was {old_macro.get(key, 'missing')}")

    for name in sorted(set(old_pins) - set(new_pins)):
        faults.append(f"pin {name} is missing")
    for name in sorted(set(new_pins) - set(old_pins)):
        faults.append(f"pin {name} is new")
    shapes = 0
    for name in sorted(set(old_pins) & set(new_pins)):
        old, new = old_pins[name], new_pins[name]
        for key in ("direction", "use", "shape"):
            if old.get(key) != new.get(key):
                faults.append(f"pin {name} {key} {new.get(key, 'none')}, was {old.get(key, 'none')}")
        if sorted(old["ports"], key=sorted) != sorted(new["ports"], key=sorted):
            moved = set().union(*new["ports"]) - set().union(*old["ports"])
            gone = set().union(*old["ports"]) - set().union(*new["ports"])
            faults.append(f"pin {name}: {len(new['ports'])} ports, was {len(old['ports'])}; "
                          f"new shapes {describe(moved) or 'none'}; shapes gone {describe(gone) or 'none'}")
        shapes += sum(len(port) for port in new["ports"])

    edge_notes = []
    for layer in sorted(set(old_obstructions) | set(new_obstructions)):
        old, new = old_obstructions.get(layer), new_obstructions.get(layer)
        if old is None or new is None:
            faults.append(f"obstructions on {layer} {'only in the candidate' if old is None else 'missing'}")
        elif old != new:
            changed_rects = sorted(new ^ old)
            inner = [rect for rect in changed_rects if not in_edge_band(rect, new_macro["size"], arguments.edge_band)]
            if inner:
                faults.append(f"obstructions on {layer}: {len(new - old)} rectangles new, {len(old - new)} gone, "
                              f"for example {' '.join(f'{value:g}' for value in inner[0])}")
            else:
                edge_notes.append(f"obstructions on {layer}: {len(new - old)} rectangles new, {len(old - new)} gone, "
                                  f"all within {arguments.edge_band:g} um of the outline")

    # antenna figures follow the routing inside the block, so a change may alter them without moving the boundary
    changed = [name for name in sorted(set(old_antennas) & set(new_antennas)) if old_antennas[name] != new_antennas[name]]
    for name in changed:
        print(f"note pin {name} antenna figures differ: {'; '.join(sorted(set(new_antennas[name]) ^ set(old_antennas[name])))}")

    for note in edge_notes:
        print(f"note {note}")
    for fault in faults[:20]:
        print(f"FAIL {fault}")
    status = "FAIL" if faults else "pass"
    print(f"{status} boundary of {arguments.candidate} against {arguments.reference}: size {new_macro['size']}, "
          f"{len(new_pins)} pins of {shapes} shapes, obstructions on {len(new_obstructions)} layers "
          f"({sum(len(rects) for rects in new_obstructions.values())} rectangles), {len(faults)} differences, "
          f"{len(changed)} pins with other antenna figures")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
