#!/usr/bin/env python3
# ============================================================================
# unit_picture.py : placed cells coloured by unit, with SRAM outlines
# ============================================================================
# usage: unit_picture.py --def PLACED.def --lef A.lef ... --png OUT.png --table OUT.txt [--title TEXT]

import argparse
import collections
import re

import klayout.db as db
import klayout.lay as lay

from picture_frame import draw_text, frame_layout

# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------

# Name, legend text and colour, in legend order
UNITS = [
    ("u_engine0",        "u_engine0",                     0x1f77b4),
    ("u_engine1",        "u_engine1",                     0x17becf),
    ("u_engine2",        "u_engine2",                     0x2ca02c),
    ("u_engine3",        "u_engine3",                     0x9467bd),
    ("u_metric_unit",    "u_metric_unit",                 0xff7f0e),
    ("u_llr_exchange",   "u_llr_exchange, u_llr_ram0..3", 0xd62728),
    ("u_pass_sequencer", "u_pass_sequencer",              0xe377c2),
    ("u_sample_fifo",    "u_sample_fifo",                 0xbcbd22),
    ("control",          "u_control and top level",       0x8c564b),
    ("other",            "clock tree, buffers, ties",     0xc4c4c4),
]
UNIT_NAMES = [unit for unit, _, _ in UNITS]
DESIGN_UNITS = set(UNIT_NAMES) - {"other", "control"}

SYNTHESIS_NAME = re.compile(r"^_\d+_$")
NET_PIN_LIMIT = 32

MACRO_LABELS = [
    (re.compile(r"^u_engine(\d)\.u_alpha_ram\.u_macro$"), r"E\1 ALPHA"),
    (re.compile(r"^u_engine(\d)\.u_metric_port\.u_(even|odd)\.u_macro$"), r"E\1 CM \2"),
    (re.compile(r"^u_llr_ram(\d)\.u_macro$"), r"LLR\1"),
]


def unit_of(name):
    parts = re.split(r"[./]", name, maxsplit=1)
    if len(parts) < 2 or not parts[0].startswith("u_"):
        return None
    if parts[0] in DESIGN_UNITS:
        return parts[0]
    if parts[0].startswith("u_llr_ram"):
        return "u_llr_exchange"
    return "control"


def macro_label(name):
    for pattern, label in MACRO_LABELS:
        if pattern.match(name):
            return pattern.sub(label, name).upper()
    return re.sub(r"[./]u_macro$", "", name).upper()


# ----------------------------------------------------------------------------
# LEF sizes
# ----------------------------------------------------------------------------

def read_lef_sizes(paths):
    sizes = {}
    blocks = set()
    for path in paths:
        master = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if line.startswith("MACRO ") and len(words) == 2:
                    master = words[1]
                elif master and words[0] == "CLASS" and words[1] == "BLOCK":
                    blocks.add(master)
                elif master and words[0] == "SIZE":
                    sizes[master] = (float(words[1]), float(words[3]))
                elif master and words[0] == "END" and words[1:] == [master]:
                    master = None
    return sizes, blocks


# ----------------------------------------------------------------------------
# DEF components and nets
# ----------------------------------------------------------------------------

def def_statements(path, header):
    section = None
    statement = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
                elif words[0] in ("UNITS", "DIEAREA"):
                    header[words[0]] = words
                continue
            if words[0] == "END" and words[1:] == [section]:
                section = None
                continue
            statement.extend(words)
            if words[-1] == ";":
                yield section, statement
                statement = []


def read_def(path, sizes):
    instances = []
    nets = []
    header = {}
    swapped = {"E", "W", "FE", "FW"}
    for section, words in def_statements(path, header):
        if section == "COMPONENTS":
            name, master = words[1], words[2]
            for status in ("PLACED", "FIXED"):
                if status in words:
                    at = words.index(status)
                    x, y, orient = int(words[at + 2]), int(words[at + 3]), words[at + 5]
                    break
            else:
                continue
            width, height = sizes[master]
            if orient in swapped:
                width, height = height, width
            instances.append((name, master, x, y, width, height, orient))
        else:
            end = words.index("+") if "+" in words else len(words)
            pins = [words[i + 1] for i in range(2, end) if words[i] == "(" and words[i + 1] != "PIN"]
            nets.append((words[1], pins))
    units = int(header["UNITS"][3])
    die = [int(word) for word in header["DIEAREA"] if word.lstrip("-").isdigit()]
    return units, die, instances, nets


# ----------------------------------------------------------------------------
# Unit of every cell
# ----------------------------------------------------------------------------

