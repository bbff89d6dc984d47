import os
import subprocess
import sys

import klayout.db as db


def settings(*names):
    script = "source flow/settings.tcl\n" + "".join(f"puts [join ${name}]\n" for name in names)
    out = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True).stdout
    return out.splitlines()


def main(def_path, gds_path):
    design, platform, tech_lef, cell_lef, macro_lefs, macro_masters = settings(
        "design", "platform", "tech_lef", "cell_lef", "macro_lefs", "macro_masters")
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    cell_gds = [os.path.join(kit, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds")]
    macro_gds = [os.path.join(kit, "sg13g2_sram", "gds", f"{master}.gds") for master in macro_masters.split()]
    for path in [def_path, tech_lef, cell_lef, *macro_lefs.split(), *cell_gds, *macro_gds]:
        if not os.path.isfile(path):
            sys.exit(f"missing {path}")

    # every LEF named here with an absolute path, since the reader would look for them beside the DEF
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = os.path.join(platform, "sg13g2.map")
    config.read_lef_with_def = False
    config.lef_files = [tech_lef, cell_lef, *macro_lefs.split()]
    config.macro_resolution_mode = 0
    config.macro_layout_files = cell_gds + macro_gds
    config.dbu = 0.001
    layout = db.Layout()
    layout.read(def_path, options)

    top = layout.cell(design)
    if top is None:
        sys.exit(f"{def_path} holds no cell {design}")
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            layout.prune_cell(cell.cell_index(), -1)

    # every placed master must come with its drawn layout, not only its abstract
    empty = sorted({layout.cell(child).name for child in top.each_child_cell()
                    if layout.cell(child).bbox().empty()})
    hollow = [name for name in empty if not name.startswith("sg13g2_fill")]
    if hollow:
        sys.exit(f"cells without layout: {' '.join(hollow[:10])}")

    layout.write(gds_path)
    print(f"{gds_path}: {sum(1 for _ in top.each_inst())} instances, "
          f"{len(list(top.each_child_cell()))} masters, {layout.cells()} cells")


if __name__ == "__main__":
    main(*sys.argv[1:3])
