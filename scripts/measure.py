import argparse
import fnmatch
import os
import re
import sys

import odb

USAGE = """\
openroad -python -exit scripts/measure.py utilization --level L --db X.odb
openroad -python -exit scripts/measure.py channels --db top.odb
openroad -python -exit scripts/measure.py pins --level L --db X.odb
openroad -python -exit scripts/measure.py slvt --db way.odb --db lrn.odb --db top.odb"""

NOTES = """\
Every item prints one MEASURE line ending in PASS or FAIL, and the last line is
MEASURE PASS or MEASURE FAIL. The exit status is 1 on any failure, a missing or
unreadable database, or a cell or pin that no rule classifies.

utilization  Standard cells, tie cells, taps and macros over the core of the
             partition. Fillers and decaps are not counted, because both are
             spacer cells that only fill what placement left over. The figure
             passes within 2 percentage points of the target (WAY 50 to 54%,
             LRN 52 to 56%). The outline is sized from the synthesized netlist
             with an allowance for the clock tree, repair and hold buffers, so
             the routed figure can land near the target but not exactly on it.
             The target holds at the routed database. Earlier stages are judged
             the same way and marked as not routed.
channels     Every side of every partition is measured to the nearest partition,
             logic region (the hub must exist) or the die edge that it faces. A stretch narrower
             than its distance is taken at its own width. Limit 12 um.
pins         Edges from the plan (pins of cbt_eco are those of the ECO
             revision). Every pin must match a rule and lie on its edge. In the
             top the partitions' pins must also stand on the edge given by
             their own level's rules, and every WAY's on the side facing the
             spine.
slvt         SLVT cells (*_ASAP7_75t_SL) over all cells of each level and of the
             whole block. Cells are standard-cell instances, tie cells
             included, without fillers, decaps and taps. The whole block
             counts each partition as often as the top places it, so every
             partition placed in the top needs its own database. Limit 25%."""

# TARGETS
UTILIZATION_TARGET = {"cbt_way": 52.0, "cbt_lrn": 54.0}
UTILIZATION_WINDOW = 2.0         # percentage points either side
CHANNEL_LIMIT = 12.0             # um
SLVT_LIMIT = 25.0                # percent of cells
HUB_REGION = "hub"

# PIN EDGES
# The first rule whose pattern matches the pin name without its bit index gives the edge and,
# where the plan limits it, the part of the edge as a fraction from its west or south end.
# "spine" stands for the x range of the partition at the spine (u_lrn).
TOP_RULES = [
    ("lk_*", "south", (0.0, 0.5)),
    ("pt_in_*", "west", None),
    ("pt_out_*", "east", None),
    ("sn_*", "north", None),
    ("nt_*", "north", None),
    ("apb_*", "north", None),
    ("scan_en", "north", None),
    ("test_mode", "north", None),
    ("scan_in", "north", None),
    ("scan_out", "north", None),
    ("clk", "south", "spine"),
    ("rst_n", "south", "spine"),
]
PIN_RULES = {
    "cbt_way": [("*", "east", None)],
    "cbt_lrn": [
        ("sn_*", "north", None),
        ("nt_*", "north", None),
        ("rb_*", "east", (0.0, 0.5)),
        ("cpu_*", "east", (0.0, 0.5)),
        ("*", "south", None),
    ],
    "cbt": TOP_RULES,
    "cbt_eco": [("pt_out_*", "south", (0.5, 1.0))] + TOP_RULES,
}
PARTITION_LEVELS = ("cbt_way", "cbt_lrn")
LEVEL_BLOCK = {"cbt_way": "cbt_way", "cbt_lrn": "cbt_lrn", "cbt": "cbt", "cbt_eco": "cbt"}

# Orientation of a placed instance turns an edge of its own frame into an edge of the top.
MIRROR_X = {"east": "west", "west": "east", "north": "north", "south": "south"}
MIRROR_Y = {"east": "east", "west": "west", "north": "south", "south": "north"}
ORIENT_EDGES = {
    "R0": lambda edge: edge,
    "MY": lambda edge: MIRROR_X[edge],
    "MX": lambda edge: MIRROR_Y[edge],
    "R180": lambda edge: MIRROR_X[MIRROR_Y[edge]],
}

