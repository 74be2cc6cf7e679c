"""Holds the hand-off folder of agr to its database and its views to each other.

Run with openroad -python scripts/check_handoff.py --dir build/handoff --db build/eco/physical/7_eco.odb.
Exits non-zero on any miss.
"""
import argparse
import hashlib
import os
import re
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--dir", required=True, help="hand-off folder")
parser.add_argument("--db", required=True, help="database the views were built from")
arguments = parser.parse_args([item for item in sys.argv[1:] if item != "--"])

CORNERS = ["ss", "tt", "ff"]
VIEWS = (["agr.gds", "agr.lef", "agr.v", "agr_pwr.v", "agr_func.sdc", "agr_shift.sdc", "README.txt"]
         + ["agr_%s.lib" % corner for corner in CORNERS]
         + ["agr_%s.spef" % corner for corner in CORNERS])

misses = []


def miss(text):
    misses.append(text)
    print("MISS", text)


def path(name):
    return os.path.join(arguments.dir, name)


def some(names, count=5):
    names = sorted(names)
    if not names:
        return "none"
    text = " ".join(names[:count])
    return text + (" and %d more" % (len(names) - count) if len(names) > count else "")


# Views present
for name in VIEWS:
    if not os.path.isfile(path(name)):
        miss("%s is missing" % name)
    elif os.path.getsize(path(name)) == 0:
        miss("%s is empty" % name)
present = {name for name in VIEWS if os.path.isfile(path(name)) and os.path.getsize(path(name)) > 0}


# Database
database = odb.dbDatabase.create()
odb.read_db(database, arguments.db)
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
die_size = (die.dx() / dbu, die.dy() / dbu)
signal_terms = {}
supply_terms = {}
for bterm in block.getBTerms():
    layers = {box.getTechLayer().getName() for bpin in bterm.getBPins() for box in bpin.getBoxes()}
    if bterm.getSigType() in ("POWER", "GROUND"):
        supply_terms[bterm.getName()] = layers
    else:
        signal_terms[bterm.getName()] = (bterm.getIoType().lower(), layers)
# Layers closed to the chip, up to the top of the supply pins. The bump
# layer above them stays open.
routing_layers = [layer for layer in database.getTech().getLayers() if layer.getType() == "ROUTING"]
top_supply = max((layer.getRoutingLevel() for layer in routing_layers
                  if any(layer.getName() in layers for layers in supply_terms.values())), default=len(routing_layers))
routing_layers = [layer.getName() for layer in routing_layers if layer.getRoutingLevel() <= top_supply]
print("database: %s, die %.3f x %.3f um, %d signal and %d supply ports"
      % (arguments.db, die_size[0], die_size[1], len(signal_terms), len(supply_terms)))


# LEF
def read_lef(file_name):
    macro = {"pins": {}, "obstructions": {}}
    pin = None
    layer = None
    in_obstruction = False
    with open(file_name) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if not words:
                continue
            keyword = words[0]
            if keyword == "MACRO":
                macro["name"] = words[1]
            elif keyword == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif keyword == "PIN":
                pin = {"direction": "", "use": "SIGNAL", "layers": {}}
                macro["pins"][words[1]] = pin
            elif keyword == "END" and pin is not None and len(words) > 1 and words[1] in macro["pins"]:
                pin = None
            elif keyword == "DIRECTION" and pin is not None:
                pin["direction"] = words[1].lower()
            elif keyword == "USE" and pin is not None:
                pin["use"] = words[1]
            elif keyword == "OBS":
                in_obstruction = True
                pin = None
            elif keyword == "END" and in_obstruction and len(words) == 1:
                in_obstruction = False
            elif keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT":
                rect = tuple(float(value) for value in words[1:5])
                if in_obstruction:
                    macro["obstructions"].setdefault(layer, []).append(rect)
                elif pin is not None:
                    pin["layers"].setdefault(layer, []).append(rect)
    return macro


