"""Holds a placed agr database and the flow settings to the floorplan and scan targets.

Run with openroad -python scripts/check_floorplan.py --db build/agr/3_place.odb [--placed].
Exits non-zero on any miss.
"""
import argparse
import math
import os
import re
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--db", required=True)
parser.add_argument("--settings", default="flow/settings.tcl")
parser.add_argument("--pin-order", default="doc/pin_order.rst")
parser.add_argument("--floorplan-report", help="default: reports/floorplan_size.txt beside the database")
parser.add_argument("--placed", action="store_true", help="legal placement: ECO rooms must be empty")
parser.add_argument("--utilization-tolerance", type=float, default=0.03)
# An ECO database: its rooms are used, and macros, pins and outline must
# stand exactly as in the base database
parser.add_argument("--base", help="base database that the ECO started from")
# The outline frozen at RTL freeze (specification, "RTL freeze and the frozen
# outline"), which neither grows nor shrinks: die width and height, then core
# width and height (um)
parser.add_argument("--frozen-outline", type=float, nargs=4, default=[272.16, 136.08, 267.84, 131.76],
                    metavar=("DIE_W", "DIE_H", "CORE_W", "CORE_H"))
arguments = parser.parse_args([item for item in sys.argv[1:] if item != "--"])

misses = []


def miss(text):
    misses.append(text)
    print("MISS", text)


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^set (\w+) (.+)$", line.strip())
            if match:
                value = match.group(2).strip()
                if value.startswith("{") and value.endswith("}"):
                    value = value[1:-1].split()
                settings[match.group(1)] = value
    return settings


def read_pin_order(path):
    order = {}
    edge = None
    previous = ""
    with open(path) as handle:
        for line in handle.read().splitlines():
            heading = re.match(r"^(South|North|West|East) edge$", previous)
            if re.match(r"^-+$", line) and heading:
                edge = heading.group(1).lower()
                order[edge] = []
            elif edge:
                row = re.match(r"^(\w+)\s{2,}(\S.*)$", line)
                if row and row.group(1) != "bundle":
                    for item in row.group(2).split(","):
                        item = item.strip()
                        bus = re.match(r"^(\w+)\[(\d+):(\d+)\]$", item)
                        if bus:
                            first, last = int(bus.group(2)), int(bus.group(3))
                            step = 1 if last >= first else -1
                            order[edge] += ["%s[%d]" % (bus.group(1), bit) for bit in range(first, last + step, step)]
                        else:
                            order[edge].append(item)
            previous = line
    return order


settings = read_settings(arguments.settings)
database = odb.dbDatabase.create()
odb.read_db(database, arguments.db)
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()


def microns(value):
    return value / dbu


def plain(name):
    return name.replace("\\", "")


def area(box):
    return microns(box.xMax() - box.xMin()) * microns(box.yMax() - box.yMin())


def overlap(first, second):
    return (first.xMin() < second.xMax() and first.xMax() > second.xMin()
            and first.yMin() < second.yMax() and first.yMax() > second.yMin())


def master_area(name):
    master = database.findMaster(name)
    return microns(master.getWidth()) * microns(master.getHeight())


core = block.getCoreArea()
die = block.getDieArea()
insts = list(block.getInsts())
macros = [inst for inst in insts if inst.getMaster().isBlock()]
blockages = list(block.getBlockages())
halo = float(settings["macro_halo"])
spacing_min = float(settings["macro_spacing_min"])

# Outline and utilization
cell_area = 0.0
macro_area = 0.0
for inst in insts:
    master = inst.getMaster()
    size = microns(master.getWidth()) * microns(master.getHeight())
    if master.isBlock():
        macro_area += size
    elif master.getType() != "CORE_SPACER":
        cell_area += size
target = float(settings["target_utilization"])
report_path = arguments.floorplan_report or os.path.join(os.path.dirname(arguments.db), "reports", "floorplan_size.txt")
planned_cells = None
if os.path.exists(report_path):
    with open(report_path) as handle:
        match = re.search(r"standard cells, planned\s+([0-9.]+)", handle.read())
        if match:
            planned_cells = float(match.group(1))
if planned_cells is None:
    miss("no planned cell area in %s" % report_path)
