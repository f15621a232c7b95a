# ===========================================================================
# picture.py : picture of a placed DEF, drawn by KLayout
# ===========================================================================

import os
import re
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

# ---------------------------------------------------------------------------
# Sizes and placements
# ---------------------------------------------------------------------------

sizes = {}
blocks = set()
for path in os.environ["PICTURE_LEFS"].split():
    name = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            name = words[1]
        elif name and words[:2] == ["CLASS", "BLOCK"]:
            blocks.add(name)
        elif name and len(words) >= 4 and words[0] == "SIZE":
            sizes[name] = (float(words[1]), float(words[3]))

text = Path(os.environ["PICTURE_DEF"]).read_text()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
placed = re.findall(r"-\s+\S+\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", section, re.S)
pins = re.findall(r"(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1))

# ---------------------------------------------------------------------------
# Drawing
# ---------------------------------------------------------------------------

layout = db.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell("pwe")
layers = {name: layout.layer(number, 0) for number, name in enumerate(("die", "cell", "macro", "pin"))}
top.shapes(layers["die"]).insert(db.Box(*die))
pin_size = int(1.0 * units)
for master, x, y, orientation in placed:
    if master not in sizes or master.startswith(("TAPCELL", "FILLER", "DECAP")):
        continue
    width, height = (round(value * units) for value in sizes[master])
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = db.Box(int(x), int(y), int(x) + width, int(y) + height)
    top.shapes(layers["macro" if master in blocks else "cell"]).insert(box)
for x, y in pins:
    top.shapes(layers["pin"]).insert(db.Box(int(x) - pin_size, int(y) - pin_size, int(x) + pin_size, int(y) + pin_size))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
for name, fill, frame, pattern in (("die", 0xffffff, 0x000000, 1), ("cell", 0x9aa7b5, 0x9aa7b5, 0),
                                   ("macro", 0x2f6fb5, 0x123a66, 0), ("pin", 0xd02020, 0xd02020, 0)):
    props = lay.LayerPropertiesNode()
    props.source = f"{list(layers).index(name)}/0@1"
    props.fill_color = fill
    props.frame_color = frame
    props.dither_pattern = pattern
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
view.save_image(os.environ["PICTURE_PNG"], 1500, 1000)
