import argparse
import fnmatch
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="the platform's KLayout technology (.lyt)")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then the cells")
    parser.add_argument("--gds", action="append", default=[], help="layouts of the cells and blocks")
    parser.add_argument("--empty", default="", help="cells that may have no layout, as a glob")
    parser.add_argument("--pin-datatype", type=int, required=True, help="the layer map's datatype for pins")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # The technology's own LEF list counts from its base path, so the LEFs are named here in full.
    tech = db.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = args.lef
    lefdef.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"the DEF holds no cell {args.top}")

    # CELL LAYOUTS
    # Each cell that the DEF placed gets the shapes of its GDS in place of the LEF view, and stays an instance.
    # The via cells that the DEF reader made are no library cells and keep their shapes.
    in_libraries = set()
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        in_libraries |= {cell.name for cell in library.each_cell()}
    macros = set()
    for path in args.lef:
        with open(path) as lef:
            macros |= {line.split()[1] for line in lef if line.startswith("MACRO ")}
    placed = {layout.cell(index).name for index in top.each_child_cell()}
    missing = sorted(name for name in placed & macros - in_libraries if not fnmatch.fnmatchcase(name, args.empty))
    if missing:
        sys.exit(f"no layout for {len(missing)} placed cells, such as {', '.join(missing[:5])}")
    for name in placed & macros:
        layout.cell(name).clear()
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for path in args.gds:
        layout.read(path, merge)

    # Cells that came only with the GDS libraries and are not placed are dropped.
    keep = {top.cell_index()} | set(top.called_cells())
    for cell in list(layout.each_cell()):
        if cell.cell_index() not in keep:
            layout.delete_cell(cell.cell_index())

    # PINS
    # The pins come on the pin datatype alone. They are copied onto the drawn datatype of their layer, so that
    # a wire that ends on a pin of this block at the next level meets drawn metal.
    pin_datatype = args.pin_datatype
    copies = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype != pin_datatype:
            continue
        drawn = layout.layer(info.layer, 0)
        for shape in top.shapes(index).each():
            if shape.is_box() or shape.is_polygon() or shape.is_path():
                top.shapes(drawn).insert(shape)
                copies += 1

    layout.write(args.out)
    print(f"wrote {args.out}: {len(keep)} cells, {copies} pin shapes copied to the drawn datatype")


if __name__ == "__main__":
    main()
