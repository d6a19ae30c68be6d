import argparse
import fnmatch
import os
import re
import sys

from openroad import Design, Tech

# Layer limits of each level: signal routing and supply straps.
LAYER_LIMITS = {
    "cbt_way": ("M5", "M5"),
    "cbt_lrn": ("M5", "M5"),
    "cbt": ("M7", "M9"),
}
SCAN_FLOP = re.compile(r"^SDFHx\d_ASAP7_75t_\w+$")
FIRST_SYNC_STAGE = re.compile(r"sync_stage1")
PASS_THROUGH_CELLS = re.compile(r"^(BUF|HB\dx|INV)")
SCAN_PORT_GATE = re.compile(r"^AND2x")
HOLD_BUFFERS_PER_INPUT = 5
HOLD_BUFFER = "BUFx2_ASAP7_75t_L"
LOCAL_DENSITY = 0.7

parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True)
parser.add_argument("--db", required=True)
parser.add_argument("--settings", action="append", default=[],
                    help="Tcl file sourced after the level's own settings")
args = parser.parse_args()

tech = Tech()
design = Design(tech)
design.readDb(args.db)
root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
design.evalTclString(f"source {root}/flow/levels/{args.level}.tcl")
for extra in args.settings:
    design.evalTclString(f"source {extra}")

block = design.getBlock()
db = tech.getDB()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
die = block.getDieArea()
failures = []

# A miss listed in signoff/pending under LEVEL_floorplan_CHECK stays open instead of failing.
pending = set()
with open(os.path.join(root, "signoff", "pending")) as stream:
    for line in stream:
        words = line.split()
        if words and not words[0].startswith("#"):
            pending.add(words[0])


def setting(name):
    return design.evalTclString(f"set {name}")


def setting_list(name):
    if design.evalTclString(f"info exists {name}") != "1":
        return []
    text = design.evalTclString(f"join ${name} \\n")
    return text.split("\n") if text else []


def has_setting(name):
    return design.evalTclString(f"info exists {name}") == "1"


def report(check, ok, detail):
    key = f"{args.level}_floorplan_{check.replace('/', '_')}"
    if not ok and key in pending:
        print(f"OPEN {check}: {detail} (listed in signoff/pending as {key})")
        return
    print(f"{'PASS' if ok else 'FAIL'} {check}: {detail}")
    if not ok:
        failures.append(check)


def layer_number(name):
    return int(name[1:]) if re.fullmatch(r"M\d", name) else 0


def um(value):
    return value / dbu


# UTILIZATION
target = float(setting("target_utilization"))
used = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in block.getInsts())
utilization = used / (core.dx() * core.dy())
if has_setting("partition_places"):
    print(f"NOTE utilization: {100 * utilization:.1f}%, the top's outline follows its partitions")
else:
    report("utilization", target - 0.10 <= utilization <= target,
           f"{100 * utilization:.1f}% of {um(core.dx()):.2f} x {um(core.dy()):.2f} um core, "
           f"target {100 * target:.0f}% at the routed database")

# ROUTING LAYERS
signal_limit, supply_limit = LAYER_LIMITS[args.level]
settings_ok = (layer_number(setting("max_routing_layer")) <= layer_number(signal_limit)
               and layer_number(setting("pdn_top_layer")) <= layer_number(supply_limit))
report("layers/settings", settings_ok,
       f"signals up to {setting('max_routing_layer')}, supply up to {setting('pdn_top_layer')}, "
       f"limits {signal_limit} and {supply_limit}")
supply_layers = set()
for net in block.getNets():
    for swire in net.getSWires():
        for wire in swire.getWires():
            if wire.isVia():
                continue
            supply_layers.add(wire.getTechLayer().getName())
highest_supply = max(supply_layers, key=layer_number) if supply_layers else "none"
report("layers/grid", bool(supply_layers) and layer_number(highest_supply) <= layer_number(supply_limit),
       f"power grid on {', '.join(sorted(supply_layers, key=layer_number)) or 'no layer'}")