# Synthesis cells carry no hierarchy in their names (_012345_), so each
# takes the unit that most of its neighbours on low-fanout nets belong to,
# spreading outwards from the named registers one net at a time. Clock,
# reset and scan-enable nets are too wide to say anything and are skipped.
def assign_units(instances, nets):
    index = {name: i for i, (name, *_) in enumerate(instances)}
    label = [unit_of(name) for name, *_ in instances]
    named = [unit is not None for unit in label]

    members = []
    net_label = []
    cell_nets = [[] for _ in instances]
    for name, pins in nets:
        cells = [index[pin] for pin in pins if pin in index]
        if len(cells) > NET_PIN_LIMIT:
            continue
        for cell in cells:
            cell_nets[cell].append(len(members))
        members.append(cells)
        net_label.append(unit_of(name))

    # A tied vote waits for more neighbours, and is settled by the order of
    # UNITS only when no cell in the frontier has a clear majority.
    rank = {unit: i for i, unit in enumerate(UNIT_NAMES)}
    frontier = [i for i, unit in enumerate(label) if unit is None]
    while frontier:
        decided = {}
        tied = {}
        for cell in frontier:
            votes = collections.Counter()
            for net in cell_nets[cell]:
                if net_label[net]:
                    votes[net_label[net]] += 1
                for other in members[net]:
                    if other != cell and label[other]:
                        votes[label[other]] += 1
            if not votes:
                continue
            best = sorted(votes, key=lambda unit: (-votes[unit], rank[unit]))
            if len(best) > 1 and votes[best[0]] == votes[best[1]]:
                tied[cell] = best[0]
            else:
                decided[cell] = best[0]
        if not decided:
            decided = tied
            tied = {}
        for cell, unit in decided.items():
            label[cell] = unit
        frontier = sorted(set(tied) | {other for cell in decided for net in cell_nets[cell]
                                       for other in members[net] if label[other] is None})

    # Flow-inserted cells without a unit in their name stay grey
    final = []
    for i, (name, *_) in enumerate(instances):
        if named[i]:
            final.append(label[i])
        elif SYNTHESIS_NAME.match(name):
            final.append(label[i] or "control")
        else:
            final.append("other")
    return final, named


# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

def percentile(values, fraction):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(fraction * len(ordered)))]


def write_table(path, source, units, die, cells, unit_labels, named, macros):
    scale = 1.0 / units
    groups = collections.defaultdict(list)
    for cell, unit, by_name in zip(cells, unit_labels, named):
        groups[unit].append((cell, by_name))

    lines = [
        "Placed cells by unit, written by flow/lib/unit_picture.py from %s" % source,
        "Die %.2f x %.2f um. Coordinates in um, origin at the die's lower left corner." % (
            (die[2] - die[0]) * scale, (die[3] - die[1]) * scale),
        "Synthesis cells (_012345_) take the unit of most of their neighbours on nets of at",
        "most %d pins. Flow-inserted cells without a unit in their name count as other." % NET_PIN_LIMIT,
        "The centroid is weighted by cell area. The 90% box spans the 5th to 95th percentile",
        "of cell centres.",
        "",
        "%-17s %6s %6s %9s %15s %31s %31s" % (
            "unit", "cells", "named", "area_um2", "centroid x y", "bounding box x0 y0 x1 y1", "90% box x0 y0 x1 y1"),
    ]
    total_count = 0
    total_area = 0.0
    for unit in UNIT_NAMES:
        members = groups.get(unit, [])
        if not members:
            lines.append("%-17s %6d" % (unit, 0))
            continue
        boxes = [(x * scale, y * scale, x * scale + width, y * scale + height)
                 for (_, _, x, y, width, height, _), _ in members]
        areas = [(x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in boxes]
        xs = [(x0 + x1) / 2 for x0, _, x1, _ in boxes]
        ys = [(y0 + y1) / 2 for _, y0, _, y1 in boxes]
        area = sum(areas)
        lines.append("%-17s %6d %6d %9.0f %7.0f %7.0f %7.0f %7.0f %7.0f %7.0f %7.0f %7.0f %7.0f %7.0f" % (
            unit, len(members), sum(by_name for _, by_name in members), area,
            sum(x * a for x, a in zip(xs, areas)) / area, sum(y * a for y, a in zip(ys, areas)) / area,
            min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes),
            percentile(xs, 0.05), percentile(ys, 0.05), percentile(xs, 0.95), percentile(ys, 0.95)))
        total_count += len(members)
        total_area += area
    lines.append("%-17s %6d %6d %9.0f" % ("all", total_count, sum(named), total_area))

    lines += ["", "%-12s %-40s %-32s %-6s %31s" % ("macro", "instance", "master", "orient", "box x0 y0 x1 y1")]
    for name, master, x, y, width, height, orient in sorted(macros, key=lambda m: macro_label(m[0])):
        lines.append("%-12s %-40s %-32s %-6s %7.0f %7.0f %7.0f %7.0f" % (
            macro_label(name), name, master, orient, x * scale, y * scale, x * scale + width, y * scale + height))

    with open(path, "w") as table:
        table.write("\n".join(lines) + "\n")
    return groups


# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

def write_picture(path, title, units, die, cells, unit_labels, macros, groups, width_pixels):
    dbu = 1.0 / units
    layout = db.Layout()
    layout.dbu = dbu
    top = layout.create_cell("UNITS")

    legend_rows = 4
    picture = frame_layout(die, width_pixels, legend_rows, dbu)

    # Cells by unit
    layers = {}
    for number, unit in enumerate(UNIT_NAMES, start=1):
        layers[unit] = layout.layer(number, 0)
    for (name, master, x, y, width, height, orient), unit in zip(cells, unit_labels):
        top.shapes(layers[unit]).insert(db.Box(x, y, x + int(round(width * units)), y + int(round(height * units))))

    # Macros, die and text
    outline = layout.layer(100, 0)
    text = layout.layer(101, 0)
    for name, master, x, y, width, height, orient in macros:
        box = db.Box(x, y, x + int(round(width * units)), y + int(round(height * units)))
        top.shapes(outline).insert(box)
        draw_text(top.shapes(text), macro_label(name), box.center().x, box.center().y, picture.text_size, dbu, "center")
    top.shapes(outline).insert(db.Box(*die))
    draw_text(top.shapes(text), title, die[0], picture.title_bottom, picture.text_size * 1.2, dbu)

    # North arrow
    row = picture.row
    base = picture.title_bottom
    arrow_x = die[2] - int(2 * row)
    arrow = db.Polygon([db.Point(arrow_x + row // 2 - row // 12, base),
                        db.Point(arrow_x + row // 2 + row // 12, base),
                        db.Point(arrow_x + row // 2 + row // 12, base + row),
                        db.Point(arrow_x + row, base + row),
                        db.Point(arrow_x + row // 2, base + int(1.8 * row)),
                        db.Point(arrow_x, base + row),
                        db.Point(arrow_x + row // 2 - row // 12, base + row)])
    top.shapes(text).insert(arrow)
    draw_text(top.shapes(text), "N", arrow_x + int(1.3 * row), base + row // 3, picture.text_size, dbu)

    # Legend
    entries = [(unit, "%s  %d" % (legend, len(groups.get(unit, [])))) for unit, legend, _ in UNITS]
    entries.append((None, "SRAM macro"))
    swatch = int(18 * picture.pixel)
    for number, (unit, legend) in enumerate(entries):
        x = die[0] - picture.margin // 2 + (number // legend_rows) * picture.column
        y = picture.legend_top - (number % legend_rows + 1) * picture.row
        box = db.Box(x, y, x + 2 * swatch, y + swatch)
        top.shapes(layers[unit] if unit else outline).insert(box)
        draw_text(top.shapes(text), legend, x + 2 * swatch + swatch // 2, y + (swatch - int(picture.text_size / dbu)) // 2,
                  picture.text_size, dbu)

    # Rendering
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    # Grey cells at the bottom
    for unit, _, colour in UNITS[-1:] + UNITS[:-1]:
        properties = lay.LayerPropertiesNode()
        properties.source = "%d/0@1" % layout.get_info(layers[unit]).layer
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0
        properties.width = 0
        view.insert_layer(view.end_layers(), properties)
    for number, width in ((100, 2), (101, 0)):
        properties = lay.LayerPropertiesNode()
        properties.source = "%d/0@1" % number
        properties.fill_color = 0x000000
        properties.frame_color = 0x000000
        properties.dither_pattern = 1 if number == 100 else 0
        properties.width = width
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()

    height_pixels = int(round(picture.frame.height() / picture.pixel))
    view.save_image_with_options(path, width_pixels, height_pixels, 0, 1, 0, picture.frame.to_dtype(dbu), False)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--png", required=True)
parser.add_argument("--table", required=True)
parser.add_argument("--title", default="")
parser.add_argument("--width", type=int, default=1600)
arguments = parser.parse_args()

sizes, blocks = read_lef_sizes(arguments.lef)
units, die, instances, nets = read_def(arguments.def_file, sizes)
macros = [instance for instance in instances if instance[1] in blocks]
cells = [instance for instance in instances if instance[1] not in blocks]
unit_labels, named = assign_units(cells, nets)

title = "dill_det placed cells by unit   " + (arguments.title or arguments.def_file)
groups = write_table(arguments.table, arguments.title or arguments.def_file, units, die, cells, unit_labels, named, macros)
write_picture(arguments.png, title, units, die, cells, unit_labels, macros, groups, arguments.width)
