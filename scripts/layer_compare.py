#!/usr/bin/env python3
# ============================================================================
# layer_compare.py : layer by layer XOR of two GDS files
# ============================================================================
import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter

import klayout.db as db

from check_report import Report

parser = argparse.ArgumentParser()
parser.add_argument("gds_a")
parser.add_argument("gds_b")
parser.add_argument("--top", help="top cell, else the single top cell of each file")
parser.add_argument("--names", default="A0,B0", help="column names of the two files")
parser.add_argument("--table", required=True, help="reStructuredText table")
parser.add_argument("--report", required=True)
parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                  "platforms/asap7/KLayout"),
                    help="folder of the kit's asap7.lyp and asap7.lyt")
parser.add_argument("--extra", action="append", default=[], metavar="L/D=NAME",
                    help="a layer that the DEF reader numbered itself, by its name in the kit's technology")
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--tile", type=float, default=20.0, help="XOR tile edge, um")
args = parser.parse_args()

name_a, name_b = args.names.split(",")
report = Report("layers", args.report)
started = time.monotonic()

# ----------------------------------------------------------------------------
# Layer classes
# ----------------------------------------------------------------------------
# Held identical, as the layers below M1. The design rule manual (ASAP7 PDK,
# section 2) gives the front end (table 2.1), the middle of line (table 2.2)
# and the markers (table 2.4). The markers stay with the base layers because
# DUMMY tags gates, SRAMDRC selects the SRAM rules over the devices and
# BOUNDARY is the outline of every placed cell. P_SUB holds the cells'
# substrate pin labels, DIEAREA the block outline, and TEXT (101) has no
# level in the manual at all, so a change on any of them fails as well.
FRONT_END = ["WELL", "FIN", "GATE", "GCUT", "ACTIVE", "SDT", "NSELECT", "PSELECT",
             "SLVT", "LVT", "SRAMVT"]
MIDDLE_OF_LINE = ["LIG", "LISD", "V0"]
MARKERS = ["DUMMY", "SRAMDRC", "BOUNDARY", "P_SUB", "DIEAREA", "TEXT"]
HELD = FRONT_END + MIDDLE_OF_LINE + MARKERS

# Placement blockages and regions from the DEF have no fixed number. They
# count only when --extra names them, and are held like the markers.
DEF_MARKERS = ["PLACEMENT_BLK", "REGIONS"]

# Free to change in a metal-only stepping (table 2.3)
METAL = [f"M{level}" for level in range(1, 10)] + [f"V{level}" for level in range(1, 10)] + ["PAD"]

report.note(f"held identical (below M1): front end {' '.join(FRONT_END)}; "
            f"middle of line {' '.join(MIDDLE_OF_LINE)}; markers and outline {' '.join(MARKERS)}; "
            f"from the DEF, where named, {' '.join(DEF_MARKERS)}")
report.note(f"free to change (M1 and up): {' '.join(METAL)}")

# ----------------------------------------------------------------------------
# Kit layer map
# ----------------------------------------------------------------------------
# The layer properties name most layers ("17 / 251 LISD pin"). The
# technology's DEF layer map adds a few that they leave unnamed (DIEAREA)
# or lack (V0.LABEL on 29/0).
PURPOSES = {"drawing", "pin", "label", "net", "blockage"}

properties_file = os.path.join(args.kit, "asap7.lyp")
technology_file = os.path.join(args.kit, "asap7.lyt")
for path in (properties_file, technology_file, args.gds_a, args.gds_b):
    report.need_file(path)

layer_names = {}
for entry in ElementTree.parse(properties_file).getroot().iter("properties"):
    source = re.match(r"\s*(\d+)/(\d+)", entry.findtext("source") or "")
    name = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", entry.findtext("name") or "").strip()
    if source and name:
        layer_names[(int(source.group(1)), int(source.group(2)))] = name

technology = ElementTree.parse(technology_file).getroot()
for mapping in technology.iter("layer-map"):
    for name, layer, datatype in re.findall(r"'\s*([^':]+?)\s*:\s*(\d+)/(\d+)\s*'", mapping.text or ""):
        layer_names.setdefault((int(layer), int(datatype)), name)

declared = {technology.findtext(f".//{tag}") for tag in ("placement-blockage-layer", "region-layer")}
for extra in args.extra:
    match = re.fullmatch(r"(\d+)/(\d+)=(\S+)", extra)
    if not match or match.group(3) not in declared:
        report.fail(f"--extra {extra} does not name a DEF layer of the kit's technology")
    elif (int(match.group(1)), int(match.group(2))) in layer_names:
        report.fail(f"--extra {extra} takes a number the kit's layer map already uses")
    else:
        layer_names[(int(match.group(1)), int(match.group(2)))] = match.group(3)


def mask_of(name):
    words = [word for word in re.split(r"[\s.]+", name) if word.lower() not in PURPOSES]
    return "".join(words).upper()


masks = {key: mask_of(name) for key, name in layer_names.items()}
mapped_masks = set(masks.values())

