#!/usr/bin/env python3
# ------------------------------------------------------------------
# mask_moved_cell.py  GDS copies with one cell moved or wire removed
# ------------------------------------------------------------------

import argparse
import re
import sys

import klayout.db as db

SITE_UM      = 0.054
BOUNDARY     = (100, 0)
M3           = (30, 0)
DEFAULT_CELL = re.compile(r"^INVx\w+_ASAP7_75t_R$")


def stop(message):
    print(f"mask_moved_cell: {message}", file=sys.stderr)
    sys.exit(1)


def layer(layout, key):
    index = layout.find_layer(*key)
    if index is None:
        stop(f"the layout has no layer {key[0]}/{key[1]}")
    return index


def def_component(path, name):
    text = open(path).read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    found = re.search(r"^\s*-\s+" + re.escape(name) + r"\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                      text, re.M)
    if units is None or found is None:
        stop(f"no placed component {name} in {path}")
    scale = float(units[1])
    return found[1], int(found[2]) / scale, int(found[3]) / scale


def outline(layout, instance):
    return instance.cell.bbox_per_layer(layer(layout, BOUNDARY)).transformed(instance.trans)


# ------------------------------------------------------------------
# Moved cell
# ------------------------------------------------------------------
def move_cell(layout, top, name, def_path):
    if name:
        master, x, y = def_component(def_path, name)
        corner = db.Point(round(x / layout.dbu), round(y / layout.dbu))
        chosen = [instance for instance in top.each_inst()
                  if instance.cell.name == master and outline(layout, instance).p1 == corner]
    else:
        chosen = [instance for instance in top.each_inst() if DEFAULT_CELL.match(instance.cell.name)][:1]
    if len(chosen) != 1:
        stop(f"{len(chosen)} instances match {name or 'an RVT inverter'}")
    instance = chosen[0]

    step = round(SITE_UM / layout.dbu)
    if abs(step * layout.dbu - SITE_UM) > 1e-9:
        stop(f"one site is not a whole number of database units ({layout.dbu:g} um)")
    before = outline(layout, instance)
    instance.transform(db.Trans(db.Vector(step, 0)))
    after = outline(layout, instance)
    if after != before.moved(step, 0):
        stop("the instance did not move")
    label = f"{name} ({instance.cell.name})" if name else instance.cell.name
    print(f"mask_moved_cell: {label} moved from "
          f"({before.left * layout.dbu:.3f}, {before.bottom * layout.dbu:.3f}) by {SITE_UM} um to the right")


# ------------------------------------------------------------------
# Metal-only copy
# ------------------------------------------------------------------
# A wire can lie wholly under other M3 shapes (via landings, overlapping
# segments), and removing it would change no mask. The first wire of the top
# cell of which at least half lies under no other M3 shape is removed.
def remove_wire(layout, top):
    index = layer(layout, M3)
    for shape in top.shapes(index).each():
        if not (shape.is_box() or shape.is_path() or shape.is_polygon()):
            continue
        others = db.Region()
        search = top.begin_shapes_rec_touching(index, shape.bbox())
        while not search.at_end():
            if not (search.cell_index() == top.cell_index() and search.shape() == shape):
                others.insert(search.shape().polygon.transformed(search.trans()))
            search.next()
        uncovered = db.Region(shape.polygon) - others
        if 2 * uncovered.area() >= shape.polygon.area():
            box = shape.bbox()
            shape.delete()
            print(f"mask_moved_cell: M3 shape at ({box.left * layout.dbu:.3f}, {box.bottom * layout.dbu:.3f}) "
                  f"to ({box.right * layout.dbu:.3f}, {box.top * layout.dbu:.3f}) removed, "
                  f"{uncovered.area() * layout.dbu * layout.dbu:.6f} um2 uncovered")
            return
    stop("every M3 wire of the top cell lies under other M3 shapes")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("out")
    parser.add_argument("--top", required=True)
    parser.add_argument("--instance", help="component name in the DEF; the first RVT inverter if none")
    parser.add_argument("--def", dest="def_path", help="DEF that places the named component")
    parser.add_argument("--metal-only", action="store_true", help="remove one M3 wire instead of moving a cell")
    args = parser.parse_args()
    if args.instance and not args.def_path:
        stop("a named instance needs the DEF that places it")

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        stop(f"{args.gds} has no cell {args.top}")

    if args.metal_only:
        remove_wire(layout, top)
    else:
        move_cell(layout, top, args.instance, args.def_path)

    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.write_context_info = False
    top.write(args.out, options)


if __name__ == "__main__":
    main()