else:
    planned = (planned_cells + macro_area) / area(core)
    print("core %.2f x %.2f um, planned utilization %.1f%%, now %.1f%% (cells %.1f um2, macros %.1f um2)"
          % (microns(core.dx()), microns(core.dy()), 100.0 * planned,
             100.0 * (cell_area + macro_area) / area(core), cell_area, macro_area))
    if abs(planned - target) > arguments.utilization_tolerance:
        miss("planned utilization %.1f%% is not within %.0f points of %.0f%%"
             % (100.0 * planned, 100.0 * arguments.utilization_tolerance, 100.0 * target))
die_w, die_h, core_w, core_h = arguments.frozen_outline
print("outline: die %.2f x %.2f um, core %.2f x %.2f um; frozen die %.2f x %.2f um, core %.2f x %.2f um"
      % (microns(die.dx()), microns(die.dy()), microns(core.dx()), microns(core.dy()), die_w, die_h, core_w, core_h))
# The die from the origin and the core centred in it, both exactly the frozen size
frozen_die = (0.0, 0.0, die_w, die_h)
frozen_core = ((die_w - core_w) / 2, (die_h - core_h) / 2, (die_w + core_w) / 2, (die_h + core_h) / 2)


def corners(box):
    return (microns(box.xMin()), microns(box.yMin()), microns(box.xMax()), microns(box.yMax()))


if any(abs(now - frozen) > 1e-6 for now, frozen in zip(corners(die), frozen_die)):
    miss("die %.2f x %.2f um at (%.2f, %.2f) is not the frozen %.2f x %.2f um at the origin"
         % (microns(die.dx()), microns(die.dy()), microns(die.xMin()), microns(die.yMin()), die_w, die_h))
if any(abs(now - frozen) > 1e-6 for now, frozen in zip(corners(core), frozen_core)):
    miss("core %.2f x %.2f um at (%.2f, %.2f) is not the frozen %.2f x %.2f um at (%.2f, %.2f)"
         % (microns(core.dx()), microns(core.dy()), microns(core.xMin()), microns(core.yMin()), core_w, core_h,
            frozen_core[0], frozen_core[1]))
if abs(microns(die.dx()) / microns(die.dy()) - float(settings["outline_aspect"])) > 0.001:
    miss("outline %.2f x %.2f um is not %s:1" % (microns(die.dx()), microns(die.dy()), settings["outline_aspect"]))

# Macros: orientation, core, flush edges, spacing, keep-outs
for inst in macros:
    name = plain(inst.getName())
    box = inst.getBBox()
    if inst.getOrient() not in ("R0", "MY"):
        miss("macro %s is %s, not R0 or MY" % (name, inst.getOrient()))
    if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
        miss("macro %s is %s, not fixed" % (name, inst.getPlacementStatus()))
    if box.xMin() < core.xMin() or box.yMin() < core.yMin() or box.xMax() > core.xMax() or box.yMax() > core.yMax():
        miss("macro %s leaves the core" % name)
    for gap in (box.xMin() - core.xMin(), core.xMax() - box.xMax(), box.yMin() - core.yMin(), core.yMax() - box.yMax()):
        if 0 < microns(gap) < spacing_min:
            miss("macro %s stands %.2f um off a core edge, neither flush nor clear" % (name, microns(gap)))
    keepout = odb.Rect(box.xMin() - round(halo * dbu), box.yMin() - round(halo * dbu),
                       box.xMax() + round(halo * dbu), box.yMax() + round(halo * dbu))
    covered = False
    for blockage in blockages:
        shape = blockage.getBBox()
        if (shape.xMin() <= max(keepout.xMin(), core.xMin()) and shape.yMin() <= max(keepout.yMin(), core.yMin())
                and shape.xMax() >= min(keepout.xMax(), core.xMax()) and shape.yMax() >= min(keepout.yMax(), core.yMax())):
            covered = True
    if not covered:
        miss("macro %s has no keep-out of %.1f um" % (name, halo))
for index, first in enumerate(macros):
    for second in macros[index + 1:]:
        a, b = first.getBBox(), second.getBBox()
        gap_x = max(a.xMin() - b.xMax(), b.xMin() - a.xMax())
        gap_y = max(a.yMin() - b.yMax(), b.yMin() - a.yMax())
        if microns(max(gap_x, gap_y)) < spacing_min:
            miss("macros %s and %s are %.2f um apart" % (plain(first.getName()), plain(second.getName()),
                                                          microns(max(gap_x, gap_y))))

