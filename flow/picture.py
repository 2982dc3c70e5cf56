# Layout picture from a DEF: macros, keep-out, pins and cells coloured by unit, drawn by KLayout.
import os
import re

import klayout.db as db
import klayout.lay as lay

UNITS = ["u_edge", "u_ramp", "u_moment", "u_update", "u_limit", "u_cfg"]
COLOURS = {"u_edge": 0xd62728, "u_ramp": 0xff7f0e, "u_moment": 0x2ca02c, "u_update": 0x1f77b4,
           "u_limit": 0x9467bd, "u_cfg": 0x8c564b, "other": 0xb0b0b0, "macro": 0xe8c060,
           "keepout": 0x506070, "die": 0x000000, "pin": 0x00a0a0}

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

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {name: layout.layer(index + 1, 0) for index, name in enumerate(COLOURS)}

def add_box(layer, x0, y0, x1, y1):
    top.shapes(layers[layer]).insert(db.DBox(x0, y0, x1, y1))

frame = 3.0
add_box("die", die[0], die[1], die[2], die[1] + frame)
add_box("die", die[0], die[3] - frame, die[2], die[3])
add_box("die", die[0], die[1], die[0] + frame, die[3])
add_box("die", die[2] - frame, die[1], die[2], die[3])
for name, master, x, y, orient in placed:
    if master not in sizes:
        continue
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    x0 = float(x) / units
    y0 = float(y) / units
    if master.startswith("RM_IHPSG13"):
        add_box("macro", x0, y0, x0 + width, y0 + height)
        continue
    if master.startswith(("sg13g2_fill", "sg13g2_decap")):
        continue
    unit = next((u for u in UNITS if name.startswith(u + ".")), "other")
    add_box(unit, x0, y0, x0 + width, y0 + height)

blockages = text[text.index("\nBLOCKAGES"):text.index("END BLOCKAGES")] if "\nBLOCKAGES" in text else ""
for match in re.finditer(r"PLACEMENT[^;]*?RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)", blockages):
    x0, y0, x1, y1 = (float(v) / units for v in match.groups())
    add_box("keepout", x0, y0, x1, y1)
pins = text[text.index("\nPINS"):text.index("END PINS")]
for match in re.finditer(r"PLACED \( (\S+) (\S+) \)", pins):
    x, y = (float(v) / units for v in match.groups())
    add_box("pin", x - 4, y - 4, x + 4, y + 4)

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
