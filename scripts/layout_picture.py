# ------------------------------------------------------------------
# layout_picture.py  Small picture of macros and regions from a DEF
# ------------------------------------------------------------------
# Usage: python3 layout_picture.py DEF OUT.png LEF..
# Cells keep only their registers' names after flat synthesis, so the
# regions are drawn from the registers, by the unit that owns them, over
# the other cells in grey.

import re
import sys

import klayout.db as db
import klayout.lay as lay

def_path, png_path, lef_paths = sys.argv[1], sys.argv[2], sys.argv[3:]

# Units by register name, as the specification's region table groups them
units = [
    ("sample",   "#ff9f1c", r"^(u_canceller|u_tap_out|u_smp|tap_code|canc_iq|rx_iq|txref_iq)"),
    ("capture",  "#e71d36", r"^(u_capture|u_core\.cap_)"),
    ("lanes",    "#2ec4b6", r"^(u_core\.g_lane|u_core\.u_measure|u_core\.(resp|window|bank))"),
    ("solver",   "#9b5de5", r"^(u_core\.u_solver|u_core\.(power|cross|spec))"),
    ("apb",      "#3a86ff", r"^(u_bridge|u_core\.u_regs|apb_)"),
]
other_color = "#3c3c3c"
macro_color = "#d9d9d9"

# ------------------------------------------------------------------
# Sizes of the kit's cells and macros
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
# Die and placed components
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
layers = {}
for index, (name, color, _) in enumerate(units + [("other", other_color, None), ("macro", macro_color, None),
                                                  ("die", "#ffffff", None), ("label", "#000000", None),
                                                  ("region_label", "#ffffff", None)]):
    layers[name] = (layout.layer(index + 1, 0), color)
patterns = [(name, re.compile(pattern)) for name, _, pattern in units]

macros = []
for match in placed.finditer(section):
    instance, master, x, y, orient = match.groups()
    if master not in sizes:
        continue
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    x0, y0 = int(x) / dbu_def, int(y) / dbu_def
    box = db.DBox(x0, y0, x0 + width, y0 + height)
    name = instance.replace("\\", "")
    if master.startswith("fake"):
        macros.append((name, box))
        continue
    if re.match(r"^(FILLER|DECAP|TAPCELL)", master):
        continue
    unit = next((unit for unit, pattern in patterns if pattern.match(name)), "other")
    top.shapes(layers[unit][0]).insert(box)

# ------------------------------------------------------------------
# Macros with their names, regions with theirs
# ------------------------------------------------------------------
generator = db.TextGenerator.default_generator()


def label(string, x, y, height, width, layer, rotate=False):
    region = generator.text(string, layout.dbu, height)
    if rotate:
        region.transform(db.ICplxTrans(1.0, 90, False, 0, 0))
    box = region.bbox()
    across = box.width() if not rotate else box.height()
    if across * layout.dbu > width:
        region = region.transformed(db.ICplxTrans(width / (across * layout.dbu)))
        box = region.bbox()
    region.move(int(x / layout.dbu) - box.center().x, int(y / layout.dbu) - box.center().y)
    top.shapes(layer).insert(region)


for name, box in macros:
    top.shapes(layers["macro"][0]).insert(box)
    short = name.split(".")[-2].replace("u_", "")
    rotate = box.height() > 1.5 * box.width()
    along = box.height() if rotate else box.width()
    label(short, box.center().x, box.center().y, 3.0, 0.85 * along, layers["label"][0], rotate)

die_box = db.DBox(*die)
top.shapes(layers["die"][0]).insert(db.DPath([db.DPoint(die[0], die[1]), db.DPoint(die[2], die[1]),
                                              db.DPoint(die[2], die[3]), db.DPoint(die[0], die[3]),
                                              db.DPoint(die[0], die[1])], 0.6))

# Legend under the die, one swatch a unit
legend_y = die[1] - 6.0
step = (die[2] - die[0]) / len(units)
for index, (name, _, _) in enumerate(units):
    x = die[0] + step * index + 4.0
    top.shapes(layers[name][0]).insert(db.DBox(x, legend_y - 2.0, x + 4.0, legend_y + 2.0))
    label(name, x + 6.0 + 2.5 * len(name) / 2, legend_y, 4.0, step - 10.0, layers["region_label"][0])

# ------------------------------------------------------------------
# Render
# ------------------------------------------------------------------
view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.create_layout(False)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell_name = "picture"
for name, (layer, color) in layers.items():
    node = lay.LayerPropertiesNode()
    info = layout.get_info(layer)
    node.source = f"{info.layer}/{info.datatype}@1"
    node.fill_color = int(color[1:], 16)
    node.frame_color = int(color[1:], 16)
    node.dither_pattern = 0
    node.width = 0 if name in ("die",) else 1
    view.insert_layer(view.end_layers(), node)
view.max_hier()
margin = 2.0
frame = db.DBox(die[0] - margin, legend_y - 4.0, die[2] + margin, die[3] + margin)
view.zoom_box(frame)
pixels_per_um = 4.0
width = int(frame.width() * pixels_per_um)
height = int(frame.height() * pixels_per_um)
view.save_image(png_path, width, height)
print(f"picture: {len(macros)} macros, {width} x {height} pixels, written to {png_path}")
