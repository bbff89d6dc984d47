import re
import subprocess
import sys

import klayout.db as db

# IHP SG13G2 stream numbers
ACTIVE, POLY, TOPMETAL2 = (1, 0), (5, 0), (134, 0)


def settings(*names):
    script = "source flow/settings.tcl\n" + "".join(f"puts [join ${name}]\n" for name in names)
    out = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True).stdout
    return out.splitlines()


def main(gds_path, def_path, overhang="0"):
    design, macro_masters = settings("design", "macro_masters")
    macro_masters = macro_masters.split()
    faults = []

    # die and macro count from the DEF's head and components
    placed = {}
    die = None
    units = None
    in_components = False
    with open(def_path) as file:
        for line in file:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if die is None and line.startswith("DIEAREA"):
                die = [int(value) for value in re.findall(r"-?\d+", line)[:4]]
            if line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                match = re.match(r"\s*- \S+ (\S+)", line)
                if match:
                    placed[match.group(1)] = placed.get(match.group(1), 0) + 1
    if die is None or units is None:
        sys.exit(f"FAIL no DIEAREA or UNITS in {def_path}")

    layout = db.Layout()
    layout.read(gds_path)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [design]:
        sys.exit(f"FAIL top cells {tops}, not [{design}]")
    top = layout.cell(design)
    scale = layout.dbu * units
    allowed = round(float(overhang) * units)
    for index in layout.layer_indexes():
        box = db.Region(top.begin_shapes_rec(index)).bbox()
        if box.empty():
            continue
        edges = [round(value * scale) for value in (box.left, box.bottom, box.right, box.top)]
        out = max(die[0] - edges[0], die[1] - edges[1], edges[2] - die[2], edges[3] - die[3])
        if out <= 0:
            continue
        text = f"layer {layout.get_info(index)} reaches {out / units:g} um out of the die"
        if out > allowed:
            faults.append(text)
        else:
            print(f"WAIVED {text}")

    counts = {}
    for inst in top.each_inst():
        name = inst.cell.name
        counts[name] = counts.get(name, 0) + 1
    # every component of the DEF as often in the GDS, which also tells a stale stream from the layout
    stale = [f"{master} {counts.get(master, 0)} (DEF {number})" for master, number in sorted(placed.items())
             if counts.get(master, 0) != number]
    if stale:
        faults.append(f"{len(stale)} masters placed otherwise than in the DEF: {', '.join(stale[:5])}")
    for master in macro_masters:
        cell = layout.cell(master)
        if cell is None or not placed.get(master):
            faults.append(f"no cell or no instance of {master}")
            continue
        for name, number in (("active", ACTIVE), ("poly", POLY)):
            index = layout.find_layer(*number)
            if index is None or db.Region(cell.begin_shapes_rec(index)).is_empty():
                faults.append(f"{master} has no {name} ({number[0]}/{number[1]}): an abstract, not its layout")
    index = layout.find_layer(*TOPMETAL2)
    if index is not None and not db.Region(top.begin_shapes_rec(index)).is_empty():
        faults.append("shapes on TopMetal2 (134/0)")

    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        sys.exit(1)
    macros = ", ".join(f"{placed[master]} {master}" for master in macro_masters)
    print(f"pass gds {gds_path}: top {design}, {sum(placed.values())} components as in the DEF, "
          f"{macros} with their layout, nothing on TopMetal2")


if __name__ == "__main__":
    main(*sys.argv[1:4])
