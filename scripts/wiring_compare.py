#!/usr/bin/env python3
# ============================================================================
# wiring_compare.py : net wiring by layer of two DEF files
# ============================================================================
import argparse
import hashlib
import os
import re
import time
from collections import Counter, defaultdict

from check_report import Report

parser = argparse.ArgumentParser()
parser.add_argument("def_a")
parser.add_argument("def_b")
parser.add_argument("--names", default="B0,C0", help="column names of the two files")
parser.add_argument("--tech-lef", required=True, help="technology LEF with the layer stack and its vias")
parser.add_argument("--top-layer", required=True, help="highest signal routing layer, such as M7")
parser.add_argument("--table", required=True, help="reStructuredText table")
parser.add_argument("--report", required=True)
parser.add_argument("--listed", type=int, default=20, help="changed nets named in the report")
parser.add_argument("--changed", action="store_true", help="the second file must differ in wiring")
args = parser.parse_args()

name_a, name_b = args.names.split(",")
report = Report("wiring", args.report)
started = time.monotonic()
for path in (args.tech_lef, args.def_a, args.def_b):
    report.need_file(path)

# ----------------------------------------------------------------------------
# Layer stack and vias of the technology
# ----------------------------------------------------------------------------
stack = []
layer_type = {}
tech_vias = {}
with open(args.tech_lef) as lef:
    current_layer = None
    current_via = None
    for line in lef:
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2 and current_via is None:
            current_layer = words[1]
        elif words[0] == "TYPE" and current_layer and current_layer not in layer_type:
            layer_type[current_layer] = words[1]
            if words[1] in ("ROUTING", "CUT"):
                stack.append(current_layer)
        elif words[0] == "END" and len(words) == 2 and words[1] == current_layer:
            current_layer = None
        elif words[0] == "VIA" and len(words) >= 2:
            current_via = words[1]
            tech_vias[current_via] = set()
        elif words[0] == "LAYER" and current_via is not None:
            tech_vias[current_via].add(words[1])
        elif words[0] == "END" and len(words) == 2 and words[1] == current_via:
            current_via = None

level = {layer: index for index, layer in enumerate(stack)}
if args.top_layer not in level or layer_type.get(args.top_layer) != "ROUTING":
    report.fail(f"{args.top_layer} is not a routing layer of {args.tech_lef}")
    report.finish()

# Signal wiring may change on the routing layers up to the top layer and on
# the cuts between them, never on the grid's layers above
routing = [layer for layer in stack if layer_type[layer] == "ROUTING"]
signal_layers = [layer for layer in stack
                 if level[routing[0]] <= level[layer] <= level[args.top_layer]]
report.note(f"signal layers {' '.join(signal_layers)}")


def via_layers(layers):
    """Bottom metal, cut and top metal of a via, from the layers it uses."""
    ordered = sorted((layer for layer in layers if layer in level), key=level.get)
    cuts = [layer for layer in ordered if layer_type[layer] == "CUT"]
    metals = [layer for layer in ordered if layer_type[layer] == "ROUTING"]
    if len(cuts) != 1 or len(metals) != 2:
        return None
    return metals[0], cuts[0], metals[1]


# ----------------------------------------------------------------------------
# DEF reader
# ----------------------------------------------------------------------------
SECTIONS = {"VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "SPECIALNETS", "NETS", "BLOCKAGES",
            "REGIONS", "GROUPS", "PROPERTYDEFINITIONS", "FILLS", "SCANCHAINS", "STYLES"}
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


class Layout:
    def __init__(self):
        self.floorplan = Counter()
        self.other = defaultdict(Counter)
        self.components = {}
        self.pins = {}
        self.special = {}
        self.nets = {}
        self.vias = {}


def digest(words):
    return hashlib.sha1(" ".join(words).encode()).hexdigest()


def merge(intervals):
    merged = []
    for low, high in sorted(intervals):
        if merged and low <= merged[-1][1]:
            merged[-1][1] = max(merged[-1][1], high)
        else:
            merged.append([low, high])
    return merged