lef = None
if "agr.lef" in present:
    lef = read_lef(path("agr.lef"))
    if lef.get("name") != "agr":
        miss("agr.lef: macro is %s, not agr" % lef.get("name"))
    size = lef.get("size", (0.0, 0.0))
    if abs(size[0] - die_size[0]) > 1.0 / dbu or abs(size[1] - die_size[1]) > 1.0 / dbu:
        miss("agr.lef: SIZE %.3f BY %.3f against the database's die %.3f x %.3f um"
             % (size[0], size[1], die_size[0], die_size[1]))
    lef_signals = {name: pin for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    lef_supplies = {name: pin for name, pin in lef["pins"].items() if pin["use"] in ("POWER", "GROUND")}

    # Pin layers as placed in the database
    for name, pin in sorted(lef_signals.items()):
        if name in signal_terms and set(pin["layers"]) != signal_terms[name][1]:
            miss("agr.lef: pin %s on %s, in the database on %s"
                 % (name, " ".join(sorted(pin["layers"])), " ".join(sorted(signal_terms[name][1]))))
    if set(lef_supplies) != set(supply_terms):
        miss("agr.lef: supply pins %s, in the database %s" % (some(lef_supplies), some(supply_terms)))
    for name, pin in sorted(lef_supplies.items()):
        for layer in ("M8", "M9"):
            if layer not in pin["layers"]:
                miss("agr.lef: supply pin %s has no shape on %s" % (name, layer))

    # The chip routes nothing over the block
    outline = (0.0, 0.0, die_size[0], die_size[1])
    for layer in routing_layers:
        rects = lef["obstructions"].get(layer, [])
        if not any(all(abs(a - b) < 1.0 / dbu for a, b in zip(rect, outline)) for rect in rects):
            miss("agr.lef: no obstruction over the whole outline on %s" % layer)


# Liberty
def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return re.findall(r'"[^"]*"|[(){}:;,]|[^\s(){}:;,"]+', text)


def liberty_groups(tokens):
    """Nested groups as (kind, name, attributes, children), with the quotes taken off the values."""
    root = ("root", "", {}, [])
    stack = [root]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            stack.pop()
            position += 1
            continue
        if position + 2 < len(tokens) and tokens[position + 1] == ":":
            stack[-1][2][token] = tokens[position + 2].strip('"')
            position += 3
            if position < len(tokens) and tokens[position] == ";":
                position += 1
            continue
        if position + 1 < len(tokens) and tokens[position + 1] == "(":
            close = tokens.index(")", position)
            parameters = [item.strip('"') for item in tokens[position + 2:close] if item != ","]
            after = tokens[close + 1] if close + 1 < len(tokens) else ";"
            if after == "{":
                group = (token, parameters[0] if parameters else "", {}, [])
                stack[-1][3].append(group)
                stack.append(group)
                position = close + 2
            else:
                stack[-1][2].setdefault(token, []).append(parameters)
                position = close + 2 if after == ";" else close + 1
            continue
        position += 1
    return root


def find(group, kind):
    return [child for child in group[3] if child[0] == kind]


def read_liberty(file_name):
    with open(file_name) as handle:
        root = liberty_groups(liberty_tokens(handle.read()))
    libraries = find(root, "library")
    if not libraries:
        return None
    library = libraries[0]
    cells = [cell for cell in find(library, "cell") if cell[1] == "agr"]
    result = {"library": library[1], "pins": {}, "supplies": set(), "clock_to_output": {}}
    if not cells:
        return result
    cell = cells[0]
    pins = find(cell, "pin") + [pin for bus in find(cell, "bus") for pin in find(bus, "pin")]
    for pin in pins:
        result["pins"][pin[1]] = pin[2].get("direction", "")
        for timing in find(pin, "timing"):
            if timing[2].get("timing_type") not in ("rising_edge", "falling_edge"):
                continue
            tables = []
            for table in find(timing, "cell_rise") + find(timing, "cell_fall"):
                index = [float(value) for row in table[2].get("index_1", []) for item in row for value in item.split(",")]
                values = [float(value) for row in table[2].get("values", []) for item in row for value in item.split(",")]
                tables.append((index, values))
            result["clock_to_output"][(pin[1], timing[2].get("related_pin"))] = tables
    result["supplies"] = {pg_pin[1] for pg_pin in find(cell, "pg_pin")}
    return result


liberty = {}
for corner in CORNERS:
    name = "agr_%s.lib" % corner
    if name not in present:
        continue
    model = read_liberty(path(name))
    if model is None or not model["pins"]:
        miss("%s: no cell agr" % name)
        continue
    if model["library"] != "agr_%s" % corner:
        miss("%s: library is named %s" % (name, model["library"]))
    liberty[corner] = model


# Netlists
def read_ports(file_name):
    ports = {}
    with open(file_name) as handle:
        text = handle.read()
    module = re.search(r"^module agr\b.*?^endmodule", text, flags=re.S | re.M)
    if not module:
        return None
    for match in re.finditer(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", module.group(0), flags=re.M):
        direction, high, low, names = match.groups()
        for base in (item.strip() for item in names.split(",")):
            if high is None:
                ports[base] = direction
            else:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports["%s[%d]" % (base, bit)] = direction
    return ports


netlists = {}
for name in ("agr.v", "agr_pwr.v"):
    if name in present:
        ports = read_ports(path(name))
        if ports is None:
            miss("%s: no module agr" % name)
        else:
            netlists[name] = ports


# Pins of every view against the LEF's
def compare(label, pins, reference, reference_label):
    only_here = set(pins) - set(reference)
    only_there = set(reference) - set(pins)
    if only_here:
        miss("%s has pins that %s lacks: %s" % (label, reference_label, some(only_here)))
    if only_there:
        miss("%s lacks pins of %s: %s" % (label, reference_label, some(only_there)))
    turned = [name for name in set(pins) & set(reference) if pins[name] != reference[name]]
    if turned:
        miss("%s gives other directions than %s: %s" % (label, reference_label, some(turned)))


if lef is not None:
    lef_directions = {name: pin["direction"] for name, pin in lef_signals.items()}
    database_directions = {name: term[0] for name, term in signal_terms.items()}
    compare("agr.lef", lef_directions, database_directions, "the database")
    for corner, model in sorted(liberty.items()):
        compare("agr_%s.lib" % corner, model["pins"], lef_directions, "agr.lef")
        if model["supplies"] != set(lef_supplies):
            miss("agr_%s.lib: supply pins %s, agr.lef %s" % (corner, some(model["supplies"]), some(lef_supplies)))
    if "agr.v" in netlists:
        compare("agr.v", netlists["agr.v"], lef_directions, "agr.lef")
    if "agr_pwr.v" in netlists:
        signals = {name: direction for name, direction in netlists["agr_pwr.v"].items() if name not in lef_supplies}
        compare("agr_pwr.v", signals, lef_directions, "agr.lef")
        missing = set(lef_supplies) - set(netlists["agr_pwr.v"])
        if missing:
            miss("agr_pwr.v lacks the supply ports %s" % some(missing))


# Clock-to-output at the three corners
# A model written with several corners loaded gives the fast corner the slow
# clock-to-output, so equal tables on a register output mean a mixed session.
# The delays must also fall from SS to TT to FF.
def at_load(tables, load=4.0):
    """Worse of rise and fall at the load, interpolated in the load index."""
    result = []
    for index, values in tables:
        if len(index) < 2 or len(index) != len(values):
            result.append(max(values))
            continue
        upper = next((position for position, value in enumerate(index) if value >= load), len(index) - 1)
        upper = max(upper, 1)
        fraction = (load - index[upper - 1]) / (index[upper] - index[upper - 1])
        result.append(values[upper - 1] + fraction * (values[upper] - values[upper - 1]))
    return max(result)


if len(liberty) == len(CORNERS):
    arcs = set.intersection(*(set(model["clock_to_output"]) for model in liberty.values()))
    if not arcs:
        miss("no clock-to-output arc on any output in all three models")
    equal = []
    unordered = []
    for arc in sorted(arcs):
        tables = [liberty[corner]["clock_to_output"][arc] for corner in CORNERS]
        if tables[0] == tables[1] or tables[1] == tables[2] or tables[0] == tables[2]:
            equal.append(arc[0])
        elif not at_load(tables[0]) > at_load(tables[1]) > at_load(tables[2]):
            unordered.append(arc[0])
    if equal:
        miss("the same clock-to-output at two corners on %d of %d outputs: %s"
             % (len(equal), len(arcs), some(equal)))
    if unordered:
        miss("clock-to-output not falling from SS to TT to FF on %d outputs: %s" % (len(unordered), some(unordered)))
    for arc in sorted(arcs):
        if arc[0] in ("rel_valid", "req_valid", "arr0_ready", "hreadyout"):
            print("clock-to-output %s from %s at 4 fF: %s" % (arc[0], arc[1], ", ".join(
                "%s %.1f ps" % (corner.upper(), at_load(liberty[corner]["clock_to_output"][arc])) for corner in CORNERS)))
    print("liberty: %d clock-to-output arcs compared over three corners" % len(arcs))


# Parasitics and the record of the database
for corner in CORNERS:
    name = "agr_%s.spef" % corner
    if name in present:
        with open(path(name)) as handle:
            head = handle.read(4096)
        if not re.search(r'^\*DESIGN\s+"agr"', head, flags=re.M):
            miss("%s: no *DESIGN \"agr\" in its header" % name)
if "README.txt" in present:
    with open(path("README.txt")) as handle:
        readme = handle.read()
    digest = hashlib.sha256()
    with open(arguments.db, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 20), b""):
            digest.update(chunk)
    if digest.hexdigest() not in readme:
        miss("README.txt does not give the database's sha256 %s" % digest.hexdigest())
    for name in VIEWS:
        if name != "README.txt" and name not in readme:
            miss("README.txt does not list %s" % name)

if misses:
    print("check_handoff: %d misses" % len(misses))
    sys.exit(1)
print("check_handoff: %d views of %s pass" % (len(VIEWS), arguments.dir))
