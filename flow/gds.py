# ------------------------------------------------------------------
# gds.py  Stream a routed DEF with the kit's cell layouts
# ------------------------------------------------------------------
# Run as: klayout -zz -rd def=DEF -rd out=GDS -rd top=NAME -rd tech=LYT
#         -rd lefs="LEF.." -rd cells="GDS.." -rd empty=REGEXP -r gds.py

import re
import sys

import klayout.db as db

names = dict(globals())
technology = db.Technology()
technology.load(names["tech"])
options = technology.load_layout_options
config = options.lefdef_config

# The technology file names its LEFs relative to the DEF's folder, which
# drops every signal via of a DEF streamed from elsewhere, with a warning
# alone. The LEFs are given here by full path instead.
config.read_lef_with_def = False
config.lef_files = names["lefs"].split()
config.macro_resolution_mode = 1

# The kit draws its cells on a 0.25 nm grid, which the layout keeps.
library = db.Layout()
for path in names["cells"].split():
    library.read(path)
config.dbu = library.dbu

layout = db.Layout()
layout.read(names["def"], options)
top = layout.cell(names["top"])
if top is None:
    print(f"gds: no cell {names['top']} in {names['def']}")
    sys.exit(1)

# Cells: each placed cell of the kit takes its layout from the kit's files
# in place of the LEF abstract that the DEF reader drew. The macros have no
# layout and stay empty. Via cells stay as the DEF reader made them.
empty = re.compile(names["empty"])
masters = 0
missing = []
for index in list(top.each_child_cell()):
    cell = layout.cell(index)
    source = library.cell(cell.name)
    if source is not None:
        cell.clear()
        cell.copy_tree(source)
        masters += 1
    elif empty.match(cell.name):
        cell.clear()
        masters += 1
    elif "_ASAP7_75t_" in cell.name:
        missing.append(cell.name)
if missing:
    print(f"gds: {len(missing)} cells have no layout, such as {missing[0]}")
    sys.exit(1)

# Nothing but the block's own cell tree is written.
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.delete()

save = db.SaveLayoutOptions()
save.format = "GDS2"
save.write_context_info = False
top.write(names["out"], save)
print(f"gds: {masters} cells laid, written to {names['out']}")
