"""Pin order of a block from its DEF, as CSV: port, direction, edge, layer, x, y (um, center of the pin shape).

Rows go edge by edge (north, east, south, west), west to east along the north and south edges and north to south
along the east and west edges. A supply has one row for each of its pin shapes.
"""

import argparse
import csv
import re
import sys

EDGES = ("north", "east", "south", "west")

# Rectangle corners under each DEF orientation, as (x, y) -> (x', y')
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}

NUMBER = r"(-?\d+(?:\.\d+)?)"
POINT = rf"\(\s*{NUMBER}\s+{NUMBER}\s*\)"


class DefError(Exception):
    pass


def read_def(path):
    """Die area, database units and the statements of the PINS section."""
    units = None
    die = None
    statements = []
    in_pins = False
    current = []
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if not in_pins:
                if text.startswith("UNITS DISTANCE MICRONS"):
                    units = int(text.split()[3])
                elif text.startswith("DIEAREA"):
                    points = re.findall(POINT, text)
                    if len(points) != 2:
                        raise DefError(f"die area is not a rectangle: {text}")
                    (x0, y0), (x1, y1) = [(int(float(x)), int(float(y))) for x, y in points]
                    die = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
                elif re.match(r"PINS\s+\d+\s*;", text):
                    in_pins = True
                    declared = int(text.split()[1])
                continue
            if text.startswith("END PINS"):
                break
            current.append(text)
            if text.endswith(";"):
                statements.append(" ".join(current))
                current = []
        else:
            raise DefError("no complete PINS section")
    if units is None or die is None:
        raise DefError("no UNITS or DIEAREA before the PINS section")
    if current:
        raise DefError(f"unfinished pin statement: {' '.join(current)}")
    if len(statements) != declared:
        raise DefError(f"PINS declares {declared} pins, the section holds {len(statements)}")
    return units, die, statements


def parse_pin(statement):
    """Name, direction and the (layer, rectangle, placement, orientation) of each port of one pin."""
    match = re.match(r"-\s+(\S+)\s", statement)
    if not match:
        raise DefError(f"unparsed pin statement: {statement[:80]}")
    name = match.group(1)
    direction = re.search(r"\+\s+DIRECTION\s+(\w+)", statement)
    if not direction:
        raise DefError(f"{name} has no direction")
    shapes = []
    # A pin holds one or more ports; a port without '+ PORT' is the pin's only one.
    for port in re.split(r"\+\s+PORT\b", statement)[1:] or [statement]:
        if "POLYGON" in port or "VIA" in port:
            raise DefError(f"{name} has a pin shape other than a rectangle")
        layers = re.findall(rf"\+\s+LAYER\s+(\S+)(?:\s+\w+\s+\d+)*\s+{POINT}\s+{POINT}", port)
        placed = re.findall(rf"\+\s+(?:PLACED|FIXED|COVER)\s+{POINT}\s+(\w+)", port)
        if len(layers) != 1 or len(placed) != 1:
            raise DefError(f"{name}: expected one layer and one placement in each port, found {len(layers)} and {len(placed)}")
        layer, *corners = layers[0]
        x0, y0, x1, y1 = (int(float(value)) for value in corners)
        px, py, orientation = placed[0]
        if orientation not in ORIENTATIONS:
            raise DefError(f"{name}: unknown orientation {orientation}")
        shapes.append((layer, (x0, y0, x1, y1), (int(float(px)), int(float(py))), orientation))
    return name, direction.group(1), shapes


def place_shape(rectangle, placement, orientation):
    x0, y0, x1, y1 = rectangle
    turn = ORIENTATIONS[orientation]
    corners = [turn(x, y) for x, y in ((x0, y0), (x1, y1))]
    xs = [placement[0] + x for x, _ in corners]
    ys = [placement[1] + y for _, y in corners]
    return min(xs), min(ys), max(xs), max(ys)


def edge_of(box, die):
    """The die edge that the shape touches; a shape off every edge, or on two, is an error."""
    left, bottom, right, top = die
    touching = [
        edge
        for edge, touches in zip(EDGES, (box[3] == top, box[2] == right, box[1] == bottom, box[0] == left))
        if touches
    ]
    if len(touching) != 1:
        return None
    return touching[0]


def pin_rows(def_path):
    units, die, statements = read_def(def_path)
    rows = []
    for statement in statements:
        name, direction, shapes = parse_pin(statement)
        for layer, rectangle, placement, orientation in shapes:
            box = place_shape(rectangle, placement, orientation)
            edge = edge_of(box, die)
            if edge is None:
                raise DefError(f"{name}: pin shape {box} does not lie on exactly one edge of the die {die}")
            x = (box[0] + box[2]) / 2 / units
            y = (box[1] + box[3]) / 2 / units
            rows.append((name, direction.lower(), edge, layer, x, y))

    def order(row):
        _, _, edge, _, x, y = row
        along = x if edge in ("north", "south") else -y
        return EDGES.index(edge), along, row[0]

    return sorted(rows, key=order)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_path", help="the block's DEF")
    parser.add_argument("-o", "--output", help="CSV file; standard output if not given")
    args = parser.parse_args()
    try:
        rows = pin_rows(args.def_path)
    except (DefError, OSError) as error:
        sys.exit(f"pin_order: {error}")
    handle = open(args.output, "w", newline="") if args.output else sys.stdout
    writer = csv.writer(handle, lineterminator="\n")
    writer.writerow(("port", "direction", "edge", "layer", "x_um", "y_um"))
    for name, direction, edge, layer, x, y in rows:
        writer.writerow((name, direction, edge, layer, f"{x:.3f}", f"{y:.3f}"))
    if args.output:
        handle.close()


if __name__ == "__main__":
    main()