FLAVOR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
STANDARD_TYPES = {"CORE", "CORE_TIEHIGH", "CORE_TIELOW", "CORE_ANTENNACELL"}

failures = []


def report(check, item, detail, ok):
    print(f"MEASURE {check} {item} {detail} {'PASS' if ok else 'FAIL'}")
    if not ok:
        failures.append(f"{check} {item}")


def finish():
    print(f"MEASURE {'FAIL' if failures else 'PASS'}")
    sys.exit(1 if failures else 0)


def open_block(path):
    if not os.path.isfile(path):
        report("database", path, "missing", False)
        finish()
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        report("database", path, "holds no block", False)
        finish()
    return chip.getBlock()


def um(value, block):
    return value / block.getDbUnitsPerMicron()


def area(master, block):
    return um(master.getWidth(), block) * um(master.getHeight(), block)


def base_name(name):
    return re.sub(r"\[\d+\]$", "", name)


def classify(inst):
    """Kind of an instance: macro, cell, tap, filler or decap, or None when no rule fits."""
    master = inst.getMaster()
    kind = master.getType()
    name = master.getName()
    if master.isBlock():
        return "macro"
    if kind in STANDARD_TYPES:
        return "cell"
    if kind == "CORE_WELLTAP" or kind.startswith("ENDCAP"):
        return "tap"
    if kind == "CORE_SPACER" and name.startswith("FILLER"):
        return "filler"
    if kind == "CORE_SPACER" and name.startswith("DECAP"):
        return "decap"
    return None


def census(block):
    counts = {}
    areas = {}
    unknown = []
    for inst in block.getInsts():
        kind = classify(inst)
        if kind is None:
            unknown.append(f"{inst.getName()} ({inst.getMaster().getName()}, {inst.getMaster().getType()})")
            continue
        counts[kind] = counts.get(kind, 0) + 1
        areas[kind] = areas.get(kind, 0.0) + area(inst.getMaster(), block)
    return counts, areas, unknown


def is_routed(block):
    return any(net.getWire() is not None for net in block.getNets()
               if net.getSigType() not in ("POWER", "GROUND"))


def check_level(block, level):
    wanted = LEVEL_BLOCK[level]
    if block.getName() != wanted:
        report("database", level, f"holds block {block.getName()}, not {wanted}", False)
        finish()


# UTILIZATION


def utilization(args):
    block = open_block(args.db)
    check_level(block, args.level)
    counts, areas, unknown = census(block)
    report("utilization", "classes", f"{len(unknown)} instances of no known class"
           + (f", first {unknown[0]}" if unknown else ""), not unknown)

    core = block.getCoreArea()
    core_area = um(core.dx(), block) * um(core.dy(), block)
    used = sum(areas.get(kind, 0.0) for kind in ("cell", "tap", "macro"))
    figure = 100.0 * used / core_area if core_area > 0 else float("inf")
    target = UTILIZATION_TARGET[args.level]
    low, high = target - UTILIZATION_WINDOW, target + UTILIZATION_WINDOW
    stage = "routed" if is_routed(block) else "not routed"
    report("utilization", args.level,
           f"{figure:.1f}% ({stage}; cells {areas.get('cell', 0.0):.1f} + taps {areas.get('tap', 0.0):.1f} "
           f"+ macros {areas.get('macro', 0.0):.1f} um2 over a {um(core.dx(), block):.2f} x "
           f"{um(core.dy(), block):.2f} um core; target {target:.0f}%, window {low:.0f} to {high:.0f}%)",
           low <= figure <= high)
    print(f"NOTE utilization {args.level} leaves out {counts.get('filler', 0)} fillers "
          f"({areas.get('filler', 0.0):.1f} um2) and {counts.get('decap', 0)} decaps "
          f"({areas.get('decap', 0.0):.1f} um2)")
    finish()


# CHANNELS


def box_of(rect):
    return (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())


