# ------------------------------------------------------------------
# eco_picture.py  Picture of an ECO's cells on the layout
# ------------------------------------------------------------------
# Usage: python3 eco_picture.py DEF OUT.png PREFIX LEF..
# The cells whose names start with PREFIX are drawn in red, each with a
# ring so that a single cell shows at this scale, over the other cells in
# grey and the macros with their names.

import re
import sys

import klayout.db as db
import klayout.lay as lay

def_path, png_path, prefix, lef_paths = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]

# ------------------------------------------------------------------
# Cell sizes
# ------------------------------------------------------------------
sizes = {}
for path in lef_paths:
    name = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))

# ------------------------------------------------------------------
# Placed components
# ------------------------------------------------------------------
with open(def_path) as def_file:
    text = def_file.read()
dbu_def = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(v) / dbu_def for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
placed = re.compile(r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)[^;]*;", re.S)

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
colors = {"cell": "#4a4a4a", "macro": "#bdbdbd", "eco": "#ff2a2a", "ring": "#ffd400", "die": "#ffffff",
          "label": "#000000", "eco_label": "#ffd400"}
layers = {name: layout.layer(index + 1, 0) for index, name in enumerate(colors)}

macros = []
eco_cells = []
for match in placed.finditer(section):
    instance, master, x, y, orient = match.groups()
    if master not in sizes or re.match(r"^(FILLER|DECAP|TAPCELL)", master):
        continue
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    x0, y0 = int(x) / dbu_def, int(y) / dbu_def
    box = db.DBox(x0, y0, x0 + width, y0 + height)
    name = instance.replace("\\", "")
    if master.startswith("fake"):
        macros.append((name, box))
        top.shapes(layers["macro"]).insert(box)
    elif name.startswith(prefix):
        eco_cells.append((name, box))
    else:
        top.shapes(layers["cell"]).insert(box)

if not eco_cells:
    sys.exit(f"eco_picture: no cell named {prefix}* in {def_path}")

# ------------------------------------------------------------------
# ECO cells, macros and die
# ------------------------------------------------------------------
generator = db.TextGenerator.default_generator()


def label(string, x, y, height, layer):
    region = generator.text(string, layout.dbu, height)
    box = region.bbox()
    region.move(int(x / layout.dbu) - box.left, int(y / layout.dbu) - box.center().y)
    top.shapes(layer).insert(region)


for name, box in eco_cells:
    top.shapes(layers["eco"]).insert(box.enlarged(0.3, 0.3))
    ring = box.enlarged(1.6, 1.6)
    top.shapes(layers["ring"]).insert(db.DPath([ring.p1, db.DPoint(ring.right, ring.bottom), ring.p2,
                                                db.DPoint(ring.left, ring.top), ring.p1], 0.4))

for name, box in macros:
    label(name.split(".")[-2].replace("u_", ""), box.left + 1.0, box.center().y, 2.5, layers["label"])

top.shapes(layers["die"]).insert(db.DPath([db.DPoint(die[0], die[1]), db.DPoint(die[2], die[1]),
                                           db.DPoint(die[2], die[3]), db.DPoint(die[0], die[3]),
                                           db.DPoint(die[0], die[1])], 0.6))
label(f"{len(eco_cells)} cells of {prefix}*", die[0] + 2.0, die[1] - 4.0, 3.5, layers["eco_label"])

# ------------------------------------------------------------------
# Render
# ------------------------------------------------------------------
view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
index = view.create_layout(False)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell_name = "picture"
for name, layer in layers.items():
    node = lay.LayerPropertiesNode()
    info = layout.get_info(layer)
    node.source = f"{info.layer}/{info.datatype}@1"
    node.fill_color = int(colors[name][1:], 16)
    node.frame_color = int(colors[name][1:], 16)
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
view.max_hier()
frame = db.DBox(die[0] - 2.0, die[1] - 7.0, die[2] + 2.0, die[3] + 2.0)
view.zoom_box(frame)
pixels_per_um = 4.0
width = int(frame.width() * pixels_per_um)
height = int(frame.height() * pixels_per_um)
view.save_image(png_path, width, height)
print(f"picture: {len(eco_cells)} cells of {prefix}* marked, {width} x {height} pixels, written to {png_path}")
