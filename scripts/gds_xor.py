#!/usr/bin/env python3
import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

METAL_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "Via1", "Via2", "Via3", "Via4")


def kit_layer_names(path):
    names = {}
    for properties in ElementTree.parse(path).getroot().iter("properties"):
        name = properties.findtext("name") or ""
        source = re.fullmatch(r"\s*(\d+)/(\d+)\s*", properties.findtext("source") or "")
        if name and source:
            names.setdefault((int(source.group(1)), int(source.group(2))), name.strip())
    return names


def load(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise RuntimeError(f"{len(tops)} top cells")
    return layout, tops[0]


def texts(layout, top, index):
    found = set()
    iterator = top.begin_shapes_rec(index)
    iterator.shape_flags = db.Shapes.STexts
    while not iterator.at_end():
        text = iterator.shape().text.transformed(iterator.trans())
        found.add((text.string, text.x, text.y))
        iterator.next()
    return found


def main():
    parser = argparse.ArgumentParser(description="XOR two GDS files layer by layer.")
    parser.add_argument("before")
    parser.add_argument("after")
    kit_layers = os.path.expandvars("$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
    parser.add_argument("--layers", default=kit_layers, help="layer properties of the kit, for the layer names")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--table", help="file for the table as well as standard output")
    arguments = parser.parse_args()
    start = time.time()

    try:
        names = kit_layer_names(arguments.layers)
    except (OSError, ElementTree.ParseError) as error:
        print(f"FAIL cannot read the layer names from {arguments.layers}: {error}")
        return 1
    metal = {layer for (layer, datatype), name in names.items() if datatype == 0 and name.split(".")[0] in METAL_LAYERS}
    if len(metal) != len(METAL_LAYERS):
        print(f"FAIL {arguments.layers} names {len(metal)} of the {len(METAL_LAYERS)} metal and via layers")
        return 1

    layouts = []
    for path in (arguments.before, arguments.after):
        try:
            layouts.append(load(path))
        except Exception as error:
            print(f"FAIL cannot read {path}: {error}")
            return 1
    (first, first_top), (second, second_top) = layouts
    faults = []
    if first_top.name != second_top.name:
        faults.append(f"top cells {first_top.name} and {second_top.name} differ")
    if abs(first.dbu - second.dbu) > 1e-12:
        print(f"FAIL database units {first.dbu} and {second.dbu} differ")
        return 1

    layers = {}
    for layout, side in ((first, 0), (second, 1)):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            layers.setdefault((info.layer, info.datatype), [None, None])[side] = index

    # deep regions keep the cell hierarchy, so the XOR is exact without flattening the standard cells
    store = db.DeepShapeStore()
    store.threads = arguments.threads
    rows = []
    for key in sorted(layers):
        first_index, second_index = layers[key]
        first_region = db.Region()
        if first_index is not None:
            first_region = db.Region(first_top.begin_shapes_rec(first_index), store)
        second_region = db.Region()
        if second_index is not None:
            second_region = db.Region(second_top.begin_shapes_rec(second_index), store)
        difference = first_region ^ second_region
        first_texts = set() if first_index is None else texts(first, first_top, first_index)
        second_texts = set() if second_index is None else texts(second, second_top, second_index)
        rows.append({
            "name": names.get(key, "-"),
            "layer": f"{key[0]}/{key[1]}",
            "polygons": difference.count(),
            "area": difference.area() * first.dbu * first.dbu,
            "texts": len(first_texts ^ second_texts),
            "metal": key[0] in metal,
        })
    if not rows:
        faults.append("no layer read")

    lines = [f"XOR of {arguments.before} and {arguments.after}, top cell {first_top.name}", ""]
    titles = ("layer", "GDS", "XOR polygons", "XOR area (um2)", "texts on one side", "")
    cells = [titles]
    for row in rows:
        changed = row["polygons"] or row["texts"]
        verdict = "" if not changed else "metal" if row["metal"] else "NOT ALLOWED"
        cells.append((row["name"], row["layer"], str(row["polygons"]), f"{row['area']:.4f}", str(row["texts"]),
                      verdict))
        if changed and not row["metal"]:
            faults.append(f"{row['name']} {row['layer']} differs outside Metal1 to Metal5 and Via1 to Via4: "
                          f"{row['polygons']} polygons of {row['area']:.4f} um2 and {row['texts']} texts")
    sizes = [max(len(row[column]) for row in cells) for column in range(len(titles))]
    for row in cells:
        lines.append("  ".join(f"{cell:<{size}}" if column < 2 else f"{cell:>{size}}"
                               for column, (cell, size) in enumerate(zip(row, sizes))).rstrip())
    lines.append("")

    changed = [f"{row['name']} {row['layer']}" for row in rows if row["polygons"] or row["texts"]]
    lines += [f"FAIL {fault}" for fault in faults]
    if faults:
        lines.append("GDS XOR FAIL")
    elif changed:
        lines.append(f"GDS XOR PASS: differences on {', '.join(changed)} only")
    else:
        lines.append("GDS XOR PASS: no difference on any layer")
    lines.append(f"{len(rows)} layers in {time.time() - start:.0f} s at {arguments.threads} threads")

    text = "\n".join(lines) + "\n"
    if arguments.table:
        with open(arguments.table, "w") as table:
            table.write(text)
    print(text, end="")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
