#!/usr/bin/env python3
# ============================================================================
# gds_layers.py          Flattened GDS layers of two releases compared
# ============================================================================

import argparse
import collections
import hashlib
import math
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout
import klayout.db as db

THREADS = 4
TILE_UM = 20.0
GEOMETRY = db.Shapes.SPolygons | db.Shapes.SBoxes | db.Shapes.SPaths


def fail(message):
    sys.exit(f"gds_layers: {message}")


# ============================================================================
# Inputs
# ============================================================================

def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def read_layout(path, top_name):
    if not os.path.isfile(path):
        fail(f"{path} does not exist")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"{path} can't be read: {error}")
    top = layout.cell(top_name)
    if top is None:
        fail(f"{path} has no cell {top_name}")
    return layout, top


# The display file names nearly every layer of the kit. The LEF/DEF map in
# the technology file only fills its gaps, such as the die area.
def layer_names(tech):
    try:
        root = ElementTree.parse(tech).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"{tech} can't be read: {error}")
    names = {}
    for entry in root.iter("layer-map"):
        for name, layer, datatype in re.findall(r"'([^':]+?)\s*:\s*(\d+)/(\d+)'", entry.text or ""):
            names[(int(layer), int(datatype))] = name

    display = os.path.join(os.path.dirname(tech), root.findtext("layer-properties_file") or "")
    try:
        entries = ElementTree.parse(display).getroot().iter("properties")
    except (OSError, ElementTree.ParseError) as error:
        fail(f"{display} can't be read: {error}")
    for entry in entries:
        source = re.fullmatch(r"(\d+)/(\d+)@\d+", entry.findtext("source") or "")
        name = re.sub(r"^\d+\s*/\s*\d+\s*", "", (entry.findtext("name") or "").strip())
        if source and name:
            names[(int(source[1]), int(source[2]))] = name
    if not names:
        fail(f"{tech} and {display} name no layer")
    return names


# ============================================================================
# Flat shape and text counts
# ============================================================================

def flat_counts(layout, top):
    placements = collections.Counter({top.cell_index(): 1})
    for index in layout.each_cell_top_down():
        if placements[index]:
            for instance in layout.cell(index).each_inst():
                placements[instance.cell_index] += placements[index] * instance.cell_inst.size()

    shapes = collections.Counter()
    texts = collections.Counter()
    for index, count in placements.items():
        if not count:
            continue
        cell = layout.cell(index)
        for layer in layout.layer_indexes():
            info = layout.get_info(layer)
            key = (info.layer, info.datatype)
            shapes[key] += count * sum(1 for _ in cell.shapes(layer).each(GEOMETRY))
            texts[key] += count * sum(1 for _ in cell.shapes(layer).each(db.Shapes.STexts))
    return shapes, texts


def flat_texts(layout, top, key):
    found = collections.Counter()
    layer = layout.find_layer(*key)
    if layer is None:
        return found
    shapes = top.begin_shapes_rec(layer)
    shapes.shape_flags = db.Shapes.STexts
    for text in db.Texts(shapes).each():
        found[(text.string, text.x, text.y)] += 1
    return found


# ============================================================================
# Tiled XOR
# ============================================================================

class AreaSum(db.TileOutputReceiver):
    def __init__(self):
        self.area = 0
        self.tiles = 0

    def put(self, ix, iy, tile, area, dbu, clip):
        self.area += area
        self.tiles += 1


def layer_input(layout, top, key):
    layer = layout.find_layer(*key)
    return db.Region() if layer is None else top.begin_shapes_rec(layer)


def xor_areas(before, after, keys):
    (layout_a, top_a), (layout_b, top_b) = before, after
    frame = top_a.dbbox() + top_b.dbbox()
    if frame.empty():
        fail("both top cells are empty")
    columns = math.ceil(frame.width() / TILE_UM)
    rows = math.ceil(frame.height() / TILE_UM)

    processor = db.TilingProcessor()
    processor.threads = THREADS
    processor.dbu = layout_a.dbu
    processor.frame = frame
    processor.tiles(columns, rows)
    sums = {}
    for number, key in enumerate(keys):
        sums[key] = AreaSum()
        processor.input(f"a{number}", layer_input(layout_a, top_a, key))
        processor.input(f"b{number}", layer_input(layout_b, top_b, key))
        processor.output(f"xor{number}", sums[key])
        processor.queue(f"_output(xor{number}, (_tile & (a{number} ^ b{number})).area)")
    try:
        processor.execute("GDS layer XOR")
    except RuntimeError as error:
        fail(f"tiled XOR failed: {error}")

    for key, total in sums.items():
        if total.tiles != columns * rows:
            fail(f"layer {key[0]}/{key[1]} was compared on {total.tiles} of {columns * rows} tiles")
    return sums, columns, rows


