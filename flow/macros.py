import fnmatch
import os
import re
import sys

import odb
from openroad import Design, Tech


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def snap_down(value, grid):
    return (value // grid) * grid


def add_blockage(block, x1, y1, x2, y2):
    if x2 > x1 and y2 > y1:
        odb.dbBlockage_create(block, x1, y1, x2, y2)


level = os.environ["LEVEL"]
build = os.environ["BUILD_DIR"]
flow_dir = os.path.dirname(os.path.abspath(__file__))

tech = Tech()
design = Design(tech)
design.readDb(f"{build}/2_1_floorplan.odb")
design.evalTclString(f"source {flow_dir}/levels/{level}.tcl")


def setting(name):
    return design.evalTclString(f"set {name}")


block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
site = block.getRows()[0].getSite()
site_width = site.getWidth()

macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
if not macros:
    print("MACROS none in this level")
    design.writeDb(f"{build}/2_2_macros.odb")
    sys.exit(0)

halo = int(round(float(setting("macro_halo")) * dbu))
track_grid = int(round(2.16 * dbu))  # rows (0.27) and M4 tracks (0.048) agree every 2.16 um

# Keep-outs leave four sites free at each row end beside a macro, because the end caps that the
# tap step puts there must stay on legal sites.
end_cap_room = int(round(0.216 * dbu))


def place_row():
    hold_room = int(round(float(setting("hold_buffer_room")) * dbu))
    master_name = setting("macro_master")
    row_macros = sorted((m for m in macros if m.getMaster().getName() == master_name),
                        key=lambda m: natural_key(m.getName()))
    copy_a = [m for m in row_macros if re.search(setting("macro_copy_a"), m.getName())]
    copy_b = [m for m in row_macros if re.search(setting("macro_copy_b"), m.getName())]
    per_copy = len(row_macros) // 2

    # Copies are told apart by instance name. Without a match the first half in name order is copy A.
    if len(copy_a) != per_copy or len(copy_b) != per_copy or set(copy_a) & set(copy_b):
        print(f"MACROS copy names did not match, taking name order for {len(row_macros)} macros")
        copy_a = row_macros[:per_copy]
        copy_b = row_macros[per_copy:]
    if not per_copy or len(row_macros) != 2 * per_copy or len(copy_a) != per_copy or len(copy_b) != per_copy:
        print(f"MACROS expected an even number of {master_name}, found {len(row_macros)}")
        sys.exit(1)

    # MACRO ROW
    # The row is given west to east as orientations and the gaps between them. An MY macro has
    # its pins on the east edge and an R0 macro on the west edge. Each pin edge gets a strip
    # kept free for the hold buffers of its inputs, and a pin channel is kept free of logic.
    layout = design.evalTclString("join $macro_row \\n").split("\n")
    orients = layout[0::2]
    gaps = [int(round(float(gap) * dbu)) for gap in layout[1::2]]
    order = copy_a + copy_b
    if len(orients) != len(order):
        print(f"MACROS macro_row names {len(orients)} macros, the netlist has {len(order)}")
        sys.exit(1)

    master = row_macros[0].getMaster()
    width = master.getWidth()
    height = master.getHeight()
    y = snap_down(core.yMax() - height, track_grid)
    x = core.xMin()
    boxes = []
    for inst, orient, gap in zip(order, orients, gaps + [0]):
        x = core.xMin() + snap_down(x - core.xMin(), site_width)
        inst.setOrient(orient)
        inst.setLocation(x, y)
        inst.setPlacementStatus("FIRM")
        boxes.append((x, x + width, orient))
        print(f"MACROS {inst.getName()} {orient} at {x / dbu:.3f} {y / dbu:.3f}")
        x = x + width + gap

    # KEEP-OUTS
    for west_x, east_x, orient in boxes:
        if orient == "MY":
            strip_x = east_x + halo + end_cap_room
            add_blockage(block, strip_x, y, strip_x + hold_room, y + height)
        else:
            strip_x = west_x - halo - end_cap_room
            add_blockage(block, strip_x - hold_room, y, strip_x, y + height)
    for (west_x, east_x, west_orient), (next_west, next_east, east_orient) in zip(boxes, boxes[1:]):
        channel_x1 = east_x + halo + end_cap_room + (hold_room if west_orient == "MY" else 0)
        channel_x2 = next_west - halo - end_cap_room - (hold_room if east_orient == "R0" else 0)
        add_blockage(block, channel_x1, y, channel_x2, y + height)


def place_columns():
    hold_room = int(round(float(setting("hold_buffer_room")) * dbu))
    # Macros against the west edge are mirrored so that their pins face east, into the core.
    rules = design.evalTclString("join $macro_columns \\n").split("\n")
    spacing = int(round(float(setting("macro_spacing")) * dbu))
    top = core.yMax() - int(round(float(setting("macro_north_offset")) * dbu))
    cursor = {"west": top, "east": top}
    for pattern, side in zip(rules[0::2], rules[1::2]):
        matches = sorted((m for m in macros if re.search(pattern, m.getName())),
                         key=lambda m: natural_key(m.getName()))
        if not matches:
            print(f"MACROS no macro matches {pattern}")
            sys.exit(1)
        for inst in matches:
            width = inst.getMaster().getWidth()
            height = inst.getMaster().getHeight()
            y = snap_down(cursor[side] - height, track_grid)
            if side == "west":
                x = core.xMin()
                inst.setOrient("MY")
                pin_edge = x + width
                add_blockage(block, pin_edge + halo + end_cap_room, y, pin_edge + halo + end_cap_room + hold_room, y + height)
            else:
                x = core.xMin() + snap_down(core.xMax() - width - core.xMin(), site_width)
                inst.setOrient("R0")
                pin_edge = x
                add_blockage(block, pin_edge - halo - end_cap_room - hold_room, y, pin_edge - halo - end_cap_room, y + height)
            inst.setLocation(x, y)
            inst.setPlacementStatus("FIRM")
            cursor[side] = y - spacing
            print(f"MACROS {inst.getName()} {inst.getOrient()} at {x / dbu:.3f} {y / dbu:.3f} on the {side} edge")


def place_partitions():
    # WAYs fill the west and east columns, the LRN the north end of the spine between them,
    # in the middle of the spine so that both columns reach it alike.
    spec = design.evalTclString("join $partition_places \\n").split("\n")
    edge = int(round(float(setting("edge_margin")) * dbu))
    channel = int(round(float(setting("partition_channel")) * dbu))
    places = list(zip(spec[0::4], spec[1::4], spec[2::4], spec[3::4]))
    widths = {column: block.findInst(name).getMaster().getWidth() for name, _, column, _ in places}
    west_edge = die.xMin() + edge + widths["west"]
    east_edge = die.xMax() - edge - widths["east"]
    for name, orient, column, row in places:
        inst = block.findInst(name)
        width = inst.getMaster().getWidth()
        height = inst.getMaster().getHeight()
        x = {"west": die.xMin() + edge,
             "spine": (west_edge + east_edge - width) // 2,
             "east": die.xMax() - edge - width}[column]
        y = die.yMax() - edge - height if row == "north" else die.yMin() + edge
        x = core.xMin() + snap_down(x - core.xMin(), site_width)
        y = core.yMin() + snap_down(y - core.yMin(), track_grid)
        design.evalTclString(f"place_macro -macro_name {{{name}}} -location {{{x / dbu} {y / dbu}}} "
                             f"-orientation {orient}")
        inst.setPlacementStatus("FIRM")
        box = inst.getBBox()
        print(f"MACROS {name} {inst.getOrient()} at {box.xMin() / dbu:.3f} {box.yMin() / dbu:.3f}")

    # REGIONS
    # The pass-through stages stand in strips along the WAY columns' spine edges, stage 1 in the
    # west and stage 2 in the east, and the hub's logic takes the whole spine between them south
    # of the LRN. With the hub under the LRN alone (77 x 63 um, 8,207 cells) the trial top read
    # -54.4 ps after its tree and 264 global-route overflows; across the spine (182 x 63 um),
    # with the stage registers at their ports' height, -48.4 ps and 82 (ninth pass).
    boxes = {column + "_" + row: block.findInst(name).getBBox() for name, _, column, row in places}
    spine = boxes["spine_north"]
    strip = int(round(float(setting("stage_strip")) * dbu))
    west = boxes["west_north"].xMax()
    east = boxes["east_north"].xMin()
    areas = {
        "hub": (west + strip, core.yMin(), east - strip, spine.yMin() - channel),
        "spine_west": (west, core.yMin(), west + strip, core.yMax()),
        "spine_east": (east - strip, core.yMin(), east, core.yMax()),
    }
    rules = design.evalTclString("join $cell_regions \\n").split("\n")
    rules = list(zip(rules[0::2], rules[1::2]))
    # The global placer keeps cells in a region only through a group that the region holds.
    groups = {}
    for area, box in areas.items():
        region = odb.dbRegion_create(block, area)
        odb.dbBox_create(region, *box)
        groups[area] = odb.dbGroup_create(region, area)
    counts = {area: 0 for area in areas}
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            continue
        name = inst.getName()
        area = next(area for pattern, area in rules if fnmatch.fnmatchcase(name, pattern))
        groups[area].addInst(inst)
        counts[area] += 1
    for area, box in areas.items():
        print(f"MACROS region {area} {(box[2] - box[0]) / dbu:.2f} x {(box[3] - box[1]) / dbu:.2f} um "
              f"with {counts[area]} cells")


die = block.getDieArea()
if design.evalTclString("info exists macro_master") == "1":
    place_row()
elif design.evalTclString("info exists partition_places") == "1":
    place_partitions()
else:
    place_columns()

for inst in macros:
    if inst.getPlacementStatus() not in ("FIRM", "LOCKED"):
        print(f"MACROS {inst.getName()} ({inst.getMaster().getName()}) has no place in this level")
        sys.exit(1)

design.writeDb(f"{build}/2_2_macros.odb")
