import re
import sys

import klayout.db as db
import klayout.lay as lay

# the global route's congested gcells over the macros, shaded by how far usage exceeds capacity
def_path, report_path, image_path = sys.argv[1:4]

text = open(def_path).read()
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
die = [int(value) for value in re.search(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \) ;", text, re.M).groups()]
macros = re.findall(r"^\s*- (\S+) (RM_IHPSG13_\S+) .*?\+ (?:FIXED|PLACED) \( (\d+) (\d+) \) (\S+)", text, re.M)
if len(macros) != 11:
    sys.exit(f"FAIL {def_path}: {len(macros)} macros, not 11")
# macro outlines from the kit's abstracts
outline = {"RM_IHPSG13_2P_512x32_c2_bm_bist": (685.49, 219.77), "RM_IHPSG13_1P_512x64_c2_bm_bist": (784.48, 191.34),
           "RM_IHPSG13_1P_512x32_c2_bm_bist": (416.64, 191.34)}

layout = db.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell("congestion")
die_layer = layout.layer(1, 0)
macro_layer = layout.layer(2, 0)
levels = [layout.layer(10 + level, 0) for level in range(4)]
top.shapes(die_layer).insert(db.Box(*die))
for name, master, x, y, orient in macros:
    width, height = outline[master]
    top.shapes(macro_layer).insert(db.Box(int(x), int(y), int(x) + round(width * units), int(y) + round(height * units)))

count = 0
entries = re.findall(r"congestion:(\d+)\s*\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", open(report_path).read())
if not entries:
    sys.exit(f"FAIL {report_path}: no congested gcell read")
for congestion, x0, y0, x1, y1 in entries:
    level = min(3, (int(congestion) - 1) // 2)
    top.shapes(levels[level]).insert(db.Box(*(round(float(value) * units) for value in (x0, y0, x1, y1))))
    count += 1

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(False)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell = view.cellview(index).layout().top_cell()
for layer_index, (color, dither) in zip([die_layer, macro_layer] + levels,
                                        [("#000000", 1), ("#8080a0", 2), ("#f0c000", 0), ("#f08000", 0), ("#e03000", 0), ("#900000", 0)]):
    node = lay.LayerPropertiesNode()
    info = layout.get_info(layer_index)
    node.source = f"{info.layer}/{info.datatype}@1"
    node.fill_color = int(color[1:], 16)
    node.frame_color = int(color[1:], 16)
    node.dither_pattern = dither
    node.width = 1
    view.insert_layer(view.end_layers(), node)
view.zoom_fit()
view.max_hier()
view.save_image(image_path, 1200, round(1200 * die[3] / die[2]))
print(f"{count} congested gcells of {report_path} drawn over {len(macros)} macros in {image_path}")