# Bank arrangement: row SRAM mirrored, deadline SRAM east of it
banks = {}
for inst in macros:
    match = re.search(r"g_bank\[(\d+)\]\.u_bank\.u_(row|deadline)_ram\.", plain(inst.getName()))
    if match:
        banks.setdefault(int(match.group(1)), {})[match.group(2)] = inst
for bank, pair in sorted(banks.items()):
    if set(pair) != {"row", "deadline"}:
        miss("bank %d lacks an SRAM" % bank)
        continue
    row, deadline = pair["row"], pair["deadline"]
    if row.getOrient() != "MY" or deadline.getOrient() != "R0":
        miss("bank %d SRAMs are %s and %s, not MY and R0" % (bank, row.getOrient(), deadline.getOrient()))
    channel = microns(deadline.getBBox().xMin() - row.getBBox().xMax())
    if abs(channel - float(settings["bank_channel"])) > 0.5:
        miss("bank %d channel is %.2f um" % (bank, channel))

# Against the base database: every macro at its location and orientation,
# every pin on its shape, and the same outline
if arguments.base:
    base_database = odb.dbDatabase.create()
    odb.read_db(base_database, arguments.base)
    base_block = base_database.getChip().getBlock()
    base_macros = {inst.getName(): inst for inst in base_block.getInsts() if inst.getMaster().isBlock()}
    now_macros = {inst.getName(): inst for inst in macros}
    for name in sorted(set(base_macros) | set(now_macros)):
        if name not in now_macros:
            miss("macro %s of the base database is gone" % plain(name))
            continue
        if name not in base_macros:
            miss("macro %s is not in the base database" % plain(name))
            continue
        old, new = base_macros[name], now_macros[name]
        if old.getLocation() != new.getLocation() or old.getOrient() != new.getOrient():
            miss("macro %s moved from its base place %.3f %.3f %s to %.3f %.3f %s"
                 % (plain(name), microns(old.getLocation()[0]), microns(old.getLocation()[1]), old.getOrient(),
                    microns(new.getLocation()[0]), microns(new.getLocation()[1]), new.getOrient()))
    base_die = base_block.getDieArea()
    if (base_die.xMin(), base_die.yMin(), base_die.xMax(), base_die.yMax()) != (die.xMin(), die.yMin(), die.xMax(), die.yMax()):
        miss("die differs from the base database")

    def pin_shapes(chosen):
        return {bterm.getName(): sorted((pin.getBBox().xMin(), pin.getBBox().yMin(), pin.getBBox().xMax(),
                                         pin.getBBox().yMax()) for pin in bterm.getBPins())
                for bterm in chosen.getBTerms()}

    base_pins, now_pins = pin_shapes(base_block), pin_shapes(block)
    for name in sorted(set(base_pins) | set(now_pins)):
        if base_pins.get(name) != now_pins.get(name):
            miss("pin %s differs from the base database" % name)
    print("against %s: %d macros, %d pins compared" % (arguments.base, len(base_macros), len(base_pins)))

# ECO room: each bank channel, and beside the register block. An ECO
# database has used them.
or_gate = master_area("OR2x2_ASAP7_75t_L")
buffer = master_area("BUFx2_ASAP7_75t_L")
scan_flop = master_area("SDFHx1_ASAP7_75t_L")
bank_room_needed = 64 * (or_gate + buffer)
register_room_needed = 64 * (scan_flop + or_gate + buffer)
rooms = [blockage for blockage in blockages
         if not any(overlap(blockage.getBBox(), inst.getBBox()) for inst in macros)]
used_rooms = set()


def room_cells(box):
    taken = 0.0
    for inst in insts:
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        cell = inst.getBBox()
        if overlap(cell, box):
            taken += area(odb.Rect(max(cell.xMin(), box.xMin()), max(cell.yMin(), box.yMin()),
                                   min(cell.xMax(), box.xMax()), min(cell.yMax(), box.yMax())))
    return taken