def parse_net(words, vias):
    """Connections, properties and the shapes of each layer of one net."""
    connections = Counter()
    properties = []
    index = 2
    while index < len(words) and words[index] == "(":
        close = words.index(")", index)
        connections[" ".join(words[index + 1:index + 3])] += 1
        index = close + 1

    runs = defaultdict(list)
    shapes = defaultdict(Counter)
    layer = None
    point = None
    unknown = set()
    routing_now = False
    while index < len(words):
        word = words[index]
        if word == "+":
            keyword = words[index + 1]
            routing_now = keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD")
            if routing_now:
                layer, point = words[index + 2], None
                index += 3
            else:
                end = index + 2
                while end < len(words) and words[end] not in ("+", ";"):
                    end += 1
                properties.append(" ".join(words[index + 1:end]))
                index = end
            continue
        if word == ";":
            break
        if not routing_now:
            index += 1
            continue
        if word == "NEW":
            layer, point = words[index + 1], None
            index += 2
        elif word == "TAPER":
            index += 1
        elif word in ("TAPERRULE", "STYLE", "MASK"):
            index += 2
        elif word == "(":
            close = words.index(")", index)
            x = point[0] if words[index + 1] == "*" else int(words[index + 1])
            y = point[1] if words[index + 2] == "*" else int(words[index + 2])
            if point is not None and (x, y) != point:
                if x == point[0]:
                    runs[(layer, "v", x)].append((min(y, point[1]), max(y, point[1])))
                elif y == point[1]:
                    runs[(layer, "h", y)].append((min(x, point[0]), max(x, point[0])))
                else:
                    shapes[layer][("diagonal", point, (x, y))] += 1
            point = (x, y)
            index = close + 1
        elif word == "VIRTUAL":
            close = words.index(")", index)
            point = (int(words[index + 2]) if words[index + 2] != "*" else point[0],
                     int(words[index + 3]) if words[index + 3] != "*" else point[1])
            index = close + 1
        elif word == "RECT":
            values = [int(value) for value in words[index + 2:index + 6]]
            shapes[layer][("rect", point[0] + values[0], point[1] + values[1],
                           point[0] + values[2], point[1] + values[3])] += 1
            index += 7
        else:
            layers = vias.get(word) or tech_vias.get(word)
            found = via_layers(layers) if layers else None
            if found is None:
                unknown.add(word)
                index += 1
                continue
            bottom, cut, top = found
            shapes[cut][("via", word, point)] += 1
            layer = top if layer == bottom else bottom
            index += 2 if index + 1 < len(words) and words[index + 1] in ORIENTS else 1

    for (run_layer, direction, fixed), intervals in runs.items():
        for low, high in merge(intervals):
            shapes[run_layer][("wire", direction, fixed, low, high)] += 1
    return connections, sorted(properties), dict(shapes), unknown


def read_def(path):
    layout = Layout()
    unknown = set()
    section = None
    pending = []
    with open(path) as source:
        for line in source:
            if section is None:
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                if words[0] in SECTIONS:
                    section = words[0]
                elif words[0] in ("DESIGN", "UNITS", "DIEAREA", "ROW", "TRACKS", "GCELLGRID"):
                    layout.floorplan[" ".join(words)] += 1
                continue
            if line.startswith("END " + section):
                section = None
                continue
            pending.append(line)
            if not line.rstrip().endswith(";"):
                continue
            words = " ".join(pending).split()
            pending = []
            if not words or words[0] != "-":
                continue
            name = words[1]
            if section == "COMPONENTS":
                layout.components[name] = " ".join(words[2:])
            elif section == "PINS":
                layout.pins[name] = " ".join(words[2:])
            elif section == "SPECIALNETS":
                layout.special[name] = digest(words)
            elif section == "VIAS":
                text = " ".join(words)
                rule = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", text)
                layout.vias[name] = set(rule.groups()) if rule else set(re.findall(r"\+ RECT (\S+)", text))
            elif section == "NETS":
                connections, properties, shapes, missing = parse_net(words, layout.vias)
                layout.nets[name] = (connections, properties, shapes)
                unknown |= missing
            else:
                layout.other[section][digest(words)] += 1
    return layout, unknown


