#!/usr/bin/env python3
# ============================================================================
# check_ports.py : ports of the hand-off views against the interface
# ============================================================================
# usage: check_ports.py VIEW_DIR [INTERFACE_RST]

import os
import re
import subprocess
import sys
from pathlib import Path

CORNERS = {
    "slow_1p08V_125C": (1.08, 125.0),
    "typ_1p20V_25C": (1.20, 25.0),
    "fast_1p32V_m40C": (1.32, -40.0),
}
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_LAYER = "TopMetal1"
CHIP_LAYER = "TopMetal2"
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
EPSILON = 1e-6

views = Path(sys.argv[1])
interface = Path(sys.argv[2] if len(sys.argv) > 2 else "doc/interface.rst")
failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def stop(message):
    print(f"FAIL {message}")
    print("check_ports: FAIL")
    sys.exit(1)


def read(path):
    if not path.is_file():
        stop(f"missing {path}")
    return path.read_text()


def bits(name, width):
    return [name] if width == 1 else [f"{name}[{bit}]" for bit in range(width)]


# ----------------------------------------------------------------------------
# Interface document: port list and pin order
# ----------------------------------------------------------------------------

def expand(text):
    names = []
    for token in re.findall(r"``([^`]+)``", text):
        bus = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", token)
        if bus:
            first, last = int(bus.group(2)), int(bus.group(3))
            step = 1 if last >= first else -1
            names += [f"{bus.group(1)}[{bit}]" for bit in range(first, last + step, step)]
        else:
            names.append(token)
    return names


document = read(interface)
port_table = re.search(r"Port list\n\n\s*=+.*?\n(.*?)\n\n", document, re.S)
if not port_table:
    stop(f"{interface} has no port list table")
expected = {}
for line in port_table.group(1).splitlines():
    row = re.match(r"\s+``(\w+)``\s+(in|out|inout)\s+(\d+)\s", line)
    if not row and line.strip().startswith("``"):
        stop(f"{interface}: unparsed port row: {line.strip()}")
    if row:
        expected[row.group(1)] = ({"in": "input", "out": "output", "inout": "inout"}[row.group(2)], int(row.group(3)))
if not expected:
    stop(f"{interface}: no rows read from the port list")

north_table = re.search(r"North-edge pin order.*?\n *=+ +=+\n.*?\n *=+ +=+\n(.*?)\n *=+ +=+\n", document, re.S)
west_list = re.search(r"The west edge holds[^:]*:(.*?)\n\n", document, re.S)
if not north_table or not west_list:
    stop(f"{interface} has no north-edge pin table or west-edge pin list")
north_order = expand(north_table.group(1))
west_order = expand(west_list.group(1))

expected_bits = {bit: direction for name, (direction, width) in expected.items() for bit in bits(name, width)}
placed = north_order + west_order
if sorted(placed) != sorted(expected_bits):
    stop(f"{interface}: the pin order lists {len(placed)} pins, the port list {len(expected_bits)} bits")

# ----------------------------------------------------------------------------
# LEF abstract
# ----------------------------------------------------------------------------

def parse_lef(path):
    text = read(path)
    size = None
    pins = {}
    obstructions = {}
    section = pin = layer = None
    for number, line in enumerate(text.splitlines(), 1):
        words = line.split()
        if not words:
            continue
        keyword = words[0]
        if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE", "FOREIGN", "CLASS"):
            continue
        if keyword == "MACRO":
            section = "macro" if words[1] == "dill_det" else stop(f"{path}:{number}: macro {words[1]}")
        elif keyword == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif keyword == "PIN":
            pin = words[1]
            pins[pin] = {"direction": None, "use": None, "shapes": []}
            section = "pin"
        elif keyword == "DIRECTION" and section == "pin":
            pins[pin]["direction"] = words[1].lower()
        elif keyword == "USE" and section == "pin":
            pins[pin]["use"] = words[1]
        elif keyword in ("ANTENNAGATEAREA", "ANTENNADIFFAREA") and section == "pin":
            continue
        elif keyword == "PORT" and section == "pin":
            continue
        elif keyword == "OBS":
            section = "obs"
        elif keyword == "LAYER":
            layer = words[1]
        elif keyword == "RECT" and section in ("pin", "obs"):
            box = tuple(float(value) for value in words[1:5])
            if section == "pin":
                pins[pin]["shapes"].append((layer, box))
            else:
                obstructions.setdefault(layer, []).append(box)
        elif keyword == "END":
            if section == "pin" and words[1:2] == [pin]:
                section = "macro"
            elif section == "obs" and len(words) == 1:
                section = "macro"
        else:
            stop(f"{path}:{number}: unparsed line: {line.strip()}")
    if size is None:
        stop(f"{path}: no SIZE")
    return size, pins, obstructions


