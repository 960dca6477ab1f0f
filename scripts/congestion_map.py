#!/usr/bin/env python3
"""Picture of a global route: standard-cell density in 20 um bins, the macros, and each gcell edge over its capacity.

Usage: congestion_map.py STAGE_FOLDER OUTPUT.png LEF [LEF ...]

STAGE_FOLDER is the global-route stage's folder, with sbr.def, log.txt and, where the route overflowed,
congestion.rpt. Runs in a Python that has the klayout module. It fails when a file is missing, when the DEF has no
placed cell, when the log has no congestion table, or when the route overflowed and the report is older than the run.
"""
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

BIN = 20.0
SHADES = [(0.15, 0x203050), (0.30, 0x2f5d8a), (0.45, 0x3f8fb0), (0.60, 0x8fc060), (1.01, 0xf0d040)]
MACRO_COLOUR = 0x808080
OVERFLOW_COLOUR = 0xff2020


def fail(message):
    sys.exit(f"congestion_map: {message}")


def read(path):
    try:
        return open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


if len(sys.argv) < 4:
    fail("usage: congestion_map.py STAGE_FOLDER OUTPUT.png LEF [LEF ...]")
stage, image_path = sys.argv[1:3]
def_path = f"{stage}/sbr.def"
log_path = f"{stage}/log.txt"
report_path = f"{stage}/congestion.rpt"

# Cell sizes from the LEF views
sizes = {}
for lef_path in sys.argv[3:]:
    macro = None
    for line in read(lef_path).splitlines():
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            macro = words[1]
        elif len(words) >= 4 and words[0] == "SIZE" and macro:
            sizes[macro] = (float(words[1]), float(words[3]))
            macro = None

# Die and placed components
text = read(def_path)
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
match = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
if not match:
    fail(f"no DIEAREA in {def_path}")
die = [int(value) / units for value in match.groups()]
placed = []
inside = False
for line in text.splitlines():
    if line.startswith("COMPONENTS"):
        inside = True
    elif line.startswith("END COMPONENTS"):
        break
    elif inside:
        match = re.match(r"\s*- \S+ (\S+).*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", line)
        if match:
            placed.append(match.groups())
if not placed:
    fail(f"no placed component in {def_path}")

columns = int((die[2] - die[0]) // BIN) + 1
rows = int((die[3] - die[1]) // BIN) + 1
area = [[0.0] * columns for _ in range(rows)]
macros = []
skipped = ("tapvpwrvgnd", "fill", "decap")
for master, x, y, orientation in placed:
    if master not in sizes:
        fail(f"no LEF size for {master}")
    width, height = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    x = int(x) / units
    y = int(y) / units
    if width * height > 10000:
        macros.append((x, y, x + width, y + height))
        continue
    if any(word in master for word in skipped):
        continue
    area[int(y // BIN)][int(x // BIN)] += width * height

# Overflowed gcell edges
# The router writes its report only when it overflows, so a report from an earlier run may lie in the folder.
totals = re.findall(r"^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+ /\s*\d+ /\s*(\d+)\s*$", read(log_path), re.M)
if not totals:
    fail(f"no congestion table in {log_path}")
edges = []
if int(totals[0]) > 0:
    started = os.path.getmtime(f"{stage}/inputs.sha256")
    if not os.path.exists(report_path) or os.path.getmtime(report_path) < started:
        fail(f"{log_path} reports overflow, but {report_path} is missing or older than the run")
    report = read(report_path)
    entries = report.split("violation type:")[1:]
    if not entries:
        fail(f"{report_path} has no violation entry")
    for entry in entries:
        match = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", entry)
        if not match:
            fail(f"unreadable entry in {report_path}: {entry[:80]!r}")
        edges.append([float(value) for value in match.groups()])

# Layout to draw
layout = db.Layout()
layout.dbu = 0.01
top = layout.create_cell("congestion")
layers = {}


def layer(name):
    if name not in layers:
        layers[name] = layout.layer(db.LayerInfo(len(layers) + 1, 0, name))
    return layers[name]


def box(name, x0, y0, x1, y1):
    top.shapes(layer(name)).insert(db.DBox(x0, y0, x1, y1))


box("die", *die)
for row in range(rows):
    for column in range(columns):
        density = min(area[row][column] / (BIN * BIN), 1.0)
        if density <= 0:
            continue
        shade = next(index for index, (limit, _) in enumerate(SHADES) if density < limit)
        x0 = column * BIN
        y0 = row * BIN
        box(f"density{shade}", x0, y0, x0 + BIN, y0 + BIN)
for macro in macros:
    box("macro", *macro)
for x0, y0, x1, y1 in edges:
    centre_x = (x0 + x1) / 2
    centre_y = (y0 + y1) / 2
    box("overflow", centre_x - 8, centre_y - 8, centre_x + 8, centre_y + 8)

# Picture
view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
index = view.create_layout(False)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().cell_by_name("congestion"), index)
colours = {"die": 0xffffff, "macro": MACRO_COLOUR, "overflow": OVERFLOW_COLOUR}
colours.update({f"density{shade}": colour for shade, (_, colour) in enumerate(SHADES)})
names = {layout.get_info(index_).layer: name for name, index_ in layers.items()}
view.add_missing_layers()
properties = view.begin_layers()
while not properties.at_end():
    node = properties.current()
    name = names[node.source_layer]
    node.fill_color = colours[name]
    node.frame_color = colours[name]
    node.dither_pattern = 1 if name == "die" else 0
    properties.next()
view.max_hier()
view.zoom_fit()
width = 1600
height = int(width * (die[3] - die[1]) / (die[2] - die[0])) + 40
view.save_image(image_path, width, height)
print(f"congestion_map: {len(edges)} edges over capacity, {len(macros)} macros, picture {image_path}")
