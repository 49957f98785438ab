#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# a pin shape's corner may lie half a database unit off the point that the floorplan gave
TOLERANCE_UM = 0.0005

ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FW": lambda x, y: (-y, -x),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (y, x),
}


class Fault(Exception):
    pass


def read_pins(path):
    text = Path(path).read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text)
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not (units and die and section):
        raise Fault(f"{path} has no units, die area or pin section")
    scale = float(units.group(1))
    die = [float(value) / scale for value in die.groups()]

    pins = {}
    for statement in section.group(1).split(";"):
        words = statement.split()
        if len(words) < 2 or "POWER" in words or "GROUND" in words:
            continue
        shapes = []
        for port in re.split(r"\+ PORT\b", statement)[1:] or [statement]:
            layers = re.findall(r"\+ LAYER (\S+) (?:MASK \d+ )?\( (\S+) (\S+) \) \( (\S+) (\S+) \)", port)
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (\S+) (\S+) \) (\S+)", port)
            if not place:
                continue
            origin = (float(place.group(1)), float(place.group(2)))
            turn = ORIENTATIONS[place.group(3)]
            for layer, *corners in layers:
                x1, y1, x2, y2 = (float(value) for value in corners)
                points = [turn(x1, y1), turn(x2, y2)]
                xs = [(origin[0] + x) / scale for x, _ in points]
                ys = [(origin[1] + y) / scale for _, y in points]
                shapes.append((layer, min(xs), min(ys), max(xs), max(ys)))
        pins[words[1]] = shapes
    return die, pins


def read_order(path):
    order = {}
    rows = [line for line in Path(path).read_text().splitlines() if line.strip() and not line.startswith("#")]
    for line in rows[1:]:
        edge, layer, x, y, name = line.split()
        order[name] = (edge, layer, float(x), float(y))
    return order


def on_edge(edge, x, y, die):
    x1, y1, x2, y2 = die
    lines = {"west": abs(x - x1), "east": abs(x - x2), "south": abs(y - y1), "north": abs(y - y2)}
    return lines.get(edge, 1.0) <= TOLERANCE_UM


def check(args):
    if not Path(args.def_file).is_file():
        raise Fault(f"{args.def_file} is missing")
    die, pins = read_pins(args.def_file)
    order = read_order(args.pin_order)
    if not order:
        raise Fault(f"{args.pin_order} orders no pin")

    moved = []
    for name, (edge, layer, x, y) in order.items():
        if name not in pins:
            moved.append(f"{name} missing")
        elif not on_edge(edge, x, y, die):
            moved.append(f"{name} ordered at ({x:.3f}, {y:.3f}), off the {edge} edge")
        elif not any(shape_layer == layer and left - TOLERANCE_UM <= x <= right + TOLERANCE_UM
                     and bottom - TOLERANCE_UM <= y <= top + TOLERANCE_UM
                     for shape_layer, left, bottom, right, top in pins[name]):
            found = ", ".join(f"{shape[0]} ({(shape[1] + shape[3]) / 2:.3f}, {(shape[2] + shape[4]) / 2:.3f})"
                              for shape in pins[name]) or "no shape"
            moved.append(f"{name} at {found}, ordered {layer} ({x:.3f}, {y:.3f}) on the {edge} edge")
    unordered = sorted(set(pins) - set(order))
    moved += [f"{name} not in the pin order" for name in unordered]

    print(f"FIGURE ordered_pins {len(order)}")
    print(f"FIGURE pins_in_place {len(order) - sum(1 for line in moved if line.split()[0] in order)}")
    if moved:
        raise Fault(f"{len(moved)} of {len(order)} ordered pins away from their place: " + "; ".join(moved[:4]))


def main():
    parser = argparse.ArgumentParser(description="every signal pin of a placed or routed DEF where the pin order puts it")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--pin-order", required=True)
    args = parser.parse_args()
    try:
        check(args)
    except Fault as fault:
        print(f"CHECK FAIL pin_order: {fault}")
        return 1
    print("CHECK PASS pin_order")
    return 0


if __name__ == "__main__":
    sys.exit(main())