# PIN SIDES
edge_rules = setting_list("pin_edges")
edge_rules = list(zip(edge_rules[0::2], edge_rules[1::2]))
wrong_side = []
unplaced = []
pin_layers = set()
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    name = bterm.getName()
    base = re.sub(r"\[\d+\]$", "", name)
    expected = None
    for pattern, side in edge_rules:
        if fnmatch.fnmatchcase(base, pattern):
            expected = side
    boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
    if not boxes:
        unplaced.append(name)
        continue
    box = boxes[0]
    pin_layers.add(box.getTechLayer().getName())
    sides = {
        "west": box.xMin() <= die.xMin(), "east": box.xMax() >= die.xMax(),
        "south": box.yMin() <= die.yMin(), "north": box.yMax() >= die.yMax(),
    }
    if not sides.get(expected, False):
        wrong_side.append(f"{name} (wants {expected})")
report("pins/placed", not unplaced, f"{len(unplaced)} unplaced" + (f", first {unplaced[0]}" if unplaced else ""))
report("pins/sides", not wrong_side, f"{len(wrong_side)} on a wrong edge" + (f", first {wrong_side[0]}" if wrong_side else ""))
report("pins/layers", all(layer_number(layer) <= layer_number(signal_limit) for layer in pin_layers),
       f"pins on {', '.join(sorted(pin_layers))}")

# MACROS
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
site = block.getRows()[0].getSite() if block.getRows() else None
if has_setting("partition_places"):
    # Partitions are put on the routing tracks of their pins, which need not fall on the sites.
    grid = db.getTech().getManufacturingGrid()
    off_grid = [m.getName() for m in macros if m.getBBox().xMin() % grid or m.getBBox().yMin() % grid]
else:
    off_grid = [m.getName() for m in macros
                if site is None or (m.getBBox().xMin() - core.xMin()) % site.getWidth()
                or (m.getBBox().yMin() - core.yMin()) % site.getHeight()]
