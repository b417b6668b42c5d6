"""usage: gds.py FINAL.def OUT.gds

Streams the routed DEF with the platform's KLayout layer map and merges the
standard cells' GDS, each cell kept as an instance of its own layout. The
macros, which have a LEF of their own in the platform, have no GDS and stay
empty cells.
"""

import glob
import os
import sys

import klayout.db as db


def platform_dir():
    return os.environ.get("PLATFORM_DIR") or os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")


def def_masters(def_path):
    design = os.path.splitext(os.path.basename(def_path))[0]
    masters = set()
    section = False
    with open(def_path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[0] == "DESIGN":
                design = words[1]
            elif words[0] == "COMPONENTS":
                section = True
            elif words[:2] == ["END", "COMPONENTS"]:
                break
            elif section and words[0] == "-" and len(words) >= 3:
                masters.add(words[2])
    return design, masters


def main(def_path, gds_path):
    platform = platform_dir()
    design, masters = def_masters(def_path)
    macros = sorted(name for name in masters if os.path.isfile(os.path.join(platform, "lef", name + ".lef")))

    technology = db.Technology()
    technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    # The technology file names its LEF relative to its own folder, which the
    # reader would take from the DEF's; every LEF is named here in full.
    lefdef.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + sorted(
        glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_[LRS]*_1x_220121a.lef"))
    ) + [os.path.join(platform, "lef", name + ".lef") for name in macros]
    lefdef.read_lef_with_def = False
    options.lefdef_config = lefdef

    layout = db.Layout()
    layout.read(def_path, options)
    top = layout.cell(design)
    if top is None:
        sys.exit(f"no cell {design} in {def_path}")

    # cell outlines from LEF are dropped, so that each cell takes its GDS
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_[LRS]*_220121a.gds"))):
        if "SRAM" not in path:
            layout.read(path)

    merged = db.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(design).copy_tree(top)

    errors = 0
    for cell in merged.each_cell():
        if cell.is_empty() and cell.name not in macros:
            print(f"cell {cell.name} has no layout")
            errors += 1
        if cell.name != design and cell.parent_cells() == 0:
            print(f"cell {cell.name} is placed nowhere")
            errors += 1
    if errors:
        sys.exit(f"{errors} faults, no GDS written")

    merged.write(gds_path)
    print(f"wrote {gds_path}: {sum(1 for _ in merged.each_cell())} cells, top {design}")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