(width, height), lef_pins, obstructions = parse_lef(views / "dill_det.lef")
lef_text = (views / "dill_det.lef").read_text()
print(f"lef: {width} x {height} um, {len(lef_pins)} pins, obstructions on {', '.join(obstructions)}")

lef_signals = {name: pin for name, pin in lef_pins.items() if pin["use"] not in ("POWER", "GROUND")}
lef_supplies = {name: pin for name, pin in lef_pins.items() if pin["use"] in ("POWER", "GROUND")}


def overlaps(first, second):
    return first[0] < second[2] - EPSILON and second[0] < first[2] - EPSILON \
        and first[1] < second[3] - EPSILON and second[1] < first[3] - EPSILON


def side(shapes):
    sides = set()
    for layer, (x0, y0, x1, y1) in shapes:
        if abs(y1 - height) < EPSILON:
            sides.add("north")
        elif abs(x0) < EPSILON:
            sides.add("west")
        elif abs(y0) < EPSILON:
            sides.add("south")
        elif abs(x1 - width) < EPSILON:
            sides.add("east")
        else:
            sides.add("inside")
    return sides


for name in SIGNAL_LAYERS:
    if name not in obstructions:
        fail(f"lef: no obstruction on {name}")
if CHIP_LAYER in lef_text:
    fail(f"lef: {CHIP_LAYER} is used, and it belongs to the chip")
for name, pin in lef_pins.items():
    for layer, box in pin["shapes"]:
        for obstruction in obstructions.get(layer, []):
            if overlaps(box, obstruction):
                fail(f"lef: pin {name} is under an obstruction on {layer}")
                break

if sorted(lef_supplies) != sorted(SUPPLIES):
    fail(f"lef: supply pins {sorted(lef_supplies)}, expected {sorted(SUPPLIES)}")
for name, use in SUPPLIES.items():
    pin = lef_supplies.get(name)
    if pin is None:
        continue
    if pin["use"] != use:
        fail(f"lef: {name} is USE {pin['use']}, expected {use}")
    layers = {layer for layer, box in pin["shapes"]}
    if layers != {SUPPLY_LAYER}:
        fail(f"lef: {name} has shapes on {sorted(layers)}, expected only {SUPPLY_LAYER}")
    print(f"lef: {name} {use}, {len(pin['shapes'])} stripes on {SUPPLY_LAYER}")

# ----------------------------------------------------------------------------
# Liberty models
# ----------------------------------------------------------------------------

TOKEN = re.compile(r'\s*(?:("(?:[^"\\]|\\.)*")|([^\s(){}:;,"]+)|([(){}:;,]))', re.S)


