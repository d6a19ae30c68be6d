import os
import re
import sys

import odb
from openroad import Design, Tech

PLAIN_FLOP = re.compile(r"^DFFHQNx(\d)_ASAP7_75t_(\w+)$")
SCAN_FLOP = re.compile(r"^SDFHx\d_ASAP7_75t_\w+$")
FIRST_SYNC_STAGE = re.compile(r"sync_stage1")
GATE_MASTER = "AND2x2_ASAP7_75t_R"
PORT_BUFFER_MASTER = "BUFx4f_ASAP7_75t_R"


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def port_net(block, name):
    bterm = block.findBTerm(name)
    if bterm is None:
        print(f"SCAN port {name} is missing")
        sys.exit(1)
    net = bterm.getNet()
    if net is None:
        net = odb.dbNet_create(block, name)
        bterm.connect(net)
    return net


def free_scan_output(block, chain):
    """The RTL ties each scan output low: the tie is removed so that the chain can drive the port."""
    net = port_net(block, f"scan_out[{chain}]")
    for iterm in list(net.getITerms()):
        if iterm.isOutputSignal():
            tie = iterm.getInst()
            iterm.disconnect()
            if all(it.getNet() is None for it in tie.getITerms() if it.isOutputSignal()):
                odb.dbInst_destroy(tie)
    return net


def output_net(block, inst, pin):
    iterm = inst.findITerm(pin)
    net = iterm.getNet()
    if net is None:
        net = odb.dbNet_create(block, f"{inst.getName()}_{pin}_scan")
        iterm.connect(net)
    return net


def enable_gate(block, name, source, target, location):
    """An AND gate with scan_en between a chain's end and its port. The scan ports are timed in the
    functional mode too, where scan_en is held low, so the gate makes them constant there; in the
    shift mode it passes the chain."""
    gate = odb.dbInst_create(block, tech.getDB().findMaster(GATE_MASTER), name)
    gate.findITerm("A").connect(source)
    gate.findITerm("B").connect(port_net(block, "scan_en"))
    gate.findITerm("Y").connect(target)
    gate.setLocation(*location)
    gate.setPlacementStatus("PLACED")
    return target


def clock_root(block, net, seen=None):
    """Follow a clock net back through buffers, inverters and clock gates to its port."""
    seen = seen or set()
    while net is not None and net.getName() not in seen:
        seen.add(net.getName())
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        driver = None
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                driver = iterm
                break
        if driver is None:
            return net.getName()
        source = driver.getInst()
        inputs = [it for it in source.getITerms()
                  if it.isInputSignal() and it.getNet() is not None]
        clocks = [it for it in inputs if it.getMTerm().getName() in ("CLK", "A")]
        if not clocks:
            return net.getName()
        net = clocks[0].getNet()
    return net.getName() if net else "none"


def swap(design, block):
    db = design.getTech().getDB()
    scan_enable = port_net(block, "scan_en")
    swapped = 0
    for inst in list(block.getInsts()):
        match = PLAIN_FLOP.match(inst.getMaster().getName())
        if not match:
            continue
        drive, flavor = match.groups()
        twin = db.findMaster(f"SDFHx{drive}_ASAP7_75t_{flavor}")
        name = inst.getName()
        nets = {it.getMTerm().getName(): it.getNet() for it in inst.getITerms()}
        placement = (inst.getLocation(), inst.getOrient(), inst.getPlacementStatus())
        group = inst.getGroup()
        odb.dbInst_destroy(inst)

        scan_flop = odb.dbInst_create(block, twin, name)
        scan_flop.setLocation(*placement[0])
        scan_flop.setOrient(placement[1])
        scan_flop.setPlacementStatus(placement[2])
        if group is not None:
            group.addInst(scan_flop)
        for pin in ("CLK", "D", "QN"):
            if nets.get(pin) is not None:
                scan_flop.findITerm(pin).connect(nets[pin])
        scan_flop.findITerm("SE").connect(scan_enable)
        swapped += 1
    print(f"SCAN swapped {swapped} flops for scan flops")
    remaining = [i.getName() for i in block.getInsts()
                 if i.getMaster().isSequential() and not SCAN_FLOP.match(i.getMaster().getName())
                 and not i.getMaster().getName().startswith("ICG") and not i.getMaster().isBlock()]
    if remaining:
        print(f"SCAN {len(remaining)} registers have no scan twin, first {remaining[0]}")
        sys.exit(1)


def serpentine(flops, band):
    """Order flops along horizontal bands, alternating direction from band to band."""
    def key(inst):
        x, y = inst.getLocation()
        row = y // band
        return (row, x if row % 2 == 0 else -x)
    return sorted(flops, key=key)


