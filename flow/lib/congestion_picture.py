#!/usr/bin/env python3
# ============================================================================
# congestion_picture.py : global route congestion by gcell, as a picture
# ============================================================================
# usage: congestion_picture.py MAP.txt --png OUT.png --table OUT.txt [--report congestion.rpt] [--title TEXT]

import argparse
import os
import re
import sys

import numpy as np
import klayout.db as db
import klayout.lay as lay

from picture_frame import draw_text, frame_layout

# ----------------------------------------------------------------------------
# Buckets
# ----------------------------------------------------------------------------

# Legend text and colour, lowest first. The lowest is left blank.
BUCKETS = [
    ("under 60%",  None),
    ("60 to 80%",  0xffd166),
    ("80 to 95%",  0xf08c2e),
    ("95 to 100%", 0xd62728),
    ("over 100%",  0x5b1a8c),
]
BUCKET_EDGES = [0.60, 0.80, 0.95]
OVERFLOW_COLOUR = 0x1f77ff
WIDTH_PIXELS = 1400


def fail(message):
    sys.exit("congestion_picture: " + message)


def bucket_of(ratio):
    buckets = np.digitize(ratio, BUCKET_EDGES)
    buckets[ratio > 1.0] = len(BUCKETS) - 1
    return buckets


# ----------------------------------------------------------------------------
# Map file
# ----------------------------------------------------------------------------

def integers(words, count=None):
    if count is not None and len(words) != count:
        raise ValueError
    return [int(word) for word in words]


def read_map(path):
    if not os.path.isfile(path):
        fail("no map file %s" % path)
    record = {"macros": [], "layers": [], "capacity": {}, "usage": {}}
    guide_layers = []
    guide_boxes = []
    nets = 0
    end = None
    with open(path) as stream:
        for number, line in enumerate(stream, start=1):
            words = line.split()
            try:
                if end is not None:
                    raise ValueError
                key = words[0]
                if key == "guide":
                    guide_layers.append(words[1])
                    guide_boxes.append(integers(words[2:], 4))
                elif key == "net":
                    nets += 1
                elif key == "units":
                    record[key] = integers(words[1:], 1)[0]
                elif key in ("gcell_x", "gcell_y"):
                    record[key] = np.array(integers(words[1:]), dtype=np.int64)
                elif key in ("die", "core"):
                    record[key] = integers(words[1:], 4)
                elif key == "macro":
                    record["macros"].append((words[1], integers(words[2:], 4)))
                elif key == "layer" and words[2] in ("HORIZONTAL", "VERTICAL") and len(words) == 3:
                    record["layers"].append((words[1], words[2]))
                elif key in ("capacity", "usage"):
                    record[key].setdefault(words[1], {})[int(words[2])] = integers(words[3:])
                elif key == "end":
                    end = integers(words[1:], 1)[0]
                else:
                    raise ValueError
            except (ValueError, IndexError):
                fail("%s line %d is not a map record: %s" % (path, number, line.strip()[:80]))

    # Completeness
    for key in ("units", "gcell_x", "gcell_y", "die", "core"):
        if key not in record:
            fail("%s has no %s record" % (path, key))
    if end is None or end != len(guide_boxes):
        fail("%s is cut short: %d guides and %s" % (
            path, len(guide_boxes), "no end record" if end is None else "an end record of %d" % end))
    if not record["layers"] or not guide_boxes:
        fail("%s holds no layers or no guides" % path)

    columns = len(record["gcell_x"])
    rows = len(record["gcell_y"])
    layer_names = [name for name, _ in record["layers"]]
    for key in ("capacity", "usage"):
        grids = []
        for name in layer_names:
            table = record[key].get(name, {})
            if sorted(table) != list(range(rows)) or any(len(values) != columns for values in table.values()):
                fail("%s has an incomplete %s record for %s" % (path, key, name))
            grids.append(np.array([table[row] for row in range(rows)], dtype=np.int64).T)
        record[key] = np.array(grids)
    if record["capacity"].sum() == 0:
        fail("%s records no routing capacity" % path)

    unknown = set(guide_layers) - set(layer_names)
    if unknown:
        fail("%s has guides on layers without a record: %s" % (path, " ".join(sorted(unknown))))
    index = {name: number for number, name in enumerate(layer_names)}
    record["guide_layers"] = np.array([index[name] for name in guide_layers])
    record["guide_boxes"] = np.array(guide_boxes, dtype=np.int64)
    record["nets"] = nets
    record["x_edges"] = np.append(record["gcell_x"], record["die"][2])
    record["y_edges"] = np.append(record["gcell_y"], record["die"][3])
    return record


def read_report(path):
    if not os.path.isfile(path):
        fail("no congestion report %s" % path)
    with open(path) as stream:
        text = stream.read()
    number = r"(-?[0-9.]+)"
    boxes = [tuple(float(value) for value in match)
             for match in re.findall(r"bbox = \(%s, %s\) - \(%s, %s\)" % (number, number, number, number), text)]
    if len(boxes) != text.count("violation type"):
        fail("%s has %d violations but %d boxes" % (path, text.count("violation type"), len(boxes)))
    return boxes


