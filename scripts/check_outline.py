"""Shapes of a block's LEF view or DEF layout that lie outside its outline."""

import argparse
import sys

import klayout.db as db

OUTLINE = "OUTLINE"


def read_layout(path, lefs):
    config = db.LEFDEFReaderConfiguration()
    config.produce_cell_outlines = True
    config.cell_outline_layer = OUTLINE
    config.lef_files = lefs
    options = db.LoadLayoutOptions()
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(path, options)
    return layout


def check_cell(layout, cell, examples):
    # The outline is the macro's SIZE in a LEF and the DIEAREA in a DEF, each
    # drawn in the cell itself; instances carry outlines of their own.
    outline_index = layout.find_layer(db.LayerInfo(OUTLINE))
    if outline_index is None:
        raise RuntimeError(f"{cell.name}: no outline layer read")
    outline = db.Region(cell.shapes(outline_index))
    if outline.is_empty():
        raise RuntimeError(f"{cell.name}: no outline")
    outline.merge()
    box = outline.bbox()
    print(f"{cell.name}: outline {box.left * layout.dbu:.3f} {box.bottom * layout.dbu:.3f} "
          f"{box.right * layout.dbu:.3f} {box.top * layout.dbu:.3f} um")

    outside_total = 0
    layers = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if index == outline_index or info.name == OUTLINE:
            continue
        shapes_in = cell.begin_shapes_rec(index)
        shapes_in.shape_flags = db.Shapes.SBoxes | db.Shapes.SPolygons | db.Shapes.SPaths
        shapes = db.Region(shapes_in)
        if shapes.is_empty():
            continue
        layers += 1
        outside = shapes - outline
        if outside.is_empty():
            continue
        outside.merge()
        outside_total += outside.count()
        worst = 0
        for polygon in outside.each():
            bbox = polygon.bbox()
            worst = max(worst, box.bottom - bbox.bottom, bbox.top - box.top,
                        box.left - bbox.left, bbox.right - box.right)
        print(f"OUTSIDE {cell.name} {info.name or info}: {outside.count()} shapes, "
              f"up to {worst * layout.dbu * 1000:.0f} nm past the outline")
        for polygon in list(outside.each())[:examples]:
            bbox = polygon.bbox()
            print(f"  {bbox.left * layout.dbu:.3f} {bbox.bottom * layout.dbu:.3f} "
                  f"{bbox.right * layout.dbu:.3f} {bbox.top * layout.dbu:.3f}")
    if layers == 0:
        raise RuntimeError(f"{cell.name}: no shapes read")
    print(f"{cell.name}: {layers} layers read, {outside_total} shapes outside the outline")
    return outside_total


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="LEF view or DEF layout of the block")
    parser.add_argument("--lef", action="append", default=[],
                        help="technology and cell LEF for a DEF, in order")
    parser.add_argument("--examples", type=int, default=5)
    args = parser.parse_args()

    try:
        layout = read_layout(args.layout, args.lef)
        tops = layout.top_cells()
        if not tops:
            raise RuntimeError("no cell read")
        outside = sum(check_cell(layout, cell, args.examples) for cell in tops)
    except Exception as error:
        print(f"OUTLINE FAIL {args.layout}: {error}")
        return 2
    if outside:
        print(f"OUTLINE FAIL {args.layout}: {outside} shapes outside the outline")
        return 1
    print(f"OUTLINE PASS {args.layout}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
