#!/usr/bin/env python3
import argparse
import hashlib
import os
import sys


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def compare_bytes(name, reference, current):
    first = digest(reference)
    second = digest(current)
    same = first == second
    print(f"{'equal' if same else 'DIFFERENT'} {name}: {os.path.getsize(reference)} and "
          f"{os.path.getsize(current)} bytes, sha256 {first[:16]} and {second[:16]}")
    return same


def load(path):
    import klayout.db as db
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise RuntimeError(f"{path} has {len(tops)} top cells")
    return layout, tops[0]


def texts(layout, top, index):
    import klayout.db as db
    found = set()
    iterator = top.begin_shapes_rec(index)
    iterator.shape_flags = db.Shapes.STexts
    while not iterator.at_end():
        text = iterator.shape().text.transformed(iterator.trans())
        found.add((text.string, text.x, text.y))
        iterator.next()
    return found


# the GDS holds its time of writing in the library and structure records, so it is
# compared by an XOR of the top cell on every layer, with the texts as a set
def compare_gds(reference, current):
    import klayout.db as db
    first, first_top = load(reference)
    second, second_top = load(current)
    same = True
    if first_top.name != second_top.name:
        print(f"DIFFERENT top cell: {first_top.name} and {second_top.name}")
        same = False
    if abs(first.dbu - second.dbu) > 1e-12:
        print(f"DIFFERENT database unit: {first.dbu} and {second.dbu}")
        return False

    layers = {}
    for layout, slot in ((first, 0), (second, 1)):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            layers.setdefault((info.layer, info.datatype), [None, None])[slot] = index
    if not layers:
        print("DIFFERENT: no layers read")
        return False

    store = db.DeepShapeStore()
    store.threads = 4
    shapes = 0
    for key in sorted(layers):
        first_index, second_index = layers[key]
        first_region = db.Region() if first_index is None else db.Region(first_top.begin_shapes_rec(first_index), store)
        second_region = db.Region() if second_index is None else db.Region(second_top.begin_shapes_rec(second_index), store)
        difference = first_region ^ second_region
        count = difference.count()
        first_texts = set() if first_index is None else texts(first, first_top, first_index)
        second_texts = set() if second_index is None else texts(second, second_top, second_index)
        text_difference = len(first_texts ^ second_texts)
        shapes += first_region.count()
        if count or text_difference or (first_index is None) != (second_index is None):
            print(f"DIFFERENT layer {key[0]}/{key[1]}: {count} polygons in the XOR, "
                  f"{text_difference} texts on one side only")
            same = False
    print(f"{'empty' if same else 'NOT EMPTY'} XOR of {first_top.name} over {len(layers)} layers "
          f"({shapes} polygons in the reference)")
    return same


def main():
    parser = argparse.ArgumentParser(description="Compare the netlist, routed DEF and GDS of two sign-off runs.")
    parser.add_argument("reference", help="final folder of the reference run")
    parser.add_argument("current", help="final folder of the run compared")
    parser.add_argument("--top", default="miyako_pcl")
    arguments = parser.parse_args()

    views = {name: (os.path.join(arguments.reference, f"{arguments.top}.{name}"),
                    os.path.join(arguments.current, f"{arguments.top}.{name}"))
             for name in ("v", "def", "gds")}
    missing = [path for pair in views.values() for path in pair if not os.path.isfile(path)]
    if missing:
        for path in missing:
            print(f"MISSING {path}")
        return 1

    same = compare_bytes("netlist", *views["v"])
    same = compare_bytes("routed DEF", *views["def"]) and same
    try:
        same = compare_gds(*views["gds"]) and same
    except Exception as error:
        print(f"FAILED GDS comparison: {error}")
        return 1
    print("LAYOUTS EQUAL" if same else "LAYOUTS DIFFER")
    return 0 if same else 1


if __name__ == "__main__":
    sys.exit(main())