layout_a, unknown_a = read_def(args.def_a)
layout_b, unknown_b = read_def(args.def_b)
loaded = time.monotonic()
report.note(f"{name_a} {args.def_a}: {len(layout_a.components)} components, {len(layout_a.nets)} nets")
report.note(f"{name_b} {args.def_b}: {len(layout_b.components)} components, {len(layout_b.nets)} nets")
report.check(not (unknown_a | unknown_b), "every via of the wiring is defined" if not (unknown_a | unknown_b)
             else f"vias without a definition: {', '.join(sorted(unknown_a | unknown_b)[:8])}")
report.check(len(layout_a.nets) > 0 and len(layout_b.nets) > 0, "both files hold routed nets")

# ----------------------------------------------------------------------------
# Everything but the signal wiring is held
# ----------------------------------------------------------------------------
def differing(map_a, map_b):
    return sorted(name for name in map_a.keys() | map_b.keys() if map_a.get(name) != map_b.get(name))


def held(label, changed, total):
    example = f", such as {', '.join(changed[:4])}" if changed else ""
    report.check(not changed, f"{label}: {len(changed)} of {total} differ{example}")


floorplan_changed = sorted((layout_a.floorplan - layout_b.floorplan) + (layout_b.floorplan - layout_a.floorplan))
held("design, units, die area, rows and tracks", [line[:60] for line in floorplan_changed],
     sum(layout_a.floorplan.values()))
held("components (master, status, location, orientation)",
     differing(layout_a.components, layout_b.components), len(layout_a.components))
held("pins", differing(layout_a.pins, layout_b.pins), len(layout_a.pins))
held("special nets", differing(layout_a.special, layout_b.special), len(layout_a.special))
for section in sorted(layout_a.other.keys() | layout_b.other.keys()):
    statements_a, statements_b = layout_a.other[section], layout_b.other[section]
    changed = sum(((statements_a - statements_b) + (statements_b - statements_a)).values())
    report.check(changed == 0, f"{section}: {changed} statements differ")

# ----------------------------------------------------------------------------
# Nets, layer by layer
# ----------------------------------------------------------------------------
EMPTY = (Counter(), [], {})
changed_on = defaultdict(set)
wired_a = Counter()
wired_b = Counter()
length_a = Counter()
length_b = Counter()
vias_a = Counter()
vias_b = Counter()
reconnected = set()
rerouted = set()


def tally(shapes, wired, length, vias):
    for layer, elements in shapes.items():
        wired[layer] += 1
        for element, count in elements.items():
            if element[0] == "wire":
                length[layer] += (element[4] - element[3]) * count
            elif element[0] == "via":
                vias[layer] += count


for name in layout_a.nets.keys() | layout_b.nets.keys():
    connections_a, properties_a, shapes_a = layout_a.nets.get(name, EMPTY)
    connections_b, properties_b, shapes_b = layout_b.nets.get(name, EMPTY)
    tally(shapes_a, wired_a, length_a, vias_a)
    tally(shapes_b, wired_b, length_b, vias_b)
    if connections_a != connections_b or properties_a != properties_b:
        reconnected.add(name)
    for layer in shapes_a.keys() | shapes_b.keys():
        if shapes_a.get(layer) != shapes_b.get(layer):
            changed_on[layer].add(name)
            rerouted.add(name)

added = sorted(layout_b.nets.keys() - layout_a.nets.keys())
removed = sorted(layout_a.nets.keys() - layout_b.nets.keys())
report.note(f"{len(rerouted)} nets with changed wiring, {len(reconnected)} with changed connections; "
            f"{len(added)} nets only in {name_b}, {len(removed)} only in {name_a}")