for bank, pair in sorted(banks.items()):
    if set(pair) != {"row", "deadline"}:
        continue
    left, right = pair["row"].getBBox().xMax(), pair["deadline"].getBBox().xMin()
    bottom, top = pair["row"].getBBox().yMin(), pair["row"].getBBox().yMax()
    found = [room for room in rooms if room.getBBox().xMin() >= left and room.getBBox().xMax() <= right
             and room.getBBox().yMin() >= bottom and room.getBBox().yMax() <= top]
    room_area = sum(area(room.getBBox()) for room in found)
    used_rooms.update(id(room) for room in found)
    if room_area < bank_room_needed and not arguments.base:
        miss("bank %d channel reserves %.1f um2 for the ECO, %.1f needed" % (bank, room_area, bank_room_needed))
    if arguments.placed and any(room_cells(room.getBBox()) > 0 for room in found):
        miss("cells stand in the ECO room of bank %d" % bank)

register_cells = [inst for inst in insts if plain(inst.getName()).startswith("u_regs.") and inst.isPlaced()]
others = [room for room in rooms if id(room) not in used_rooms]
if not register_cells:
    miss("no placed register block cells")
elif not others and not arguments.base:
    miss("no ECO room outside the bank channels")
elif arguments.base:
    pass
else:
    centre_x = sum(inst.getLocation()[0] for inst in register_cells) / len(register_cells)
    centre_y = sum(inst.getLocation()[1] for inst in register_cells) / len(register_cells)

    def room_distance(room):
        box = room.getBBox()
        return math.hypot((box.xMin() + box.xMax()) / 2 - centre_x, (box.yMin() + box.yMax()) / 2 - centre_y)

    nearest = min(others, key=room_distance)
    distance = microns(room_distance(nearest))
    print("register ECO room %.1f um2, %.1f um from the register block" % (area(nearest.getBBox()), distance))
    if area(nearest.getBBox()) < register_room_needed:
        miss("register ECO room is %.1f um2, %.1f needed" % (area(nearest.getBBox()), register_room_needed))
    if distance > 40.0:
        miss("register ECO room is %.1f um from the register block" % distance)
    if arguments.placed and room_cells(nearest.getBBox()) > 0:
        miss("cells stand in the register ECO room")

