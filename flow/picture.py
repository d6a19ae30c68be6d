import glob
import os
import re

import klayout.db as db
import klayout.lay as lay

# Called as: klayout -b -r flow/picture.py -rd def_file=FILE -rd png_file=FILE
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

# CELL SIZES FROM THE LEFS
sizes = {}
for path in glob.glob(os.path.join(platform, "lef", "*.lef")) + os.environ.get("EXTRA_LEFS", "").split():
    if not os.path.isfile(path):
        continue
    for chunk in open(path).read().split("\nMACRO ")[1:]:
        size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", chunk)
        if size:
            sizes[chunk.split()[0]] = (float(size.group(1)), float(size.group(2)))

# PLACEMENT FROM THE DEF
text = open(def_file).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
components = re.search(r"COMPONENTS \d+ ;(.*?)END COMPONENTS", text, re.S).group(1)
placed = re.findall(r"- (\S+) (\S+)\s+.*?\+ (?:PLACED|FIXED|FIRM) \( (\S+) (\S+) \) (\S+)", components)
blockages = re.search(r"BLOCKAGES \d+ ;(.*?)END BLOCKAGES", text, re.S)
blockages = blockages.group(1) if blockages else ""
pins = re.search(r"PINS \d+ ;(.*?)END PINS", text, re.S).group(1)

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {
    "die": layout.layer(1, 0), "cell": layout.layer(2, 0), "flop": layout.layer(3, 0),
    "macro": layout.layer(4, 0), "blockage": layout.layer(5, 0), "pin": layout.layer(6, 0),
}


def box(x1, y1, x2, y2):
    return db.DBox(x1, y1, x2, y2)


top.shapes(layers["die"]).insert(box(*die))
for name, master, x, y, orient in placed:
    width, height = sizes.get(master, (0.0, 0.0))
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = float(x) / units, float(y) / units
    kind = "macro" if width > 5 else "flop" if master.startswith("SDF") else "cell"
    top.shapes(layers[kind]).insert(box(x, y, x + width, y + height))
for x1, y1, x2, y2 in re.findall(r"RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)", blockages):
    top.shapes(layers["blockage"]).insert(box(*(float(v) / units for v in (x1, y1, x2, y2))))
for x, y in re.findall(r"PLACED \( (\S+) (\S+) \)", pins):
    x, y = float(x) / units, float(y) / units
    top.shapes(layers["pin"]).insert(box(x - 0.4, y - 0.4, x + 0.4, y + 0.4))

# DRAWING
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.show_layout(layout, False)
view.clear_layers()
styles = [
    ("die", "#000000", 1, 1), ("cell", "#9a9a9a", 0, 0), ("flop", "#2a7a2a", 0, 0),
    ("macro", "#3050c0", 2, 2), ("blockage", "#e08020", 1, 5), ("pin", "#d01010", 0, 0),
]
for key, color, width, pattern in styles:
    props = lay.LayerPropertiesNode()
    info = layout.get_info(layers[key])
    props.source = f"{info.layer}/{info.datatype}@1"
    props.frame_color = int(color[1:], 16)
    props.fill_color = int(color[1:], 16)
    props.width = width
    props.dither_pattern = pattern
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 1600, int(1600 * (die[3] - die[1]) / (die[2] - die[0])) + 40)
print(f"PICTURE {png_file}")