for mask in HELD:
    if mask not in mapped_masks:
        report.fail(f"{mask} is below M1 but missing from the kit's layer map")

for key in sorted(masks):
    if masks[key] not in HELD + DEF_MARKERS + METAL:
        report.fail(f"{layer_names[key]} {key[0]}/{key[1]} in the kit's layer map has no class")

# Without a whole map no layer can be judged
if report.failures:
    report.finish()

# ----------------------------------------------------------------------------
# Layouts
# ----------------------------------------------------------------------------
def load(path):
    layout = db.Layout()
    layout.read(path)
    if args.top:
        top = layout.cell(args.top)
        if top is None:
            report.fail(f"{path} has no cell {args.top}")
            report.finish()
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            report.fail(f"{path} has {len(tops)} top cells, give --top")
            report.finish()
        top = tops[0]
    return layout, top


layout_a, top_a = load(args.gds_a)
layout_b, top_b = load(args.gds_b)
loaded = time.monotonic()

report.note(f"{name_a} {args.gds_a} top {top_a.name}, {top_a.dbbox()}")
report.note(f"{name_b} {args.gds_b} top {top_b.name}, {top_b.dbbox()}")
report.check(top_a.name == top_b.name, f"top cells {top_a.name} and {top_b.name}")
if layout_a.dbu != layout_b.dbu:
    report.fail(f"database units differ, {layout_a.dbu} and {layout_b.dbu} um")
    report.finish()
dbu = layout_a.dbu


def layer_keys(layout, top):
    keys = set()
    for index in layout.layer_indexes():
        if not top.bbox_per_layer(index).empty():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))
    return keys


keys = sorted(layer_keys(layout_a, top_a) | layer_keys(layout_b, top_b))


def index_of(layout, key):
    index = layout.find_layer(key[0], key[1])
    return layout.layer(key[0], key[1]) if index is None else index


# ----------------------------------------------------------------------------
# Shapes and XOR per layer, by tile
# ----------------------------------------------------------------------------
# Each tile merges its own clipped shapes. A piece clear of the tile edge is
# a whole shape and is counted there; pieces that reach the edge (a 1 dbu
# ring inside it) are sent out, merged once more across tiles, and counted
# after that. The counts then equal a flat merge at a fraction of its time.
TILE_SCRIPT = """
var ring = _tile - _tile.sized(-1);
var piece_a = (a & _tile).merged;
var piece_b = (b & _tile).merged;
var piece_x = (piece_a ^ piece_b).merged;
var edge_a = piece_a.overlapping(ring);
var edge_b = piece_b.overlapping(ring);
var edge_x = piece_x.overlapping(ring);
_output(inner_a, piece_a.count - edge_a.count);
_output(inner_b, piece_b.count - edge_b.count);
_output(inner_x, piece_x.count - edge_x.count);
_output(outer_a, edge_a, false);
_output(outer_b, edge_b, false);
_output(outer_x, edge_x, false);
_output(area_x, piece_x.area)
"""


class Sum(db.TileOutputReceiver):
    def __init__(self):
        self.total = 0

    def put(self, ix, iy, tile, value, dbu, clip):
        self.total += value


def compare_layer(index_a, index_b):
    sums = {channel: Sum() for channel in ("inner_a", "inner_b", "inner_x", "area_x")}
    edges = {channel: db.Region() for channel in ("outer_a", "outer_b", "outer_x")}
    tiling = db.TilingProcessor()
    tiling.input("a", top_a.begin_shapes_rec(index_a))
    tiling.input("b", top_b.begin_shapes_rec(index_b))
    for channel, receiver in list(sums.items()) + list(edges.items()):
        tiling.output(channel, receiver)
    tiling.dbu = dbu
    tiling.frame = frame
    tiling.tile_size(args.tile, args.tile)
    tiling.threads = args.threads
    tiling.queue(TILE_SCRIPT)
    tiling.execute("XOR")

    counts = []
    for side in ("a", "b", "x"):
        region = edges[f"outer_{side}"]
        region.threads = args.threads
        counts.append(sums[f"inner_{side}"].total + region.merged().count())
    return counts[0], counts[1], counts[2], sums["area_x"].total * dbu * dbu


# Both layouts, so that a shape of either outside the other's box is seen
frame = top_a.dbbox() + top_b.dbbox()

# ----------------------------------------------------------------------------
# Labels, one pass over each file
# ----------------------------------------------------------------------------
def labels(layout, top):
    found = {}
    iterator = db.RecursiveShapeIterator(layout, top, layout.layer_indexes())
    iterator.shape_flags = db.Shapes.STexts
    while not iterator.at_end():
        info = layout.get_info(iterator.layer())
        text = iterator.shape().text.transformed(iterator.trans())
        found.setdefault((info.layer, info.datatype), Counter())[(text.string, text.x, text.y)] += 1
        iterator.next()
    return found


