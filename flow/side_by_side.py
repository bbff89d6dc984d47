import sys
import klayout.db as db
import klayout.lay as lay

# two layout pictures of one scale side by side, each scaled by its die width in um
output = sys.argv[1]
pairs = [(sys.argv[i], float(sys.argv[i + 1])) for i in range(2, len(sys.argv), 2)]
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
layout_index = view.create_layout(False)
x = 0.0
height = 0.0
for path, width_um in pairs:
    image = lay.Image(path)
    scale = width_um / image.width()
    image.trans = db.DCplxTrans(scale, 0, False, x, 0)
    view.insert_image(image)
    x += width_um + 100.0
    height = max(height, image.height() * scale)
view.zoom_box(db.DBox(-20, -20, x - 80, height + 20))
view.save_image(output, 1200, round(1200 * (height + 40) / (x - 60)))
print(f"{len(pairs)} pictures side by side in {output}")
