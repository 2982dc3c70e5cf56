# Picture of the ramp clock's distribution from a DEF, drawn by KLayout.
import os
import re

import klayout.db as db
import klayout.lay as lay

LEVELS = [("root", 0xd62728), ("trunk", 0xff7f0e), ("column", 0x1f77b4), ("tap", 0x2ca02c),
          ("gate", 0x9467bd), ("sram", 0x8c564b), ("branch", 0x17becf), ("leaf", 0xb8b8b8),
          ("pad", 0xe377c2)]
COLOURS = dict(LEVELS, macro=0xf2e2b0, keepout=0xc8d0d8, die=0x000000)
WIRES = {"clock_root_net": ("root", 5.0), "clock_trunk_net_": ("trunk", 4.0), "clock_column_net_": ("column", 2.5)}

# CELL SIZES
sizes = {}
for lef in os.environ["KIT_CELL_LEFS"].split():
    macro = None
    for line in open(lef):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            macro = words[1]
        elif macro and len(words) >= 4 and words[0] == "SIZE":
            sizes[macro] = (float(words[1]), float(words[3]))

# DEF
text = open(os.environ["PICTURE_DEF"]).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
placed = re.findall(r"- (\S+) (\S+)\s+(?:\+ SOURCE \S+\s+)?\+ (?:PLACED|FIXED) \( (\S+) (\S+) \) (\S+)", components)
if not any(name == "clock_root" for name, *_ in placed):
    raise SystemExit(f"{os.environ['PICTURE_DEF']}: no clock_root cell, so no ramp clock distribution")

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("clock")
layers = {name: layout.layer(index + 1, 0) for index, name in enumerate(COLOURS)}

def add_box(layer, x0, y0, x1, y1):
    top.shapes(layers[layer]).insert(db.DBox(x0, y0, x1, y1))

frame = 3.0
add_box("die", die[0], die[1], die[2], die[1] + frame)
add_box("die", die[0], die[3] - frame, die[2], die[3])
add_box("die", die[0], die[1], die[0] + frame, die[3])
add_box("die", die[2] - frame, die[1], die[2], die[3])
centres = {}
for name, master, x, y, orient in placed:
    if master not in sizes:
        continue
    width, height = sizes[master]
    x0 = float(x) / units
    y0 = float(y) / units
    centres[name] = (x0 + width / 2, y0 + height / 2)
    if master.startswith("RM_IHPSG13"):
        add_box("macro", x0, y0, x0 + width, y0 + height)
        continue
    match = re.match(r"clock_(root|trunk|column|tap|gate|sram|branch|leaf|pad)", name)
    if match:
        grow = {"root": 12, "trunk": 10, "column": 8, "tap": 6, "gate": 5, "sram": 6}.get(match.group(1), 0)
        add_box(match.group(1), x0 - grow, y0 - grow, x0 + width + grow, y0 + height + grow)

blockages = text[text.index("\nBLOCKAGES"):text.index("END BLOCKAGES")] if "\nBLOCKAGES" in text else ""
for match in re.finditer(r"PLACEMENT[^;]*?RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)", blockages):
    x0, y0, x1, y1 = (float(v) / units for v in match.groups())
    add_box("keepout", x0, y0, x1, y1)

# TRUNK WIRES
# Each upper net is drawn as straight lines from its driver to its loads.
nets = text[text.index("\nNETS"):text.index("END NETS")]
for match in re.finditer(r"- (clock_(?:root_net|trunk_net_\d+|column_net_\d+_\d+)) ([^+;]*)", nets):
    net, pins = match.groups()
    level, width = next(value for prefix, value in WIRES.items() if net.startswith(prefix))
    cells = re.findall(r"\( (\S+) (\S+) \)", pins)
    driver = next(cell for cell, pin in cells if pin == "X")
    for cell, pin in cells:
        if cell == driver or cell not in centres:
            continue
        path = db.DPath([db.DPoint(*centres[driver]), db.DPoint(*centres[cell])], width)
        top.shapes(layers[level]).insert(path)

# RENDER
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.show_layout(layout, False)
for name, colour in COLOURS.items():
    node = lay.LayerPropertiesNode()
    node.source = f"{list(COLOURS).index(name) + 1}/0@{index + 1}"
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
width = int(os.environ.get("PICTURE_WIDTH", "900"))
view.save_image(os.environ["PICTURE_FILE"], width, int(width * (die[3] - die[1]) / (die[2] - die[0])) + 10)