def turned(box, side):
    """The box in a frame where the given side faces east: (front, back, span low, span high)."""
    x1, y1, x2, y2 = box
    return {
        "east": (x2, x1, y1, y2),
        "west": (-x1, -x2, y1, y2),
        "north": (y2, y1, x1, x2),
        "south": (-y1, -y2, x1, x2),
    }[side]


def side_channels(name, box, side, others, die):
    """Widest stretch of channel in front of one side, with the name of what it faces."""
    front, _, low, high = turned(box, side)
    die_front = {"east": die[2], "west": -die[0], "north": die[3], "south": -die[1]}[side]
    facing = []
    for other_name, other in others.items():
        if other_name == name:
            continue
        _, other_back, other_low, other_high = turned(other, side)
        # In the turned frame the other's near face is its back.
        if other_back >= front and other_low < high and other_high > low:
            facing.append((other_back - front, max(other_low, low), min(other_high, high), other_name))
    cuts = sorted({low, high} | {f[1] for f in facing} | {f[2] for f in facing})
    widest = None
    for start, stop in zip(cuts, cuts[1:]):
        nearest = (die_front - front, "die edge")
        for distance, other_low, other_high, other_name in facing:
            if other_low <= start and other_high >= stop and distance < nearest[0]:
                nearest = (distance, other_name)
        width = min(nearest[0], stop - start) if nearest[0] >= 0 else nearest[0]
        if widest is None or width > widest[0] or nearest[0] < 0:
            widest = (width, nearest[1], nearest[0])
            if nearest[0] < 0:
                break
    return widest


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def channels(args):
    block = open_block(args.db)
    die = box_of(block.getDieArea())
    partitions = {inst.getName(): box_of(inst.getBBox()) for inst in block.getInsts() if inst.getMaster().isBlock()}
    if not partitions:
        report("channels", block.getName(), "no partition instances", False)
        finish()

    # The top's own logic stands in regions (the hub south of the spine and the pass-through
    # stages beside the LRN). A region bounds a channel like a partition does.
    hub = block.findRegion(HUB_REGION)
    hub_boxes = [box_of(box) for box in hub.getBoundaries()] if hub else []
    report("channels", HUB_REGION, f"region with {len(hub_boxes)} boxes", len(hub_boxes) == 1)
    obstacles = dict(partitions)
    for region in block.getRegions():
        boxes = [box_of(box) for box in region.getBoundaries()]
        for index, box in enumerate(boxes):
            obstacles[region.getName() + ("" if len(boxes) == 1 else f"_{index}")] = box

    names = sorted(obstacles)
    clashes = [f"{a} and {b}" for i, a in enumerate(names) for b in names[i + 1:]
               if overlaps(obstacles[a], obstacles[b])]
    report("channels", "overlaps", f"{len(clashes)} overlapping pairs" + (f", first {clashes[0]}" if clashes else ""),
           not clashes)

    for name in sorted(partitions):
        for side in ("north", "south", "east", "west"):
            width, neighbour, distance = side_channels(name, partitions[name], side, obstacles, die)
            figure = um(width, block)
            if width == distance:
                detail = f"{figure:.2f} um to {neighbour}"
            else:
                detail = f"{figure:.2f} um, a stretch of that width open to {neighbour} {um(distance, block):.2f} um away"
            report("channels", f"{name} {side}", f"{detail} (limit {CHANNEL_LIMIT:.0f} um)",
                   0 <= figure <= CHANNEL_LIMIT)
    finish()


# PINS


def edges_touched(box, frame):
    x1, y1, x2, y2 = frame
    return {"west": box.xMin() <= x1, "east": box.xMax() >= x2, "south": box.yMin() <= y1, "north": box.yMax() >= y2}


def along(box, edge, frame):
    """Position of a pin along its edge, as a fraction from the west or south end."""
    x1, y1, x2, y2 = frame
    if edge in ("north", "south"):
        return ((box.xMin() + box.xMax()) / 2 - x1) / (x2 - x1)
    return ((box.yMin() + box.yMax()) / 2 - y1) / (y2 - y1)


def first_rule(name, rules):
    for pattern, edge, span in rules:
        if fnmatch.fnmatchcase(base_name(name), pattern):
            return edge, span
    return None, None


