import re
import sys
from collections import defaultdict

import klayout.db as db
import klayout.lay as lay

MARKER = 999


def group_boxes(def_path):
    text = open(def_path).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    points = defaultdict(list)
    for group, x, y in re.findall(r"^\s*- spare_([a-z]\d+)_\w+ \S+ \+ FIXED \( (\d+) (\d+) \)", text, re.M):
        points[group].append((int(x) / units, int(y) / units))
    return points


def main(gds_path, def_path, png_path):
    groups = group_boxes(def_path)
    if not groups:
        sys.exit(f"no spare groups in {def_path}")
    view = lay.LayoutView()
    index = view.load_layout(gds_path, True)
    view.max_hier()
    layout = view.cellview(index).layout()
    top = view.cellview(index).cell
    layer = layout.layer(db.LayerInfo(MARKER, 0))

    # a mark wider than the group, so that it reads at the picture's scale
    for points in groups.values():
        x = sum(point[0] for point in points) / len(points)
        y = sum(point[1] for point in points) / len(points)
        top.shapes(layer).insert(db.DBox(x - 25, y - 12, x + 25, y + 12))
    view.add_missing_layers()
    entry = view.begin_layers()
    while not entry.at_end():
        properties = entry.current()
        if properties.source_layer == MARKER:
            properties.fill_color = 0xff2020
            properties.frame_color = 0xff2020
            properties.dither_pattern = 0
            view.set_layer_properties(entry, properties)
        entry.next()
    view.zoom_fit()
    view.save_image(png_path, 1280, 800)
    print(f"{len(groups)} spare groups marked in {png_path}")


if __name__ == "__main__":
    main(*sys.argv[1:])