# Pins: side and order from the pin order document
pin_order = read_pin_order(arguments.pin_order)
listed = {pin: edge for edge, pins in pin_order.items() for pin in pins}
ports = {bterm.getName(): bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")}
for name in sorted(set(ports) - set(listed)):
    miss("port %s is not in the pin order" % name)
for name in sorted(set(listed) - set(ports)):
    miss("pin order names %s, which is no port" % name)


def pin_side(bterm):
    box = bterm.getBPins()[0].getBBox()
    centre_x = (box.xMin() + box.xMax()) / 2
    centre_y = (box.yMin() + box.yMax()) / 2
    if box.yMin() <= die.yMin():
        return "south", centre_x
    if box.yMax() >= die.yMax():
        return "north", centre_x
    if box.xMin() <= die.xMin():
        return "west", centre_y
    if box.xMax() >= die.xMax():
        return "east", centre_y
    return "inside", 0


for edge, pins in pin_order.items():
    previous = None
    for pin in pins:
        if pin not in ports or not ports[pin].getBPins():
            continue
        side, position = pin_side(ports[pin])
        if side != edge:
            miss("pin %s is on the %s edge, not the %s" % (pin, side, edge))
            continue
        if previous is not None and position <= previous[1]:
            miss("pin %s is out of order after %s on the %s edge" % (pin, previous[0], edge))
        previous = (pin, position)

# Scan chains, traced in the database from scan_in to scan_out
def clock_source(iterm):
    for _ in range(32):
        net = iterm.getNet()
        if net is None:
            return None
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        drivers = [candidate for candidate in net.getITerms() if candidate.isOutputSignal()]
        if not drivers:
            return None
        inst = drivers[0].getInst()
        iterm = inst.findITerm("CLK") or inst.findITerm("A")
        if iterm is None:
            return None
    return None


def next_scan_flop(net):
    """The scan flop or scan_out port that a chain net reaches, through buffers."""
    pending = [net]
    seen = set()
    while pending:
        net = pending.pop(0)
        if net.getName() in seen:
            continue
        seen.add(net.getName())
        for bterm in net.getBTerms():
            if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out"):
                return None, bterm.getName()
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            if iterm.getMTerm().getName() == "SI":
                return iterm.getInst(), None
            if iterm.getMTerm().getName() == "A" and re.match(r"^(BUF|HB)", iterm.getInst().getMaster().getName()):
                output = iterm.getInst().findITerm("Y").getNet()
                if output is not None:
                    pending.append(output)
    return None, None


scan_flops = {inst.getName() for inst in insts if inst.getMaster().getName().startswith("SDFH")}
plain_flops = [plain(inst.getName()) for inst in insts
               if re.match(r"^DFF|^DFFHQN", inst.getMaster().getName())]
if plain_flops:
    miss("%d flops are not scan flops, for example %s" % (len(plain_flops), plain_flops[0]))
chained = set()
lengths = []
chain_count = int(settings["scan_chain_count"])
for index in range(chain_count):
    bterm = block.findBTerm("scan_in[%d]" % index)
    if bterm is None or bterm.getNet() is None:
        miss("scan_in[%d] drives nothing" % index)
        continue
    net = bterm.getNet()
    domains = set()
    last = None
    length = 0
    while True:
        inst, port = next_scan_flop(net)
        if inst is None:
            break
        if inst.getName() in chained:
            miss("flop %s is on two chains" % plain(inst.getName()))
            break
        chained.add(inst.getName())
        domains.add(clock_source(inst.findITerm("CLK")))
        last = inst
        length += 1
        net = inst.findITerm("QN").getNet()
        if net is None:
            break
    if port != "scan_out[%d]" % index:
        miss("chain %d does not end on scan_out[%d]" % (index, index))
    if len(domains) != 1:
        miss("chain %d mixes clock domains %s" % (index, sorted(str(domain) for domain in domains)))
    if last is not None and re.search(r"\.stage1_q(\[\d+\])?\$", plain(last.getName())):
        miss("chain %d ends on synchronizer first stage %s" % (index, plain(last.getName())))
    lengths.append(length)
print("scan chains: %d, lengths %d to %d" % (len(lengths), min(lengths or [0]), max(lengths or [0])))
unchained = scan_flops - chained
if unchained:
    miss("%d scan flops are on no chain, for example %s" % (len(unchained), plain(sorted(unchained)[0])))

# Power grid layers, and M7 straps within a tenth of the M7 tracks
supply_layers = set()
m7_straps = {}
for net in block.getNets():
    if net.getSigType() not in ("POWER", "GROUND"):
        continue
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                continue
            layer = box.getTechLayer().getName()
            supply_layers.add(layer)
            if layer == "M7" and box.getDY() > box.getDX():
                m7_straps[(box.xMin(), box.xMax())] = box.getDX()
wanted = set(settings["power_layers"])
if not wanted <= supply_layers:
    miss("power grid lacks %s" % sorted(wanted - supply_layers))
m7 = database.getTech().findLayer("M7")
m7_pitch = m7.getPitch()
m7_tracks = sum(math.ceil((width + m7.getSpacing()) / m7_pitch) for width in m7_straps.values())
m7_share = m7_tracks / (core.dx() / m7_pitch)
print("M7 straps take %.1f%% of the M7 tracks" % (100.0 * m7_share))
if m7_share > float(settings["m7_track_share_limit"]):
    miss("M7 straps take %.1f%% of the M7 tracks" % (100.0 * m7_share))

# Routing layers: signals on M2 to M7, supplies up to M9
if settings["signal_layers"] != ["M2", "M7"]:
    miss("flow routes signals on %s, not M2 to M7" % "-".join(settings["signal_layers"]))
if not set(settings["clock_layers"]) <= {"M2", "M3", "M4", "M5", "M6", "M7"}:
    miss("flow routes clocks on %s, outside M2 to M7" % "-".join(settings["clock_layers"]))
def wire_layers(wire):
    """Layers on which the wire has a segment or a patch."""
    found = set()
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    at_point = False
    while True:
        op = decoder.next()
        if op == odb.dbWireDecoder.END_DECODE:
            break
        if op in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            if at_point:
                found.add(decoder.getLayer().getName())
            at_point = True
        elif op == odb.dbWireDecoder.RECT:
            found.add(decoder.getLayer().getName())
        elif op in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            at_point = True
        elif op in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                    odb.dbWireDecoder.VWIRE):
            at_point = False
    return found


signal_wire_layers = set()
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
        continue
    signal_wire_layers |= wire_layers(net.getWire())
outside = signal_wire_layers - {"M2", "M3", "M4", "M5", "M6", "M7"}
if outside:
    miss("signal wires on %s" % sorted(outside))

if misses:
    print("check_floorplan: %d misses" % len(misses))
    sys.exit(1)
print("check_floorplan: all targets met")