def stitch(design, block, chains_by_clock, gated):
    dbu = block.getDbUnitsPerMicron()
    db = design.getTech().getDB()
    flops = [i for i in block.getInsts() if SCAN_FLOP.match(i.getMaster().getName())]
    by_clock = {}
    for flop in flops:
        root = clock_root(block, flop.findITerm("CLK").getNet())
        by_clock.setdefault(root, []).append(flop)
    for root, members in sorted(by_clock.items()):
        print(f"SCAN clock {root}: {len(members)} flops")
    unknown = set(by_clock) - set(chains_by_clock)
    if unknown:
        print(f"SCAN flops on clocks without chains: {sorted(unknown)}")
        sys.exit(1)

    buffer_master = db.findMaster("BUFx2_ASAP7_75t_L")
    band = int(10 * dbu)
    for root, chain_ids in chains_by_clock.items():
        members = serpentine(by_clock.get(root, []), band)
        count = len(chain_ids)
        for position, chain in enumerate(chain_ids):
            part = members[position * len(members) // count:(position + 1) * len(members) // count]
            if not part:
                print(f"SCAN chain {chain} on {root} is empty")
                sys.exit(1)

            # A chain must never end on the first stage of a synchronizer, so move one earlier.
            if FIRST_SYNC_STAGE.search(part[-1].getName()):
                for index in range(len(part) - 2, -1, -1):
                    if not FIRST_SYNC_STAGE.search(part[index].getName()):
                        part.append(part.pop(index))
                        break

            previous = port_net(block, f"scan_in[{chain}]")
            if gated:
                previous = enable_gate(block, f"scan_in_gate_{chain}", previous,
                                       odb.dbNet_create(block, f"scan_in_gated_{chain}"),
                                       part[0].getLocation())
            for flop in part:
                flop.findITerm("SI").connect(previous)
                previous = output_net(block, flop, "QN")

            out_net = free_scan_output(block, chain)
            if gated:
                # The gate drives a port buffer beside the port, as every other output has: the
                # fourth and fifth passes, with the gate on the port, broke the slew limit there.
                gated_net = odb.dbNet_create(block, f"scan_out_gated_{chain}")
                enable_gate(block, f"scan_out_gate_{chain}", previous, gated_net, part[-1].getLocation())
                port_box = block.findBTerm(f"scan_out[{chain}]").getBBox()
                driver = odb.dbInst_create(block, db.findMaster(PORT_BUFFER_MASTER), f"scan_out_buffer_{chain}")
                driver.findITerm("A").connect(gated_net)
                driver.findITerm("Y").connect(out_net)
                driver.setLocation(port_box.xCenter(), port_box.yCenter())
                driver.setPlacementStatus("PLACED")
            else:
                driver = odb.dbInst_create(block, buffer_master, f"scan_out_buffer_{chain}")
                driver.findITerm("A").connect(previous)
                driver.findITerm("Y").connect(out_net)
                driver.setLocation(*part[-1].getLocation())
                driver.setPlacementStatus("PLACED")
            print(f"SCAN chain {chain}: {len(part)} flops on {root}, "
                  f"from {part[0].getName()} to {part[-1].getName()}")


def connect_partitions(design, block):
    """Chains that run inside a partition end on the top's scan output of the same number."""
    for name in design.evalTclString("dict keys $scan_partitions").split():
        inst = block.findInst(name)
        numbers = design.evalTclString(f"dict get $scan_partitions {name}").split()
        for index, chain in enumerate(int(n) for n in numbers):
            out_net = free_scan_output(block, chain)
            partition_out = inst.findITerm(f"scan_out[{index}]")
            if partition_out.getNet() is not None:
                print(f"SCAN {name}/scan_out[{index}] already drives a net")
                sys.exit(1)
            # A port buffer stands between the partition's pin and the port: the sixth pass, with
            # the pin on the port, failed the port buffer check on all 14 such outputs.
            pin_net = odb.dbNet_create(block, f"scan_out_partition_{chain}")
            partition_out.connect(pin_net)
            port_box = block.findBTerm(f"scan_out[{chain}]").getBBox()
            driver = odb.dbInst_create(block, tech.getDB().findMaster(PORT_BUFFER_MASTER),
                                       f"scan_out_buffer_{chain}")
            driver.findITerm("A").connect(pin_net)
            driver.findITerm("Y").connect(out_net)
            driver.setLocation(port_box.xCenter(), port_box.yCenter())
            driver.setPlacementStatus("PLACED")
            print(f"SCAN chain {chain}: through {name} from scan_in[{chain}] to scan_out[{chain}]")


level = os.environ["LEVEL"]
build = os.environ["BUILD_DIR"]
step = sys.argv[1]
source, target = sys.argv[2], sys.argv[3]
flow_dir = os.path.dirname(os.path.abspath(__file__))

tech = Tech()
design = Design(tech)
design.readDb(source)
design.evalTclString(f"source {flow_dir}/levels/{level}.tcl")
block = design.getBlock()

if step == "swap":
    swap(design, block)
elif step == "stitch":
    # scan_chains pairs each clock port with the numbers of its chains.
    chains_by_clock = {}
    for clock in design.evalTclString("dict keys $scan_chains").split():
        numbers = design.evalTclString(f"dict get $scan_chains {clock}").split()
        chains_by_clock[clock] = [int(n) for n in numbers]
    # scan_port_gates: the level gates the scan ports of its own chains with scan_en. A partition's
    # gates are inside it, so its view has no functional-mode arcs on them.
    gated = design.evalTclString("expr {[info exists scan_port_gates] && $scan_port_gates}") == "1"
    stitch(design, block, chains_by_clock, gated)
    if design.evalTclString("info exists scan_partitions") == "1":
        connect_partitions(design, block)
    if gated:
        print("SCAN scan ports gated with scan_en")
else:
    print(f"SCAN unknown step {step}")
    sys.exit(1)

# Buffers added on the scan outputs need their supply pins joined to the grid.
design.evalTclString("global_connect")
design.writeDb(target)
