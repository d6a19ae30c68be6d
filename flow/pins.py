import fnmatch
import os
import re
import sys

from openroad import Design, Tech


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def base_name(name):
    return re.sub(r"\[\d+\]$", "", name)


level = os.environ["LEVEL"]
build = os.environ["BUILD_DIR"]
flow_dir = os.path.dirname(os.path.abspath(__file__))

tech = Tech()
design = Design(tech)
design.readDb(f"{build}/2_2_macros.odb")
design.evalTclString(f"source {flow_dir}/levels/{level}.tcl")
design.evalTclString("suppress_message PPL 70")


def setting(name):
    return design.evalTclString(f"set {name}")


def setting_list(name):
    if design.evalTclString(f"info exists {name}") != "1":
        return []
    text = design.evalTclString(f"join ${name} \\n")
    return text.split("\n") if text else []


block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()

# EDGE AND ORDER OF EACH PORT
edge_rules = setting_list("pin_edges")
edge_rules = list(zip(edge_rules[0::2], edge_rules[1::2]))
order = setting_list("pin_order")
center = setting_list("pin_center")
edge_layers = {
    "north": setting("pin_layer_vertical") if design.evalTclString("info exists pin_layer_vertical") == "1" else "M5",
    "south": setting("pin_layer_vertical") if design.evalTclString("info exists pin_layer_vertical") == "1" else "M5",
    "east": setting("pin_layer"),
    "west": setting("pin_layer"),
}


def first_match(name, patterns):
    for index, pattern in enumerate(patterns):
        if fnmatch.fnmatchcase(name, pattern):
            return index, pattern
    return None, None


edges = {"north": [], "south": [], "east": [], "west": []}
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    name = bterm.getName()
    base = base_name(name)
    # The last rule that matches sets the edge, so general rules go first.
    edge = None
    for pattern, side in edge_rules:
        if fnmatch.fnmatchcase(base, pattern):
            edge = side
    rank, _ = first_match(base, order)
    if edge is None or rank is None:
        print(f"PINS {name} matches no edge or order rule")
        sys.exit(1)
    edges[edge].append((rank, natural_key(name), name))

# PLACEMENT ALONG EACH EDGE
# Pins run north to south on the east and west edges and west to east on the others,
# spread evenly over the edge on the layer's own tracks.
margin = int(round(4.0 * dbu))
spans = setting_list("pin_span")
spans = {edge: [float(v) for v in span.split()] for edge, span in zip(spans[0::2], spans[1::2])}
for edge, pins in edges.items():
    if not pins:
        continue
    pins.sort()
    names = [name for _, _, name in pins]
    for name in center:
        if name in names:
            names.remove(name)
            names.insert(len(names) // 2, name)
    layer = tech.getDB().getTech().findLayer(edge_layers[edge])
    grid = block.findTrackGrid(layer)
    # A span limits the pins to a fraction of the edge, counted from its south or west end.
    start, stop = spans.get(edge, (0.0, 1.0))
    if edge in ("east", "west"):
        low = die.yMin() + max(margin, int(start * die.dy()))
        high = die.yMin() + min(die.dy() - margin, int(stop * die.dy()))
        tracks = [y for y in grid.getGridY() if low <= y <= high]
        tracks.reverse()
        size = f"0.48 {layer.getWidth() / dbu}"
    else:
        low = die.xMin() + max(margin, int(start * die.dx()))
        high = die.xMin() + min(die.dx() - margin, int(stop * die.dx()))
        tracks = [x for x in grid.getGridX() if low <= x <= high]
        size = f"{layer.getWidth() / dbu} 0.48"
    step = len(tracks) // len(names)
    if step < 2:
        print(f"PINS {len(names)} pins do not fit the {edge} edge on {layer.getName()}")
        sys.exit(1)
    print(f"PINS {edge}: {len(names)} pins on {layer.getName()}, one every {step} tracks")
    first = (len(tracks) - step * (len(names) - 1)) // 2
    for index, name in enumerate(names):
        along = tracks[first + index * step]
        if edge in ("east", "west"):
            x, y = (die.xMax() if edge == "east" else die.xMin()), along
        else:
            x, y = along, (die.yMax() if edge == "north" else die.yMin())
        design.evalTclString(
            f"place_pin -pin_name {{{name}}} -layer {layer.getName()} "
            f"-location {{{x / dbu} {y / dbu}}} -pin_size {{{size}}} -force_to_die_boundary")

unplaced = [bterm.getName() for bterm in block.getBTerms()
            if bterm.getSigType() not in ("POWER", "GROUND") and not bterm.getBPins()]
if unplaced:
    print(f"PINS {len(unplaced)} pins were not placed, first {unplaced[0]}")
    sys.exit(1)

design.writeDb(f"{build}/2_3_pins.odb")
