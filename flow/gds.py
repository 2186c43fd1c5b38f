#!/usr/bin/env python3
"""GDS merge and picture of secoc_cmac"""

import argparse
import sys
import time

import klayout.db as db

# Metal layers of the kit: drawing datatype 0, pin datatype 2
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}
DRAWING = 0
PIN = 2
VIA_PREFIX = "via_"


def parse_args():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the kit's cell and SRAM layouts.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then cells and macros")
    parser.add_argument("--gds", action="append", required=True, help="layouts of the cells and macros")
    parser.add_argument("--map", required=True, help="the platform's layer map")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--png", help="picture of the merged layout")
    parser.add_argument("--layer-properties", help="KLayout layer properties for the picture")
    return parser.parse_args()


def read_design(args):
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = args.lef
    config.map_file = args.map
    config.dbu = 0.001
    config.read_lef_with_def = False
    config.macro_layout_files = args.gds
    config.macro_resolution_mode = 0
    config.produce_cell_outlines = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    config.via_cellname_prefix = VIA_PREFIX
    layout = db.Layout()
    layout.read(args.def_file, options)
    return layout


def cell_names(paths):
    names = set()
    for path in paths:
        library = db.Layout()
        library.read(path)
        names.update(cell.name for cell in library.each_cell())
    return names


def main():
    args = parse_args()
    started = time.time()
    print(f"gds: reading {args.def_file}")
    layout = read_design(args)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: no cell {args.top} in {args.def_file}")

    # Check that every placed cell came from a layout, not from its LEF
    drawn = cell_names(args.gds)
    abstract = sorted({layout.cell(index).name for index in top.each_child_cell()
                       if not layout.cell(index).name.startswith(VIA_PREFIX)} - drawn)
    if abstract:
        sys.exit(f"gds: {len(abstract)} placed cells have no layout in the given GDS files: {', '.join(abstract[:10])}")

    # Drop the library cells that the design does not use
    keep = set(top.called_cells()) | {top.cell_index()}
    for index in [cell.cell_index() for cell in layout.each_cell() if cell.cell_index() not in keep]:
        if layout.is_valid_cell_index(index):
            layout.delete_cell(index)

    # Put each pin shape on its metal too
    # The kit's pin rule wants every pin (datatype 2) inside drawn metal
    # (datatype 0). The map writes DEF pins to both, and this makes sure.
    added = 0
    for name, number in METALS.items():
        pin_layer = layout.find_layer(number, PIN)
        if pin_layer is None:
            continue
        drawing_layer = layout.layer(number, DRAWING)
        pins = db.Region(top.begin_shapes_rec(pin_layer))
        metal = db.Region(top.begin_shapes_rec(drawing_layer))
        bare = pins - metal
        if not bare.is_empty():
            top.shapes(drawing_layer).insert(bare)
            added += bare.count()
            print(f"gds: {name}: {bare.count()} pin shapes had no metal below, added on datatype {DRAWING}")
    print(f"gds: pin shapes given metal: {added}")

    layout.write(args.out)
    print(f"gds: wrote {args.out}, {len(keep)} cells, in {time.time() - started:.0f} s")

    if args.png:
        draw(args.out, args.png, args.layer_properties)


def draw(gds, png, layer_properties):
    import klayout.lay as lay
    view = lay.LayoutView()
    view.load_layout(gds, False)
    if layer_properties:
        view.load_layer_props(layer_properties)
    view.max_hier()
    view.zoom_fit()
    view.save_image(png, 2400, 1300)
    print(f"gds: wrote {png}")


if __name__ == "__main__":
    main()