def tokenize(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    position, tokens = 0, []
    while True:
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            break
        tokens.append(match.group(1) or match.group(2) or match.group(3))
        position = match.end()
    if text[position:].strip():
        raise ValueError(f"unreadable text at character {position}")
    return tokens


def parse_liberty(path):
    tokens = tokenize(read(path))
    index = 0

    def take(expected=None):
        nonlocal index
        if index >= len(tokens):
            raise ValueError("unexpected end of file")
        token = tokens[index]
        if expected is not None and token != expected:
            raise ValueError(f"expected '{expected}', found '{token}' (token {index})")
        index += 1
        return token

    def statements():
        group = {"attributes": {}, "groups": []}
        while index < len(tokens) and tokens[index] != "}":
            name = take()
            if tokens[index] == ":":
                take(":")
                value = []
                while tokens[index] != ";":
                    value.append(take())
                take(";")
                group["attributes"][name] = " ".join(value).strip('"')
                continue
            take("(")
            arguments = []
            while tokens[index] != ")":
                token = take()
                if token != ",":
                    arguments.append(token.strip('"'))
            take(")")
            if tokens[index] == "{":
                take("{")
                child = statements()
                take("}")
                child.update(type=name, arguments=arguments)
                group["groups"].append(child)
            else:
                take(";")
                group["attributes"].setdefault(name, arguments)
        return group

    try:
        top = statements()
        if index != len(tokens):
            raise ValueError(f"unparsed text from token {index}")
    except ValueError as error:
        stop(f"{path}: {error}")
    libraries = [group for group in top["groups"] if group["type"] == "library"]
    if len(libraries) != 1:
        stop(f"{path}: {len(libraries)} library groups")
    return libraries[0]


def groups(group, kind):
    return [child for child in group["groups"] if child["type"] == kind]


def liberty_ports(path, corner):
    library = parse_liberty(path)
    name = library["arguments"][0]
    if name != f"dill_det_{corner}":
        fail(f"{path.name}: library {name}, expected dill_det_{corner}")
    voltage, temperature = CORNERS[corner]
    if abs(float(library["attributes"].get("nom_voltage", "nan")) - voltage) > 1e-3 \
            or abs(float(library["attributes"].get("nom_temperature", "nan")) - temperature) > 1e-3:
        fail(f"{path.name}: written at {library['attributes'].get('nom_voltage')} V and "
             f"{library['attributes'].get('nom_temperature')} C, not at its corner {corner}")
    types = {group["arguments"][0]: group["attributes"] for group in groups(library, "type")}
    cells = [cell for cell in groups(library, "cell") if cell["arguments"] == ["dill_det"]]
    if len(cells) != 1:
        stop(f"{path.name}: no single cell dill_det")
    cell = cells[0]
    area = float(cell["attributes"].get("area", "0"))
    if abs(area - width * height) > 1.0:
        fail(f"{path.name}: area {area} um2, the LEF outline is {width * height:.3f} um2")

    ports, arcs = {}, {}

    def take_pin(pin):
        bit = pin["arguments"][0]
        ports[bit] = pin["attributes"].get("direction")
        for timing in groups(pin, "timing"):
            if timing["attributes"].get("timing_type") == "rising_edge":
                delays = [float(group["attributes"]["values"][0].split(",")[0])
                          for group in timing["groups"] if group["type"] in ("cell_rise", "cell_fall")]
                arcs[bit] = max(delays + [arcs.get(bit, float("-inf"))])

    for pin in groups(cell, "pin"):
        take_pin(pin)
    widths = {}
    for bus in groups(cell, "bus"):
        bus_name = bus["arguments"][0]
        kind = types.get(bus["attributes"].get("bus_type"))
        if kind is None:
            fail(f"{path.name}: bus {bus_name} has no type")
            continue
        widths[bus_name] = (int(kind["bit_from"]), int(kind["bit_to"]))
        members = groups(bus, "pin")
        if len(members) != int(kind["bit_width"]):
            fail(f"{path.name}: bus {bus_name} has {len(members)} pins for {kind['bit_width']} bits")
        for pin in members:
            take_pin(pin)
            if ports[pin["arguments"][0]] is None:
                ports[pin["arguments"][0]] = bus["attributes"].get("direction")
    supplies = {pin["arguments"][0]: pin["attributes"].get("pg_type") for pin in groups(cell, "pg_pin")}
    return ports, widths, supplies, arcs


# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

def verilog_ports(path):
    text = read(path)
    header = re.search(r"\bmodule\s+dill_det\s*\((.*?)\);\n", text, re.S)
    if not header:
        stop(f"{path.name}: no module dill_det")
    listed = [name.strip() for name in header.group(1).split(",")]
    ports, widths = {}, {}
    for line in text[header.end():].splitlines():
        if not line.strip():
            continue
        if not re.match(r"\s*(input|output|inout)\b", line):
            break
        declaration = re.fullmatch(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;\s*", line)
        if not declaration:
            stop(f"{path.name}: unparsed declaration: {line.strip()}")
        direction, high, low, name = declaration.groups()
        if high is None:
            ports[name] = direction
        else:
            widths[name] = (int(high), int(low))
            for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                ports[f"{name}[{bit}]"] = direction
    if sorted(listed) != sorted({re.sub(r"\[\d+\]$", "", bit) for bit in ports}):
        fail(f"{path.name}: the module's port list and its declarations differ")
    return ports, widths


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def compare(view, ports, supplies_expected):
    found = {bit: direction for bit, direction in ports.items() if bit not in SUPPLIES}
    missing = sorted(set(expected_bits) - set(found))
    extra = sorted(set(found) - set(expected_bits))
    if missing:
        fail(f"{view}: {len(missing)} ports missing ({', '.join(missing[:5])})")
    if extra:
        fail(f"{view}: {len(extra)} ports not in the interface ({', '.join(extra[:5])})")
    for bit in sorted(set(found) & set(expected_bits)):
        if found[bit] != expected_bits[bit]:
            fail(f"{view}: {bit} is {found[bit]}, the interface says {expected_bits[bit]}")
    present = sorted(name for name in ports if name in SUPPLIES)
    if present != sorted(supplies_expected):
        fail(f"{view}: supply ports {present}, expected {sorted(supplies_expected)}")


def compare_widths(view, widths):
    for name, (direction, width) in expected.items():
        if width > 1 and widths.get(name) != (width - 1, 0):
            fail(f"{view}: {name} is {widths.get(name)}, expected [{width - 1}:0]")
    for name in widths:
        if expected.get(name, ("", 1))[1] == 1:
            fail(f"{view}: {name} is a bus, the interface gives one bit")


compare("dill_det.lef", {name: pin["direction"] for name, pin in lef_pins.items()}, SUPPLIES)
for name, pin in lef_signals.items():
    if pin["use"] not in ("SIGNAL", "CLOCK"):
        fail(f"dill_det.lef: {name} is USE {pin['use']}")

north_found = sorted((name for name, pin in lef_signals.items() if side(pin["shapes"]) == {"north"}),
                     key=lambda name: lef_signals[name]["shapes"][0][1][0])
west_found = sorted((name for name, pin in lef_signals.items() if side(pin["shapes"]) == {"west"}),
                    key=lambda name: -lef_signals[name]["shapes"][0][1][3])
for name, pin in lef_signals.items():
    sides = side(pin["shapes"])
    wanted = "north" if name in north_order else "west"
    if sides != {wanted}:
        fail(f"dill_det.lef: {name} is on the {'/'.join(sorted(sides))} edge, the interface puts it {wanted}")
if north_found != north_order:
    fail("dill_det.lef: the north-edge pins, west to east, are not in the interface's order")
if west_found != west_order:
    fail("dill_det.lef: the west-edge pins, north to south, are not in the interface's order")
print(f"lef: {len(north_found)} pins on the north edge and {len(west_found)} on the west edge")

for netlist, supplies in (("dill_det.v", {}), ("dill_det_power.v", SUPPLIES)):
    ports, widths = verilog_ports(views / netlist)
    compare(netlist, ports, supplies)
    compare_widths(netlist, widths)
    for name in supplies:
        if ports.get(name) != "inout":
            fail(f"{netlist}: {name} is {ports.get(name)}, expected inout")
    print(f"{netlist}: {len(ports)} port bits")

clock_to_output = {}
for corner in CORNERS:
    view = f"dill_det_{corner}.lib"
    ports, widths, supplies, arcs = liberty_ports(views / view, corner)
    compare(view, ports, {})
    compare_widths(view, widths)
    kinds = {"VDD": "primary_power", "VSS": "primary_ground"}
    if supplies != kinds:
        fail(f"{view}: pg_pins {supplies}, expected {kinds}")
    if not arcs:
        fail(f"{view}: no clock-to-output arcs")
    clock_to_output[corner] = arcs
    print(f"{view}: {len(ports)} port bits, {len(arcs)} clock-to-output arcs")

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

# Each model is written in a session of its own corner, so every output's
# clock-to-output delay must fall from slow to typical to fast.
slow, typical, fast = (clock_to_output[corner] for corner in CORNERS)
common = sorted(set(slow) & set(typical) & set(fast))
if set(slow) != set(fast) or set(slow) != set(typical):
    fail("liberty: the corners have clock-to-output arcs on different outputs")
disordered = [bit for bit in common if not slow[bit] > typical[bit] > fast[bit]]
for bit in disordered[:5]:
    fail(f"liberty: {bit} clock-to-output slow {slow[bit]:.3f}, typical {typical[bit]:.3f}, fast {fast[bit]:.3f} ns")
if common:
    print("clock-to-output at the smallest load, worst edge (ns):")
    print(f"  {'corner':<18} {'min':>7} {'max':>7}")
    for corner, arcs in clock_to_output.items():
        values = [arcs[bit] for bit in common]
        print(f"  {corner:<18} {min(values):7.3f} {max(values):7.3f}")
    for bit in ("ext_valid", "apr_ready", "ext_llr[0]", "scan_out[8]"):
        if bit in common:
            print(f"  {bit:<18} slow {slow[bit]:.3f}  typ {typical[bit]:.3f}  fast {fast[bit]:.3f}")

# ----------------------------------------------------------------------------
# The same views read back by OpenROAD
# ----------------------------------------------------------------------------

try:
    session = subprocess.run(["openroad", "-exit", "-no_init", "-threads", "1", "tests/handoff/read_views.tcl"],
                             env=dict(os.environ, CHECK_VIEWS=str(views)), capture_output=True, text=True,
                             timeout=600)
except (OSError, subprocess.TimeoutExpired) as error:
    stop(f"openroad could not read the views back: {error}")
read_back = re.findall(r"^read_views: .*$", session.stdout, re.M)
for line in read_back:
    print(line)
if session.returncode != 0 or len(read_back) != 2 + len(CORNERS):
    tail = (session.stdout + session.stderr).strip().splitlines()[-5:]
    fail("openroad did not read every view back: " + " | ".join(tail))
elif f"{len(expected_bits)} ports" not in read_back[0]:
    fail(f"openroad linked the netlist with other ports: {read_back[0]}")

if failures:
    print(f"check_ports: FAIL, {len(failures)} findings")
    sys.exit(1)
print(f"check_ports: PASS, {len(expected_bits)} port bits in {views}")