if added:
    report.note(f"nets only in {name_b}: {', '.join(added[:args.listed])}")
if removed:
    report.note(f"nets only in {name_a}: {', '.join(removed[:args.listed])}")

# A net that gains or loses a pin must be routed again, or a pin is left
# open or a stub left hanging
unrouted = sorted(reconnected - rerouted)
report.check(not unrouted, f"{len(reconnected)} nets with changed connections, {len(unrouted)} of them "
             f"with unchanged wiring" + (f", such as {', '.join(unrouted[:4])}" if unrouted else ""))
for name in sorted(rerouted)[:args.listed]:
    layers = sorted((layer for layer in changed_on if name in changed_on[layer]), key=lambda item: level.get(item, -1))
    report.note(f"changed net {name}: {' '.join(layers)}")

layers = sorted(set(signal_layers) | set(wired_a) | set(wired_b) | set(changed_on),
                key=lambda item: level.get(item, len(stack)))
outside = [layer for layer in layers if changed_on[layer] and layer not in signal_layers]
for layer in layers:
    if layer not in level:
        report.fail(f"layer {layer} of the wiring is not in the technology")
if args.changed:
    report.check(len(rerouted) > 0, f"{name_b} differs from {name_a} in the wiring of {len(rerouted)} nets")
report.check(not outside, f"wiring changed only on {signal_layers[0]} to {signal_layers[-1]}" if not outside
             else f"wiring changed outside the signal layers: "
                  f"{', '.join(f'{layer} ({len(changed_on[layer])} nets)' for layer in outside)}")

dbu = 1000
units = [line for line in layout_a.floorplan if line.startswith("UNITS DISTANCE MICRONS")]
if units:
    dbu = int(units[0].split()[3])

finished = time.monotonic()
report.figure("nets_changed", len(rerouted))
report.figure("nets_reconnected", len(reconnected))
report.figure("nets_added", len(added))
report.figure("nets_removed", len(removed))
for layer in layers:
    if changed_on[layer]:
        report.figure(f"nets_changed.{layer}", len(changed_on[layer]))
report.figure("load_s", f"{loaded - started:.1f}")
report.figure("compare_s", f"{finished - loaded:.1f}")

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
rows = []
for layer in layers:
    cut = layer_type.get(layer) == "CUT"
    verdict = "same" if not changed_on[layer] else (
        "changed" if layer in signal_layers else "FAIL, outside the signal layers")
    rows.append([layer, str(wired_a[layer]), str(wired_b[layer]), str(len(changed_on[layer])),
                 str(vias_a[layer]) if cut else f"{length_a[layer] / dbu:.1f}",
                 str(vias_b[layer]) if cut else f"{length_b[layer] / dbu:.1f}", verdict])

header = ["Layer", f"Nets {name_a}", f"Nets {name_b}", "Nets changed", f"{name_a} um or vias",
          f"{name_b} um or vias", "Verdict"]
widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
rule = "  ".join("=" * width for width in widths)


def line(cells):
    return "  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()


title = f"Wiring comparison of {name_a} and {name_b}"
document = [
    title,
    "=" * len(title),
    "",
    f"{name_a} is ``{args.def_a}`` and {name_b} is ``{args.def_b}``.",
    "A net is counted on a layer where its wires, vias or patches there differ; collinear wires are",
    "merged first, so that a net routed alike in other pieces counts as unchanged. Wire length is",
    "given for metal layers and the via count for cut layers.",
    f"{len(rerouted)} nets differ in wiring, {len(added)} of them only in {name_b} and {len(removed)} only "
    f"in {name_a}. {len(reconnected)} nets differ in their connections.",
    "",
    rule,
    line(header),
    rule,
] + [line(row) for row in rows] + [rule, ""]

os.makedirs(os.path.dirname(os.path.abspath(args.table)), exist_ok=True)
with open(args.table, "w") as output:
    output.write("\n".join(document))
report.note(f"table in {args.table}, {finished - started:.1f} s in all")
report.finish()