def pin_problem(bterm, edge, span, frame, spine, block):
    if edge is None:
        return "matches no rule"
    boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
    if not boxes:
        return "is not placed"
    for box in boxes:
        touched = [side for side, hit in edges_touched(box, frame).items() if hit]
        if edge not in touched:
            return f"is on the {'/'.join(touched) or 'no'} edge"
        middle = (box.xMin() + box.xMax()) / 2
        if span == "spine" and not spine.getBBox().xMin() <= middle <= spine.getBBox().xMax():
            return f"is at x {um(middle, block):.2f} um"
        if span is not None and span != "spine" and not span[0] <= along(box, edge, frame) <= span[1]:
            return f"is at {along(box, edge, frame):.2f} of the edge"
    return None


def pins(args):
    block = open_block(args.db)
    check_level(block, args.level)
    rules = PIN_RULES[args.level]
    die = block.getDieArea()
    frame = box_of(die)

    spine = block.findInst("u_lrn")
    if any(span == "spine" for _, _, span in rules) and spine is None:
        report("pins", "spine", "no u_lrn instance to give the spine", False)
        finish()

    groups = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        edge, span = first_rule(name, rules)
        group = groups.setdefault((edge, span), {"pins": 0, "problems": []})
        group["pins"] += 1
        problem = pin_problem(bterm, edge, span, frame, spine, block)
        if problem:
            group["problems"].append(f"{name} {problem}")

    for (edge, span), group in sorted(groups.items(), key=lambda item: str(item[0])):
        problems = group["problems"]
        if span == "spine":
            where = (f"the {edge} edge under the spine (x {um(spine.getBBox().xMin(), block):.2f} "
                     f"to {um(spine.getBBox().xMax(), block):.2f} um)")
        elif span is not None:
            where = f"the {edge} edge from {span[0]:.2f} to {span[1]:.2f} of its length"
        else:
            where = f"the {edge} edge"
        patterns = " ".join(pattern for pattern, rule_edge, rule_span in rules if (rule_edge, rule_span) == (edge, span))
        if edge is None:
            detail = f"{group['pins']} pins match no rule"
        else:
            detail = f"{group['pins'] - len(problems)} of {group['pins']} pins [{patterns}] on {where}"
        if problems:
            detail += f", first {problems[0]}"
        report("pins", args.level, detail, not problems)

    # Partitions placed in the top keep their pins on the edges of their own rules.
    for inst in sorted(block.getInsts(), key=lambda inst: inst.getName()):
        master = inst.getMaster().getName()
        if not inst.getMaster().isBlock() or master not in PARTITION_LEVELS:
            continue
        turn = ORIENT_EDGES.get(inst.getOrient())
        if turn is None:
            report("pins", inst.getName(), f"orientation {inst.getOrient()} has no edge map", False)
            continue
        outline = box_of(inst.getBBox())
        wrong = []
        count = 0
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                continue
            edge, _ = first_rule(iterm.getMTerm().getName(), PIN_RULES[master])
            count += 1
            if edge is None or not edges_touched(iterm.getBBox(), outline)[turn(edge)]:
                wrong.append(iterm.getMTerm().getName())
        detail = f"{count - len(wrong)} of {count} pins of {master} ({inst.getOrient()}) on their own edges"
        if master == "cbt_way" and spine is not None:
            # The WAY's pins lie on one edge, which must face the spine.
            spine_x = (spine.getBBox().xMin() + spine.getBBox().xMax()) / 2
            toward = "east" if (outline[0] + outline[2]) / 2 < spine_x else "west"
            pin_edge = turn(PIN_RULES[master][0][1])
            faces = pin_edge == toward
            detail += f", pin edge {pin_edge} {'facing' if faces else 'turned away from'} the spine"
        else:
            faces = True
        if wrong:
            detail += f", first {wrong[0]}"
        report("pins", inst.getName(), detail, count > 0 and not wrong and faces)
    finish()


# SLVT