# ============================================================================
# Comparison
# ============================================================================

parser = argparse.ArgumentParser(description="Compares the flattened layers of two GDS files.")
parser.add_argument("before")
parser.add_argument("after")
parser.add_argument("report")
parser.add_argument("--top", default="solan_rpb")
parser.add_argument("--tech", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                   "platforms/asap7/KLayout/asap7.lyt"))
arguments = parser.parse_args()
start = time.time()

# A failed run must not leave an earlier report behind.
if os.path.exists(arguments.report):
    os.remove(arguments.report)

names = layer_names(arguments.tech)
before = read_layout(arguments.before, arguments.top)
after = read_layout(arguments.after, arguments.top)
if before[0].dbu != after[0].dbu:
    fail(f"database units differ ({before[0].dbu} and {after[0].dbu} um)")

present_a = {(info.layer, info.datatype) for info in before[0].layer_infos()}
present_b = {(info.layer, info.datatype) for info in after[0].layer_infos()}
keys = sorted(present_a | present_b)
if not keys:
    fail("neither file holds a layer")

shapes_a, texts_a = flat_counts(*before)
shapes_b, texts_b = flat_counts(*after)
sums, columns, rows = xor_areas(before, after, keys)

# Labels carry no area, so the XOR passes them by. They are matched on
# string and position instead.
text_changes = {}
for key in keys:
    if texts_a[key] or texts_b[key]:
        found_a = flat_texts(*before, key)
        found_b = flat_texts(*after, key)
        if sum(found_a.values()) != texts_a[key] or sum(found_b.values()) != texts_b[key]:
            fail(f"layer {key[0]}/{key[1]} texts were not all read")
        text_changes[key] = sum(((found_a - found_b) + (found_b - found_a)).values())
    else:
        text_changes[key] = 0

# ============================================================================
# Report
# ============================================================================

rows_out = []
changed = []
for key in keys:
    area = sums[key].area * before[0].dbu ** 2
    if key not in present_b:
        status = "only before"
    elif key not in present_a:
        status = "only after"
    elif sums[key].area or text_changes[key]:
        status = "changed"
    else:
        status = "unchanged"
    if status != "unchanged":
        changed.append(f"{key[0]}/{key[1]}")
    rows_out.append((f"{key[0]}/{key[1]}", names.get(key, "-"), status, f"{area:.8f}",
                     str(shapes_a[key]), str(shapes_b[key]), str(texts_a[key]), str(texts_b[key]),
                     str(text_changes[key])))

header = ("Layer", "Name", "Status", "XOR um2", "Shapes before", "Shapes after",
          "Texts before", "Texts after", "Texts differing")
widths = [max(len(row[column]) for row in rows_out + [header]) for column in range(len(header))]


def line(row):
    cells = [row[0].ljust(widths[0]), row[1].ljust(widths[1]), row[2].ljust(widths[2])]
    cells += [value.rjust(width) for value, width in zip(row[3:], widths[3:])]
    return "  ".join(cells).rstrip()


report = [
    "Generated by flow/scripts/gds_layers.py",
    f"Before: {arguments.before} ({os.path.getsize(arguments.before)} bytes, sha256 {digest(arguments.before)})",
    f"After:  {arguments.after} ({os.path.getsize(arguments.after)} bytes, sha256 {digest(arguments.after)})",
    f"Top cell {arguments.top} flattened, XOR on {columns} x {rows} tiles, {THREADS} threads, KLayout {klayout.__version__}",
    f"Layer names from {arguments.tech}",
    "",
    line(header),
    line(["-" * width for width in widths]),
]
report += [line(row) for row in rows_out]
report += ["", f"{len(changed)} of {len(keys)} layers changed: {' '.join(changed) if changed else 'none'}"]

os.makedirs(os.path.dirname(os.path.abspath(arguments.report)), exist_ok=True)
with open(arguments.report, "w") as stream:
    stream.write("\n".join(report) + "\n")
print("\n".join(report))
print(f"gds_layers: {len(keys)} layers compared in {time.time() - start:.0f} s, report in {arguments.report}")