unfixed = [m.getName() for m in macros if m.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER")]
outside = [m.getName() for m in macros
           if m.getBBox().xMin() < core.xMin() or m.getBBox().xMax() > core.xMax()
           or m.getBBox().yMin() < core.yMin() or m.getBBox().yMax() > core.yMax()]
overlaps = []
for index, first in enumerate(macros):
    for second in macros[index + 1:]:
        a, b = first.getBBox(), second.getBBox()
        if a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax():
            overlaps.append(f"{first.getName()} and {second.getName()}")
report("macros/placed", not unfixed and not outside and not overlaps,
       f"{len(macros)} macros, {len(unfixed)} not fixed, {len(outside)} outside the core, {len(overlaps)} overlaps")
report("macros/grid", not off_grid, f"{len(off_grid)} off the placement grid")

channels = []
corner_facing = []
if has_setting("macro_master") and macros:
    row = sorted((m for m in macros if m.getMaster().getName() == setting("macro_master")),
                 key=lambda m: m.getBBox().xMin())
    layout = setting_list("macro_row")
    planned = layout[0::2]
    gaps = [float(gap) for gap in layout[1::2]]
    orients = [m.getOrient() for m in row]
    report("macros/orientation", orients == planned,
           f"west to east {' '.join(orients)}, planned {' '.join(planned)}")
    north_gap = max(core.yMax() - m.getBBox().yMax() for m in row)
    same_row = len({m.getBBox().yMin() for m in row}) == 1
    report("macros/north_edge", same_row and north_gap <= int(2.16 * dbu),
           f"one row: {same_row}, at most {um(north_gap):.2f} um below the north edge")
    copy_a = [m for m in row if re.search(setting("macro_copy_a"), m.getName())]
    copy_b = [m for m in row if re.search(setting("macro_copy_b"), m.getName())]
    report("macros/copies", len(copy_a) == len(row) // 2 and len(copy_b) == len(row) // 2
           and max(m.getBBox().xMax() for m in copy_a) < min(m.getBBox().xMin() for m in copy_b),
           f"copy A {len(copy_a)} macros west of copy B {len(copy_b)}")
    for index, (west, east) in enumerate(zip(row, row[1:])):
        wanted = gaps[index] if index < len(gaps) else -1.0
        width = um(east.getBBox().xMin() - west.getBBox().xMax())
        report(f"macros/gap{index}", abs(width - wanted) <= 0.11,
               f"{width:.3f} um between {west.getName()} and {east.getName()}, planned {wanted}")
        if west.getOrient() == "MY" or east.getOrient() == "R0":
            channels.append((west, east))
    corner_facing = [m for m in row[-1:] if m.getOrient() == "MY"]

hard = [b.getBBox() for b in block.getBlockages() if not b.isSoft()]
buffer_master = db.findMaster(HOLD_BUFFER)


def hold_room_needed(inst):
    """Width of rows beside a pin edge that holds the hold buffers of every macro input."""
    inputs = [mterm for mterm in inst.getMaster().getMTerms()
              if mterm.getIoType() == "INPUT" and mterm.getSigType() == "SIGNAL"
              and mterm.getName() not in ("clk", "rclk", "wclk")]
    buffer_area = um(buffer_master.getWidth()) * um(buffer_master.getHeight())
    return HOLD_BUFFERS_PER_INPUT * len(inputs) * buffer_area / um(inst.getBBox().getDY()) / LOCAL_DENSITY


if has_setting("macro_columns") and macros:
    # Column macros stand against the west (MY) or east (R0) edge, pins facing the middle,
    # with a keep-out strip for hold buffers beside the pin edge.
    rules = setting_list("macro_columns")
    halo = int(round(float(setting("macro_halo")) * dbu))
    room = int(round(float(setting("hold_buffer_room")) * dbu))
    end_caps = int(round(0.3 * dbu))
    placed_by_rule = set()
    for pattern, side in zip(rules[0::2], rules[1::2]):
        for inst in (m for m in macros if re.search(pattern, m.getName())):
            placed_by_rule.add(inst.getName())
            box = inst.getBBox()
            if side == "west":
                ok_side = inst.getOrient() == "MY" and box.xMin() == core.xMin()
                pin_edge = box.xMax()
                strip = [b for b in hard if b.xMin() <= pin_edge + halo + end_caps
                         and b.xMax() >= pin_edge + halo + room]
            else:
                ok_side = inst.getOrient() == "R0" and core.xMax() - box.xMax() < site.getWidth()
                pin_edge = box.xMin()
                strip = [b for b in hard if b.xMax() >= pin_edge - halo - end_caps
                         and b.xMin() <= pin_edge - halo - room]
            strip = [b for b in strip if b.yMin() <= box.yMin() and b.yMax() >= box.yMax()]
            needed = hold_room_needed(inst)
            report(f"macros/{inst.getName()}", ok_side and bool(strip) and um(room) >= needed,
                   f"{inst.getOrient()} on the {side} edge: {ok_side}, {um(room) if strip else 0:.2f} um "
                   f"beside its pins for hold buffers, {needed:.2f} um needed")
    report("macros/columns", placed_by_rule == {m.getName() for m in macros},
           f"{len(placed_by_rule)} of {len(macros)} macros named by the column rules")

if has_setting("partition_places"):
    # Partitions stand in the planned orientation, and no plain channel is wider than 12 um.
    spec = setting_list("partition_places")
    places = list(zip(spec[0::4], spec[1::4], spec[2::4], spec[3::4]))
    boxes = {}
    for name, orient, column, row in places:
        inst = block.findInst(name)
        if inst is None:
            report(f"partitions/{name}", False, "instance missing")
            continue
        boxes[(column, row)] = inst.getBBox()
        report(f"partitions/{name}", inst.getOrient() == orient,
               f"{inst.getOrient()} in the {row} {column}, planned {orient}")
    # The top's own logic regions in the spine bound a channel as a partition does.
    region_boxes = [box for region in block.getRegions() for box in region.getBoundaries()]
    gaps = []
    for row in ("north", "south"):
        if ("west", row) in boxes and ("east", row) in boxes and ("spine", "north") in boxes:
            west_edge = boxes[("west", row)].xMax()
            east_edge = boxes[("east", row)].xMin()
            spine = boxes[("spine", "north")]
            gaps.append(min([spine.xMin() - west_edge]
                            + [box.xMin() - west_edge for box in region_boxes if box.xMin() >= west_edge]))
            gaps.append(min([east_edge - spine.xMax()]
                            + [east_edge - box.xMax() for box in region_boxes if box.xMax() <= east_edge]))
    for column in ("west", "east"):
        if (column, "north") in boxes and (column, "south") in boxes:
            gaps.append(boxes[(column, "north")].yMin() - boxes[(column, "south")].yMax())
    for box in boxes.values():
        gaps += [box.xMin() - die.xMin(), die.xMax() - box.xMax(), box.yMin() - die.yMin(), die.yMax() - box.yMax()]
    gaps = [g for g in gaps if g < die.dx() / 4]
    report("partitions/channels", bool(gaps) and max(gaps) <= 12 * dbu and min(gaps) >= 0,
           f"channels and margins from {um(min(gaps)):.2f} to {um(max(gaps)):.2f} um, at most 12")

# KEEP-OUTS
# A pin channel is covered by keep-outs from macro to macro, with a strip beside each pin edge
# that faces it, wide enough for the hold buffers of that macro's inputs.
if channels:
    halo = int(round(float(setting("macro_halo")) * dbu))
    end_caps = int(round(0.3 * dbu))
    for index, (west, east) in enumerate(channels):
        x1, x2 = west.getBBox().xMax(), east.getBBox().xMin()
        y1, y2 = west.getBBox().yMin(), west.getBBox().yMax()
        inside = sorted((b for b in hard if b.xMin() >= x1 and b.xMax() <= x2
                         and b.yMin() <= y1 and b.yMax() >= y2), key=lambda b: b.xMin())
        covered = bool(inside) and inside[0].xMin() <= x1 + halo + end_caps \
            and inside[-1].xMax() >= x2 - halo - end_caps \
            and all(a.xMax() >= b.xMin() for a, b in zip(inside, inside[1:]))
        strips = []
        if west.getOrient() == "MY":
            strips.append((west, um(inside[0].xMax() - inside[0].xMin()) if len(inside) >= 2 else 0))
        if east.getOrient() == "R0":
            strips.append((east, um(inside[-1].xMax() - inside[-1].xMin()) if len(inside) >= 2 else 0))
        wide_enough = all(width >= hold_room_needed(inst) for inst, width in strips)
        report(f"keepout/channel{index}", covered and bool(strips) and wide_enough,
               f"channel {'covered' if covered else 'not covered'} by {len(inside)} keep-outs, strips of "
               + " and ".join(f"{width:.2f} um ({hold_room_needed(inst):.2f} needed)" for inst, width in strips)
               + f" beside the pin edges, for {HOLD_BUFFERS_PER_INPUT} buffers on each input")
if has_setting("macro_row"):
    for inst in corner_facing:
        pin_edge = inst.getBBox().xMax()
        halo = int(round(float(setting("macro_halo")) * dbu))
        end_caps = int(round(0.3 * dbu))
        strip = [b for b in hard if b.xMin() <= pin_edge + halo + end_caps and b.xMax() > pin_edge + halo + end_caps
                 and b.yMin() <= inst.getBBox().yMin() and b.yMax() >= inst.getBBox().yMax()]
        width = um(strip[0].xMax() - strip[0].xMin()) if strip else 0
        report(f"keepout/{inst.getName()}", width >= hold_room_needed(inst),
               f"{width:.2f} um kept beside the pin edge that faces the logic, {hold_room_needed(inst):.2f} um needed")

intruders = []
for inst in block.getInsts():
    if inst.getMaster().isBlock() or inst.getMaster().getType() in ("CORE_WELLTAP", "ENDCAP"):
        continue
    box = inst.getBBox()
    cx, cy = (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2
    for blockage in hard:
        if blockage.xMin() < cx < blockage.xMax() and blockage.yMin() < cy < blockage.yMax():
            intruders.append(inst.getName())
            break
report("keepout/cells", not intruders,
       f"{len(intruders)} cells inside {len(hard)} hard keep-outs" + (f", first {intruders[0]}" if intruders else ""))

# SCAN CHAINS


def loads(net):
    return [it for it in net.getITerms() if it.isInputSignal()] if net else []


def data_inputs(inst):
    """The inputs a chain passes through: a buffer's or inverter's input, or the input of a scan
    port gate that is not scan_en. None for any other cell."""
    inputs = [it for it in inst.getITerms() if it.isInputSignal()]
    if PASS_THROUGH_CELLS.match(inst.getMaster().getName()):
        return inputs
    if SCAN_PORT_GATE.match(inst.getMaster().getName()) and len(inputs) == 2:
        data = [it for it in inputs if driver_port(it.getNet()) != "scan_en"]
        if len(data) == 1:
            return data
    return None


def passes(inst, iterm):
    """True when a chain entering inst at iterm comes out of its output."""
    data = data_inputs(inst)
    return data is not None and iterm.getMTerm().getName() in [it.getMTerm().getName() for it in data]


def follow(net, parity=0, depth=0):
    """Scan inputs reached from a net, through buffers and inverters that repair may add."""
    found = []
    for iterm in loads(net):
        inst = iterm.getInst()
        master = inst.getMaster().getName()
        if SCAN_FLOP.match(master) and iterm.getMTerm().getName() == "SI":
            found.append((inst, parity))
        elif passes(inst, iterm) and depth < 20:
            output = [it for it in inst.getITerms() if it.isOutputSignal()][0].getNet()
            found += follow(output, parity ^ master.startswith("INV"), depth + 1)
    return found


def reaches_port(net, port, depth=0):
    if net is None or depth > 20:
        return False
    if any(bterm.getName() == port for bterm in net.getBTerms()):
        return True
    for iterm in loads(net):
        inst = iterm.getInst()
        if passes(inst, iterm):
            output = [it for it in inst.getITerms() if it.isOutputSignal()][0].getNet()
            if reaches_port(output, port, depth + 1):
                return True
    return False


def driver_port(net, depth=0):
    """The input port behind a net, through the buffers that repair may add."""
    while net is not None and depth < 20:
        for bterm in net.getBTerms():
            return bterm.getName()
        drivers = [it for it in net.getITerms() if it.isOutputSignal()]
        if not drivers or data_inputs(drivers[0].getInst()) is None:
            return None
        inputs = data_inputs(drivers[0].getInst())
        net = inputs[0].getNet() if inputs else None
        depth += 1
    return None


def clock_root(net, depth=0):
    while net is not None and depth < 40:
        for bterm in net.getBTerms():
            return bterm.getName()
        drivers = [it for it in net.getITerms() if it.isOutputSignal()]
        if not drivers:
            return net.getName()
        inputs = [it for it in drivers[0].getInst().getITerms()
                  if it.isInputSignal() and it.getMTerm().getName() in ("CLK", "A")]
        if not inputs:
            return net.getName()
        net = inputs[0].getNet()
        depth += 1
    return "unknown"


chain_spec = {}
for clock in design.evalTclString("dict keys $scan_chains").split():
    for number in design.evalTclString(f"dict get $scan_chains {clock}").split():
        chain_spec[int(number)] = clock

scan_flops = {inst.getName(): inst for inst in block.getInsts() if SCAN_FLOP.match(inst.getMaster().getName())}
plain = [inst.getName() for inst in block.getInsts()
         if inst.getMaster().isSequential() and not inst.getMaster().isBlock()
         and not SCAN_FLOP.match(inst.getMaster().getName()) and not inst.getMaster().getName().startswith("ICG")]
report("scan/flops", not plain and bool(scan_flops),
       f"{len(scan_flops)} scan flops, {len(plain)} registers outside scan" + (f", first {plain[0]}" if plain else ""))

scan_enable = block.findBTerm("scan_en")
enable_net = scan_enable.getNet() if scan_enable else None
enabled = set()
pending = [enable_net]
seen = set()
while pending:
    net = pending.pop()
    if net is None or net.getName() in seen:
        continue
    seen.add(net.getName())
    for iterm in loads(net):
        inst = iterm.getInst()
        if SCAN_FLOP.match(inst.getMaster().getName()) and iterm.getMTerm().getName() == "SE":
            enabled.add(inst.getName())
        elif inst.getMaster().getName().startswith("BUF"):
            pending += [it.getNet() for it in inst.getITerms() if it.isOutputSignal()]
report("scan/enable", len(enabled) == len(scan_flops),
       f"{len(enabled)} of {len(scan_flops)} scan enables on scan_en")

in_chains = {}
lengths = {}
for chain, clock in sorted(chain_spec.items()):
    scan_in = block.findBTerm(f"scan_in[{chain}]")
    scan_out = f"scan_out[{chain}]"
    if scan_in is None or block.findBTerm(scan_out) is None:
        report(f"scan/chain{chain}", False, "scan ports missing")
        continue
    members = []
    clocks = set()
    net = scan_in.getNet()
    problem = ""
    while True:
        following = follow(net)
        if reaches_port(net, scan_out):
            if following:
                problem = "the chain branches at its end"
            break
        if len(following) != 1:
            problem = f"{len(following)} scan inputs after {members[-1] if members else 'the scan input'}"
            break
        flop = following[0][0]
        if flop.getName() in in_chains:
            problem = f"{flop.getName()} is already in chain {in_chains[flop.getName()]}"
            break
        in_chains[flop.getName()] = chain
        members.append(flop.getName())
        clocks.add(clock_root(flop.findITerm("CLK").getNet()))
        net = flop.findITerm("QN").getNet()
    lengths[chain] = len(members)
    if not problem and members and FIRST_SYNC_STAGE.search(members[-1]):
        problem = f"ends on the synchronizer stage {members[-1]}"
    if not problem and clocks != {clock}:
        problem = f"clocks {sorted(clocks)} instead of {clock}"
    report(f"scan/chain{chain}", not problem and bool(members),
           f"{len(members)} flops on {clock}" + (f", {problem}" if problem else ""))

if has_setting("scan_partitions"):
    # A chain through a partition runs from the top's scan input to the partition and back out.
    for name in design.evalTclString("dict keys $scan_partitions").split():
        inst = block.findInst(name)
        numbers = design.evalTclString(f"dict get $scan_partitions {name}").split()
        for index, chain in enumerate(int(n) for n in numbers):
            scan_in = inst.findITerm(f"scan_in[{index}]") if inst else None
            scan_out = inst.findITerm(f"scan_out[{index}]") if inst else None
            entered = scan_in is not None and driver_port(scan_in.getNet()) == f"scan_in[{chain}]"
            left = scan_out is not None and reaches_port(scan_out.getNet(), f"scan_out[{chain}]")
            report(f"scan/chain{chain}", entered and left,
                   f"through {name} pins {index}: in {entered}, out {left}")

missing = len(scan_flops) - len(in_chains)
report("scan/coverage", missing == 0, f"{len(in_chains)} of {len(scan_flops)} scan flops in {len(chain_spec)} chains")
for clock in sorted(set(chain_spec.values())):
    sizes = [lengths.get(c, 0) for c, k in chain_spec.items() if k == clock]
    report(f"scan/balance_{clock}", max(sizes) - min(sizes) <= 1, f"chain lengths {sizes}")

# SUPPLIES
unconnected = [f"{inst.getName()}/{iterm.getMTerm().getName()}"
               for inst in block.getInsts() for iterm in inst.getITerms()
               if iterm.getSigType() in ("POWER", "GROUND") and iterm.getNet() is None]
report("supply/connected", not unconnected,
       f"{len(unconnected)} supply pins without a net" + (f", first {unconnected[0]}" if unconnected else ""))

print(f"check_floorplan {args.level}: {'FAILED ' + str(len(failures)) if failures else 'passed'}")
sys.exit(1 if failures else 0)