# ----------------------------------------------------------------------------
# Usage and capacity
# ----------------------------------------------------------------------------

# The router charges a route to the edges between gcells, each edge to the
# gcell at its west (south) end. A guide over gcells a to b therefore uses
# a track in gcells a to b-1 only, and a guide in one gcell uses none,
# which gives the router's own usage.
def guide_usage(record):
    x_edges = record["x_edges"]
    y_edges = record["y_edges"]
    columns = len(x_edges) - 1
    rows = len(y_edges) - 1
    layers = record["guide_layers"]
    boxes = record["guide_boxes"]

    first_x = np.searchsorted(x_edges, boxes[:, 0], "right") - 1
    last_x = np.maximum(np.searchsorted(x_edges, boxes[:, 2], "left") - 1, first_x)
    first_y = np.searchsorted(y_edges, boxes[:, 1], "right") - 1
    last_y = np.maximum(np.searchsorted(y_edges, boxes[:, 3], "left") - 1, first_y)
    horizontal = np.array([direction == "HORIZONTAL" for _, direction in record["layers"]])[layers]
    end_x = np.where(horizontal, last_x, last_x + 1)
    end_y = np.where(horizontal, last_y + 1, last_y)
    used = (end_x > first_x) & (end_y > first_y)

    # Each guide adds one over its gcell range of a difference grid
    steps = np.zeros((len(record["layers"]), columns + 1, rows + 1), dtype=np.int64)
    for x, y, sign in ((first_x, first_y, 1), (end_x, first_y, -1), (first_x, end_y, -1), (end_x, end_y, 1)):
        np.add.at(steps, (layers[used], x[used], y[used]), sign)
    return steps.cumsum(axis=1).cumsum(axis=2)[:, :columns, :rows]


# The router's usage less that of the guides is the blockage: the layer
# adjustment, the SRAMs and the supply grid.
def congestion(record, usage):
    blocked = record["usage"] - usage
    if (blocked < 0).any():
        print("congestion_picture: warning, %d gcell layers hold more guides than the router's record"
              % (blocked < 0).sum(), file=sys.stderr)
    free = record["capacity"] - np.maximum(blocked, 0)

    results = {}
    for direction in ("HORIZONTAL", "VERTICAL"):
        layers = [number for number, (_, layer_direction) in enumerate(record["layers"])
                  if layer_direction == direction]
        direction_usage = usage[layers].sum(axis=0)
        direction_free = np.maximum(free[layers].sum(axis=0), 0)
        with np.errstate(divide="ignore", invalid="ignore"):
            ratio = np.where(direction_free > 0, direction_usage / direction_free,
                             np.where(direction_usage > 0, np.inf, 0.0))
        results[direction] = (ratio, direction_usage, direction_free)
    return results


# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

def write_table(path, source, record, results, ratio, buckets, report_boxes, report_path):
    scale = 1.0 / record["units"]
    x_edges = record["x_edges"] * scale
    y_edges = record["y_edges"] * scale
    columns, rows = ratio.shape
    lines = [
        "Global route congestion by gcell, written by flow/lib/congestion_picture.py from %s" % source,
        "Die %.2f x %.2f um, core %.2f x %.2f um. Coordinates in um." % (
            (record["die"][2] - record["die"][0]) * scale, (record["die"][3] - record["die"][1]) * scale,
            (record["core"][2] - record["core"][0]) * scale, (record["core"][3] - record["core"][1]) * scale),
        "%d x %d gcells, %d nets, %d guides." % (columns, rows, record["nets"], len(record["guide_boxes"])),
        "The ratio is the route usage over the free tracks, summed over the horizontal",
        "layers and over the vertical ones. The larger of the two is kept.",
        "",
        "%-12s %7s" % ("ratio", "gcells"),
    ]
    for number, (label, _) in enumerate(BUCKETS):
        lines.append("%-12s %7d" % (label, (buckets == number).sum()))

    # Most loaded gcells
    lines += ["", "%-31s %-10s %6s %5s %7s" % ("gcell x0 y0 x1 y1", "direction", "usage", "free", "ratio")]
    horizontal = results["HORIZONTAL"][0] >= results["VERTICAL"][0]
    usage = np.where(horizontal, results["HORIZONTAL"][1], results["VERTICAL"][1])
    free = np.where(horizontal, results["HORIZONTAL"][2], results["VERTICAL"][2])
    order = np.lexsort((-usage.ravel(), -ratio.ravel()))[:10]
    for column, row in zip(*np.unravel_index(order, ratio.shape)):
        lines.append("%7.1f %7.1f %7.1f %7.1f %-10s %6d %5d %6.0f%%" % (
            x_edges[column], y_edges[row], x_edges[column + 1], y_edges[row + 1],
            "horizontal" if horizontal[column, row] else "vertical",
            usage[column, row], free[column, row], 100 * ratio[column, row]))

    # Report boxes against the gcells under them
    if report_path:
        lines += ["", "Overflow boxes in %s, with the largest ratio under each" % report_path,
                  "%-31s %7s" % ("box x0 y0 x1 y1", "ratio")]
        for x0, y0, x1, y1 in report_boxes:
            inside = np.ix_((x_edges[:-1] < x1) & (x_edges[1:] > x0), (y_edges[:-1] < y1) & (y_edges[1:] > y0))
            lines.append("%7.1f %7.1f %7.1f %7.1f %6.0f%%" % (x0, y0, x1, y1, 100 * ratio[inside].max()))

    with open(path, "w") as table:
        table.write("\n".join(lines) + "\n")


# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

def write_picture(path, title, record, buckets, report_boxes):
    units = record["units"]
    dbu = 1.0 / units
    layout = db.Layout()
    layout.dbu = dbu
    top = layout.create_cell("CONGESTION")
    die = record["die"]
    x_edges = record["x_edges"]
    y_edges = record["y_edges"]

    legend_rows = 3
    picture = frame_layout(die, WIDTH_PIXELS, legend_rows, dbu)

    # Gcells by bucket
    layers = {}
    for number in range(1, len(BUCKETS)):
        layers[number] = layout.layer(number, 0)
        gcells = db.Region()
        for gcell_column, gcell_row in zip(*np.nonzero(buckets == number)):
            gcells.insert(db.Box(int(x_edges[gcell_column]), int(y_edges[gcell_row]),
                                 int(x_edges[gcell_column + 1]), int(y_edges[gcell_row + 1])))
        top.shapes(layers[number]).insert(gcells.merged())

    # Macros, overflow, die and text
    outline = layout.layer(100, 0)
    text = layout.layer(101, 0)
    overflow = layout.layer(102, 0)
    for _, box in record["macros"]:
        top.shapes(outline).insert(db.Box(*box))
    top.shapes(outline).insert(db.Box(*die))

    # A report box is one gcell, a few pixels wide, so it is drawn as a
    # frame some pixels outside the gcell, which stays in view.
    for box in report_boxes:
        top.shapes(overflow).insert(db.DBox(*box).to_itype(dbu).enlarged(int(5 * picture.pixel)))
    draw_text(top.shapes(text), title, die[0], picture.title_bottom, picture.text_size * 1.2, dbu)

    # Legend
    entries = [(layers[number], label) for number, (label, _) in enumerate(BUCKETS) if number]
    entries += [(outline, "SRAM macro"), (overflow, "overflow in report")]
    swatch = int(18 * picture.pixel)
    for number, (layer, legend) in enumerate(entries):
        x = die[0] - picture.margin // 2 + (number // legend_rows) * picture.column
        y = picture.legend_top - (number % legend_rows + 1) * picture.row
        top.shapes(layer).insert(db.Box(x, y, x + 2 * swatch, y + swatch))
        draw_text(top.shapes(text), legend, x + 2 * swatch + swatch // 2, y + (swatch - int(picture.text_size / dbu)) // 2,
                  picture.text_size, dbu)

    # Rendering
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    styles = [(number, colour, colour, 0, 0) for number, (_, colour) in enumerate(BUCKETS) if number]
    styles += [(100, 0x000000, 0x000000, 1, 1), (101, 0x000000, 0x000000, 0, 0),
               (102, OVERFLOW_COLOUR, OVERFLOW_COLOUR, 1, 2)]
    for number, fill, frame_colour, dither, width in styles:
        properties = lay.LayerPropertiesNode()
        properties.source = "%d/0@1" % number
        properties.fill_color = fill
        properties.frame_color = frame_colour
        properties.dither_pattern = dither
        properties.width = width
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()

    height_pixels = int(round(picture.frame.height() / picture.pixel))
    view.save_image_with_options(path, WIDTH_PIXELS, height_pixels, 0, 1, 0, picture.frame.to_dtype(dbu), False)
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail("no picture written to %s" % path)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

parser = argparse.ArgumentParser()
parser.add_argument("map_file")
parser.add_argument("--png", required=True)
parser.add_argument("--table", required=True)
parser.add_argument("--report")
parser.add_argument("--title", default="")
arguments = parser.parse_args()

record = read_map(arguments.map_file)
report_boxes = read_report(arguments.report) if arguments.report else []

usage = guide_usage(record)
results = congestion(record, usage)
ratio = np.maximum(results["HORIZONTAL"][0], results["VERTICAL"][0])
buckets = bucket_of(ratio)

source = arguments.title or arguments.map_file
write_table(arguments.table, source, record, results, ratio, buckets, report_boxes, arguments.report)
write_picture(arguments.png, "global route congestion   " + source, record, buckets, report_boxes)