def slvt(args):
    levels = {}
    for path in args.db:
        block = open_block(path)
        name = block.getName()
        if name in levels:
            report("slvt", name, f"given twice ({levels[name][0]} and {path})", False)
            continue
        levels[name] = (path, block)

    figures = {}
    for name, (_, block) in sorted(levels.items()):
        counts, _, unknown = census(block)
        cells = [inst.getMaster().getName() for inst in block.getInsts() if classify(inst) == "cell"]
        flavors = [FLAVOR.search(master) for master in cells]
        unflavored = [master for master, flavor in zip(cells, flavors) if flavor is None]
        report("slvt", f"{name} classes",
               f"{len(unknown)} instances of no known class, {len(unflavored)} cells of no known threshold voltage"
               + (f", first {(unknown + unflavored)[0]}" if unknown or unflavored else ""),
               not unknown and not unflavored)
        fast = sum(1 for flavor in flavors if flavor and flavor.group(1) == "SL")
        figures[name] = (fast, len(cells))
        share = 100.0 * fast / len(cells) if cells else float("inf")
        report("slvt", name, f"{share:.1f}% ({fast} of {len(cells)} cells, leaving out {counts.get('filler', 0)} "
               f"fillers, {counts.get('decap', 0)} decaps and {counts.get('tap', 0)} taps; limit {SLVT_LIMIT:.0f}%)",
               bool(cells) and share <= SLVT_LIMIT)

    # WHOLE BLOCK
    tops = [name for name, (_, block) in levels.items()
            if any(inst.getMaster().getName() in PARTITION_LEVELS for inst in block.getInsts())]
    if len(tops) != 1:
        report("slvt", "overall", f"needs exactly one top database with partitions, found {len(tops)}", False)
        finish()
    top_block = levels[tops[0]][1]
    placed = {}
    for inst in top_block.getInsts():
        if inst.getMaster().isBlock():
            placed[inst.getMaster().getName()] = placed.get(inst.getMaster().getName(), 0) + 1
    missing = sorted(set(placed) - set(figures))
    unused = sorted(set(figures) - set(placed) - {tops[0]})
    if missing or unused:
        report("slvt", "overall", f"partitions without a database: {' '.join(missing) or 'none'}; "
               f"databases not placed in {tops[0]}: {' '.join(unused) or 'none'}", False)
        finish()
    fast = figures[tops[0]][0] + sum(figures[name][0] * copies for name, copies in placed.items())
    cells = figures[tops[0]][1] + sum(figures[name][1] * copies for name, copies in placed.items())
    share = 100.0 * fast / cells if cells else float("inf")
    copies = ", ".join(f"{name} x{count}" for name, count in sorted(placed.items()))
    report("slvt", "overall", f"{share:.1f}% ({fast} of {cells} cells, {tops[0]} own and {copies}; "
           f"limit {SLVT_LIMIT:.0f}%)", bool(cells) and share <= SLVT_LIMIT)
    finish()


# COMMAND LINE

parser = argparse.ArgumentParser(prog="scripts/measure.py", usage=USAGE, epilog=NOTES,
                                 formatter_class=argparse.RawDescriptionHelpFormatter)
commands = parser.add_subparsers(dest="command", required=True)
command = commands.add_parser("utilization")
command.add_argument("--level", required=True, choices=sorted(UTILIZATION_TARGET))
command.add_argument("--db", required=True)
command.set_defaults(run=utilization)
command = commands.add_parser("channels")
command.add_argument("--db", required=True)
command.set_defaults(run=channels)
command = commands.add_parser("pins")
command.add_argument("--level", required=True, choices=sorted(PIN_RULES))
command.add_argument("--db", required=True)
command.set_defaults(run=pins)
command = commands.add_parser("slvt")
command.add_argument("--db", required=True, action="append")
command.set_defaults(run=slvt)

# A usage error or a crash must still end in a verdict, so that no caller reads it as a pass.
try:
    arguments = parser.parse_args(sys.argv[1:])
except SystemExit as stop:
    if stop.code:
        print("MEASURE FAIL")
    raise
try:
    arguments.run(arguments)
except Exception as error:
    report("script", type(error).__name__, str(error), False)
    finish()