labels_a = labels(layout_a, top_a)
labels_b = labels(layout_b, top_b)

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------
rows = []
held_failures = []
for key in keys:
    layer_start = time.monotonic()
    name = layer_names.get(key)
    mask = masks.get(key)
    shapes_a, shapes_b, xor_shapes, xor_area = compare_layer(index_of(layout_a, key), index_of(layout_b, key))
    texts_a = labels_a.get(key, Counter())
    texts_b = labels_b.get(key, Counter())
    label_changes = sum(((texts_a - texts_b) + (texts_b - texts_a)).values())
    same = xor_shapes == 0 and label_changes == 0

    if name is None:
        verdict = "FAIL, not in the map"
        report.fail(f"layer {key[0]}/{key[1]} is not in the kit's layer map, so it cannot be classed")
    elif mask in METAL:
        verdict = "same" if same else "changed, M1 and up"
    elif same:
        verdict = "same"
    else:
        verdict = "FAIL, below M1"
        held_failures.append(f"{name} {key[0]}/{key[1]}")

    seconds = time.monotonic() - layer_start
    rows.append([name or "?", f"{key[0]}/{key[1]}", str(shapes_a), str(shapes_b), str(xor_shapes),
                 f"{xor_area:.4f}", str(label_changes), verdict, f"{seconds:.1f}"])
    report.note(f"{name or '?'} {key[0]}/{key[1]}: {shapes_a} {name_a}, {shapes_b} {name_b}, "
                f"XOR {xor_shapes} shapes {xor_area:.4f} um2, {label_changes} label changes, "
                f"{verdict}, {seconds:.1f} s")

report.check(len(keys) > 0, f"{len(keys)} layers compared")
report.check(not held_failures,
             "no change below M1" if not held_failures else f"changed below M1: {', '.join(held_failures)}")

# ----------------------------------------------------------------------------
# Placements of cells with base layers
# ----------------------------------------------------------------------------
# The SRAM abstracts are empty cells in the GDS, so no layer shows where
# they stand. Every instance of a cell that is empty or holds a layer below
# M1 is compared by master and transformation.
def placements(layout, top):
    held_indexes = [index for index in layout.layer_indexes()
                    if masks.get((layout.get_info(index).layer, layout.get_info(index).datatype)) in HELD + DEF_MARKERS]
    targets = [cell.cell_index() for cell in layout.each_cell()
               if cell.cell_index() != top.cell_index()
               and (cell.bbox().empty() or any(not cell.bbox_per_layer(index).empty() for index in held_indexes))]
    found = Counter()
    if not targets:
        return found
    iterator = db.RecursiveInstanceIterator(layout, top)
    iterator.targets = targets
    while not iterator.at_end():
        trans = iterator.trans() * iterator.inst_trans()
        found[(iterator.inst_cell().name, str(trans))] += 1
        iterator.next()
    return found


placed_a = placements(layout_a, top_a)
placed_b = placements(layout_b, top_b)
moved = (placed_a - placed_b) + (placed_b - placed_a)
moved_count = sum(moved.values())
masters = sorted({master for master, _ in moved})
report.check(moved_count == 0,
             f"{sum(placed_a.values())} and {sum(placed_b.values())} placements of cells with base layers, "
             f"{moved_count} differ" + (f" (masters {', '.join(masters[:8])})" if masters else ""))
for (master, trans), count in sorted(moved.items())[:10]:
    side = name_a if placed_a[(master, trans)] > placed_b[(master, trans)] else name_b
    report.note(f"placement only in {side}: {master} at {trans}")

finished = time.monotonic()
report.figure("layers", len(keys))
report.figure("changed_below_m1", len(held_failures))
report.figure("placements_changed", moved_count)
report.figure("load_s", f"{loaded - started:.1f}")
report.figure("compare_s", f"{finished - loaded:.1f}")
report.figure("threads", args.threads)

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
header = ["Layer", "L/D", f"Shapes {name_a}", f"Shapes {name_b}", "XOR shapes", "XOR um2",
          "Labels changed", "Verdict", "Seconds"]
widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
rule = "  ".join("=" * width for width in widths)


def line(cells):
    return "  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()


title = f"Layer comparison of {name_a} and {name_b}"
document = [
    title,
    "=" * len(title),
    "",
    f"{name_a} is ``{args.gds_a}`` and {name_b} is ``{args.gds_b}``, top cell ``{top_a.name}``.",
    "Shapes are counted after merging each layer. Every layer below M1 must be identical:",
    f"{', '.join(HELD)}, and {' and '.join(DEF_MARKERS)} where named.",
    f"The comparison took {finished - started:.1f} s on {args.threads} threads "
    f"with {args.tile:g} um tiles.",
    "",
    rule,
    line(header),
    rule,
] + [line(row) for row in rows] + [
    rule,
    "",
    f"Cells with layers below M1, and the empty SRAM abstracts, are placed {sum(placed_a.values())} times "
    f"in {name_a} and {sum(placed_b.values())} times in {name_b}. {moved_count} placements differ.",
    "",
]

os.makedirs(os.path.dirname(os.path.abspath(args.table)), exist_ok=True)
with open(args.table, "w") as output:
    output.write("\n".join(document))
report.note(f"table in {args.table}, {finished - started:.1f} s in all")
report.finish()
