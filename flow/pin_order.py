#!/usr/bin/env python3
"""Pin order of the routed block"""

import argparse
import csv
import re
import sys

# Orientation of a pin's shapes, as (x, y) of a point placed at the origin
ORIENT = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}

# Counterclockwise from the southwest corner
EDGE_ORDER = ("south", "east", "north", "west")


def read_def(path):
    units, die, statements = None, None, []
    with open(path) as def_file:
        in_pins = False
        text = []
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if not in_pins:
                if words[0] == "UNITS":
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    xs, ys = numbers[0::2], numbers[1::2]
                    die = (min(xs), min(ys), max(xs), max(ys))
                elif words[0] == "PINS":
                    in_pins = True
                continue
            if words[0] == "END" and words[1:2] == ["PINS"]:
                break
            text.append(line)
            if line.rstrip().endswith(";"):
                statements.append(" ".join(text).split())
                text = []
    if units is None or die is None or not statements:
        sys.exit(f"pin order: FAIL: no UNITS, DIEAREA or PINS in {path}")
    return units, die, statements


def parse_pin(tokens):
    name = tokens[1]
    direction, use, shapes = "INPUT", "SIGNAL", []
    layer, rects = None, []
    i = 2
    while i < len(tokens):
        token = tokens[i]
        if token == "DIRECTION":
            direction = tokens[i + 1]
        elif token == "USE":
            use = tokens[i + 1]
        elif token == "PORT":
            layer, rects = None, []
        elif token == "LAYER":
            layer = tokens[i + 1]
            i += 2
            while tokens[i] != "(":
                i += 1
            rects.append((layer, int(tokens[i + 1]), int(tokens[i + 2]), int(tokens[i + 5]), int(tokens[i + 6])))
            i += 7
            continue
        elif token in ("PLACED", "FIXED", "COVER"):
            x, y, orient = int(tokens[i + 2]), int(tokens[i + 3]), tokens[i + 5]
            for rect_layer, x1, y1, x2, y2 in rects:
                corners = [ORIENT[orient](px, py) for px, py in ((x1, y1), (x2, y2))]
                shapes.append((rect_layer,
                               x + min(c[0] for c in corners), y + min(c[1] for c in corners),
                               x + max(c[0] for c in corners), y + max(c[1] for c in corners)))
            rects = []
            i += 6
            continue
        i += 1
    return name, direction, use, shapes


def find_edge(shape, die, tolerance):
    _, x1, y1, x2, y2 = shape
    gaps = {"south": y1 - die[1], "north": die[3] - y2, "west": x1 - die[0], "east": die[2] - x2}
    edge = min(gaps, key=gaps.get)
    return edge if gaps[edge] <= tolerance else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    print(f"pin order: reading {args.def_file}", flush=True)
    units, die, statements = read_def(args.def_file)
    rows, supplies, faults = [], [], []

    # Place each signal pin on its edge
    for tokens in statements:
        name, direction, use, shapes = parse_pin(tokens)
        if not shapes:
            faults.append(f"{name} has no placed shape")
            continue
        if use in ("POWER", "GROUND"):
            for shape in shapes:
                supplies.append((name, direction, "area", shape))
            continue
        if len(shapes) != 1:
            faults.append(f"{name} has {len(shapes)} shapes")
            continue
        edge = find_edge(shapes[0], die, tolerance=0)
        if edge is None:
            faults.append(f"{name} does not touch the die's edge")
            continue
        rows.append((name, direction, edge, shapes[0]))

    # Sort counterclockwise from the southwest corner
    def position(row):
        _, _, edge, (_, x1, y1, x2, y2) = row
        x, y = (x1 + x2) / 2, (y1 + y2) / 2
        along = {"south": x, "east": y, "north": -x, "west": -y}[edge]
        return EDGE_ORDER.index(edge), along, row[0]

    rows.sort(key=position)
    supplies.sort(key=lambda row: (row[0], row[3][1], row[3][2]))

    # Write the table
    with open(args.out, "w", newline="") as out:
        writer = csv.writer(out)
        writer.writerow(["order", "port", "direction", "edge", "layer", "x_um", "y_um", "width_um", "height_um"])
        for order, (name, direction, edge, (layer, x1, y1, x2, y2)) in enumerate(rows + supplies, start=1):
            writer.writerow([order, name, direction.lower(), edge, layer,
                             f"{(x1 + x2) / 2 / units:.3f}", f"{(y1 + y2) / 2 / units:.3f}",
                             f"{(x2 - x1) / units:.3f}", f"{(y2 - y1) / units:.3f}"])

    for edge in EDGE_ORDER:
        count = sum(1 for row in rows if row[2] == edge)
        print(f"pin order: {edge} edge, {count} pins", flush=True)
    supply_names = sorted({row[0] for row in supplies})
    print(f"pin order: supply pins {' '.join(supply_names)}, {len(supplies)} shapes", flush=True)
    print(f"pin order: die {(die[2] - die[0]) / units:.3f} x {(die[3] - die[1]) / units:.3f} um, "
          f"{len(rows)} signal pins, wrote {args.out}", flush=True)
    if faults:
        for fault in faults:
            print(f"pin order: {fault}")
        print(f"pin order: FAIL: {len(faults)} pins could not be placed on an edge")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
