#!/usr/bin/env python3
# ============================================================================
# handoff_lef.py : obstructions and antenna areas of the block abstract
# ============================================================================
# usage: handoff_lef.py RAW_LEF PORTS_TSV OUTPUT_LEF

import re
import sys
from collections import defaultdict

SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_LAYER = "TopMetal1"
CHIP_LAYER = "TopMetal2"

raw_lef, ports_tsv, output = sys.argv[1:4]


def fail(message):
    sys.exit(f"handoff_lef: {message}")


def number(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


# ----------------------------------------------------------------------------
# Port connections, layer pitches and the kit's pin antenna areas
# ----------------------------------------------------------------------------

lefs = []
pitch = {}
connections = defaultdict(list)
with open(ports_tsv) as channel:
    for line in channel:
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "lef":
            lefs.append(fields[1])
        elif fields[0] == "pitch":
            pitch[fields[1]] = float(fields[2])
        elif fields[0] == "connects":
            connections[fields[1]].append((fields[2], fields[3]))
        else:
            fail(f"unknown line in {ports_tsv}: {line.strip()}")

gate_area = defaultdict(float)
diff_area = defaultdict(float)
for lef in lefs:
    macro = pin = None
    with open(lef) as channel:
        for line in channel:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro, pin = words[1], None
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "ANTENNAGATEAREA" and pin:
                gate_area[macro, pin] += float(words[1])
            elif words[0] == "ANTENNADIFFAREA" and pin:
                diff_area[macro, pin] += float(words[1])

# ----------------------------------------------------------------------------
# Abstract from OpenROAD: header, pins and outline
# ----------------------------------------------------------------------------

with open(raw_lef) as channel:
    lines = channel.read().splitlines()

macro_line = next((index for index, line in enumerate(lines) if line.startswith("MACRO ")), None)
obs_line = next((index for index, line in enumerate(lines) if line.strip() == "OBS"), None)
end_line = next((index for index, line in enumerate(lines) if re.match(r"END dill_det\b", line)), None)
if None in (macro_line, obs_line, end_line):
    fail(f"{raw_lef} has no MACRO, OBS or END of dill_det")

size = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", "\n".join(lines[macro_line:obs_line]))
if not size:
    fail(f"{raw_lef} gives no SIZE")
width, height = float(size.group(1)), float(size.group(2))

pins = {}
uses = {}
pin = layer = None
for line in lines[macro_line:obs_line]:
    words = line.split()
    if words[:1] == ["PIN"]:
        pin = words[1]
        pins[pin] = []
    elif words[:1] == ["USE"] and pin:
        uses[pin] = words[1]
    elif words[:1] == ["LAYER"] and pin:
        layer = words[1]
    elif words[:1] == ["RECT"] and pin:
        pins[pin].append((layer, *map(float, words[1:5])))
    elif words[:1] == ["END"] and pin and words[1:2] == [pin]:
        pin = None

# ----------------------------------------------------------------------------
# Obstructions
# ----------------------------------------------------------------------------

# Every signal layer is obstructed over the whole outline, and TopMetal1
# outside the supply stripes, so that the chip routes over the block on
# TopMetal2 alone. Each pin keeps one pitch of its layer clear around it.


def free_rectangles(cuts):
    edges = sorted({0.0, height} | {y for cut in cuts for y in cut[1::2]})
    open_rectangles = {}
    rectangles = []
    for bottom, top in zip(edges, edges[1:]):
        covering = sorted((x0, x1) for x0, y0, x1, y1 in cuts if y0 <= bottom and y1 >= top)
        spans = []
        start = 0.0
        for x0, x1 in covering:
            if x0 > start:
                spans.append((start, x0))
            start = max(start, x1)
        if start < width:
            spans.append((start, width))
        for span in list(open_rectangles):
            if span not in spans:
                rectangles.append((span[0], open_rectangles.pop(span), span[1], bottom))
        for span in spans:
            open_rectangles.setdefault(span, bottom)
    for span, bottom in open_rectangles.items():
        rectangles.append((span[0], bottom, span[1], height))
    return sorted(rectangles, key=lambda box: (box[1], box[0]))


obstructions = []
for name in SIGNAL_LAYERS + [SUPPLY_LAYER]:
    if name not in pitch:
        fail(f"no pitch for {name}")
    clearance = pitch[name]
    cuts = []
    for shapes in pins.values():
        for shape_layer, x0, y0, x1, y1 in shapes:
            if shape_layer == name:
                cuts.append((max(0.0, x0 - clearance), max(0.0, y0 - clearance),
                             min(width, x1 + clearance), min(height, y1 + clearance)))
    obstructions.append(f"    LAYER {name} ;")
    for box in free_rectangles(cuts):
        obstructions.append("      RECT " + " ".join(number(value) for value in box) + " ;")

# ----------------------------------------------------------------------------
# Antenna areas
# ----------------------------------------------------------------------------

# OpenROAD writes no antenna areas for a block, so the chip's antenna check
# would see no gate behind a pin. Each pin gets the gate and diffusion area
# of the cells on its net inside the block.
body = []
pin = None
for line in lines[macro_line:obs_line]:
    body.append(line)
    words = line.split()
    if words[:1] == ["PIN"]:
        pin = words[1]
    elif words[:2] == ["USE", "SIGNAL"] and pin:
        if pin not in connections:
            fail(f"no connections written for pin {pin}")
        gate = sum(gate_area[key] for key in connections[pin])
        diff = sum(diff_area[key] for key in connections[pin])
        if gate > 0:
            body.append(f"    ANTENNAGATEAREA {number(gate)} ;")
        if diff > 0:
            body.append(f"    ANTENNADIFFAREA {number(diff)} ;")

result = lines[:macro_line] + body + ["  OBS"] + obstructions + ["  END"] + lines[end_line:]
text = "\n".join(result) + "\n"
if CHIP_LAYER in text:
    fail(f"the abstract uses {CHIP_LAYER}, which is the chip's")
with open(output, "w") as channel:
    channel.write(text)

supplies = sum(1 for use in uses.values() if use in ("POWER", "GROUND"))
print(f"handoff_lef: {len(pins) - supplies} signal and {supplies} supply pins, "
      f"{len(obstructions) - len(SIGNAL_LAYERS) - 1} obstruction rectangles, written to {output}")
