#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

CHANNEL_LIMIT = 10.0
MINIMUM_OVERLAP = 1.0
KIT_CELL = re.compile(r"^\w+_ASAP7_75t_\w+$")
TURNED = ("E", "W", "FE", "FW")
SIDES = ("west", "east", "south", "north")


class Fault(Exception):
    pass


def read_lefs(paths):
    if not paths:
        raise Fault("no LEF given")
    sizes = {}
    blocks = set()
    for path in paths:
        if not Path(path).is_file():
            raise Fault(f"{path} is missing")
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.replace(";", " ").split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and words[:2] == ["END", name]:
                name = None
            elif name and words[0:1] == ["SIZE"]:
                sizes[name] = (float(words[1]), float(words[3]))
            elif name and words[0:2] == ["CLASS", "BLOCK"]:
                blocks.add(name)
    return sizes, blocks


def read_def(path):
    if not Path(path).is_file():
        raise Fault(f"{path} is missing")
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        raise Fault("no UNITS line")
    scale = float(units.group(1))
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not die:
        raise Fault("no DIEAREA line")
    die = tuple(float(value) / scale for value in die.groups())
    rows = []
    for line in re.findall(r"^ROW .*$", text, re.M):
        match = re.match(r"ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", line)
        if not match:
            raise Fault(f"unparsed row '{line[:60]}'")
        x, y, across, up, step_x, step_y = (float(value) for value in match.groups())
        rows.append((x / scale, y / scale, (x + across * step_x) / scale, (y + (up - 1) * step_y) / scale))
    if not rows:
        raise Fault("no ROW lines")

    match = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not match:
        raise Fault("no COMPONENTS section")
    components = []
    for statement in (item.strip() for item in match.group(2).split(";")):
        if not statement:
            continue
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            raise Fault(f"unparsed component '{statement[:60]}'")
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        location = (float(place.group(1)) / scale, float(place.group(2)) / scale, place.group(3)) if place else None
        components.append((words[1].replace("\\", ""), words[2], location))
    if len(components) != int(match.group(1)):
        raise Fault(f"COMPONENTS declares {match.group(1)} entries and holds {len(components)}")
    return die, rows, components


def read_outline(path, die):
    if not Path(path).is_file():
        raise Fault(f"{path} is missing")
    areas = dict(re.findall(r"^export (DIE_AREA|CORE_AREA) = (.+)$", Path(path).read_text(), re.M))
    if set(areas) != {"DIE_AREA", "CORE_AREA"}:
        raise Fault(f"{path} lacks DIE_AREA or CORE_AREA")
    outline_die = tuple(float(value) for value in areas["DIE_AREA"].split())
    if any(abs(a - b) > 0.001 for a, b in zip(outline_die, die)):
        raise Fault(f"the DEF's die {die[2]:.3f} x {die[3]:.3f} um is not the outline's "
                    f"{outline_die[2]:.3f} x {outline_die[3]:.3f} um, so the DEF is older than {path}")
    return tuple(float(value) for value in areas["CORE_AREA"].split())


def overlap(low_a, high_a, low_b, high_b):
    return min(high_a, high_b) - max(low_a, low_b)


def overlaps(box, region):
    return overlap(box[0], box[2], region[0], region[2]) > 0 and overlap(box[1], box[3], region[1], region[3]) > 0


# Pairs that face along x or y over at least MINIMUM_OVERLAP, with no other block in the gap between them.
# A gap wider than the shallower block of the pair is open core where logic is placed (the space between the
# two ingress columns, for one), so it is reported apart and not held to the channel limit.
def facing_gaps(blocks):
    gaps = []
    for axis in (0, 1):
        across = 1 - axis
        for first, (name_a, box_a) in enumerate(blocks):
            for name_b, box_b in blocks[first + 1:]:
                if box_b[axis] >= box_a[axis + 2]:
                    low, high = (name_a, box_a), (name_b, box_b)
                elif box_a[axis] >= box_b[axis + 2]:
                    low, high = (name_b, box_b), (name_a, box_a)
                else:
                    continue
                shared = overlap(box_a[across], box_a[across + 2], box_b[across], box_b[across + 2])
                if shared < MINIMUM_OVERLAP:
                    continue
                start = max(box_a[across], box_b[across])
                region = [0.0] * 4
                region[axis], region[axis + 2] = low[1][axis + 2], high[1][axis]
                region[across], region[across + 2] = start, start + shared
                if any(overlaps(box, region) for name, box in blocks if name not in (name_a, name_b)):
                    continue
                depth = min(box_a[axis + 2] - box_a[axis], box_b[axis + 2] - box_b[axis])
                gaps.append((high[1][axis] - low[1][axis + 2], depth, low[0], high[0]))
    return gaps


def edge_gaps(blocks, core, side, pattern):
    axis = 0 if side in ("west", "east") else 1
    across = 1 - axis
    toward_low = side in ("west", "south")
    gaps = []
    for name, box in blocks:
        if not pattern.fullmatch(name[0]) and not pattern.fullmatch(name[1]):
            continue
        region = list(box)
        if toward_low:
            region[axis] = core[axis]
            region[axis + 2] = box[axis]
        else:
            region[axis] = box[axis + 2]
            region[axis + 2] = core[axis + 2]
        if any(overlaps(other, region) for other_name, other in blocks if other_name != name):
            continue
        gap = box[axis] - core[axis] if toward_low else core[axis + 2] - box[axis + 2]
        gaps.append((max(gap, 0.0), name[0], side))
    return gaps


def check(args):
    sizes, masters = read_lefs(args.lef)
    die, rows, components = read_def(args.def_file)
    if args.outline:
        core = read_outline(args.outline, die)
    else:
        heights = sorted({row[1] for row in rows})
        row_height = min((b - a for a, b in zip(heights, heights[1:])), default=0.27)
        core = (min(row[0] for row in rows), min(row[1] for row in rows),
                max(row[2] for row in rows), max(row[3] for row in rows) + row_height)

    blocks = []
    for name, master, location in components:
        if KIT_CELL.match(master):
            continue
        if master not in sizes:
            raise Fault(f"{name} is a {master}, which no LEF given describes")
        if master not in masters:
            continue
        if location is None:
            raise Fault(f"{name} is not placed")
        x, y, orientation = location
        width, height = sizes[master]
        if orientation in TURNED:
            width, height = height, width
        blocks.append(((name, master), (x, y, x + width, y + height)))
    if len(blocks) < 2:
        raise Fault(f"{len(blocks)} blocks, no pair to measure")
    for first, (name_a, box_a) in enumerate(blocks):
        for name_b, box_b in blocks[first + 1:]:
            if overlaps(box_a, box_b):
                raise Fault(f"{name_a[0]} overlaps {name_b[0]}")

    pairs = facing_gaps(blocks)
    channels = [(gap, f"between {low[0]} and {high[0]}") for gap, depth, low, high in pairs if gap <= depth]
    open_gaps = [gap for gap, depth, *_ in pairs if gap > depth]
    for entry in args.edge:
        side, _, pattern = entry.partition(":")
        if side not in SIDES or not pattern:
            raise Fault(f"--edge {entry} is not SIDE:PATTERN")
        found = edge_gaps(blocks, core, side, re.compile(pattern))
        if not found:
            raise Fault(f"--edge {entry} matches no block on that side")
        channels += [(gap, f"between {name} and the {side} core edge") for gap, name, side in found]

    if args.list:
        for gap, where in sorted(channels):
            print(f"channel {gap:8.3f} um {where}")
    widest = max(channels, default=(0.0, "nowhere"))
    print(f"FIGURE blocks {len(blocks)}")
    print(f"FIGURE channels {len(channels)}")
    print(f"FIGURE open_gaps {len(open_gaps)}")
    print(f"FIGURE widest_open_gap_um {max(open_gaps, default=0.0):.3f}")
    print(f"FIGURE widest_channel_um {widest[0]:.3f}")
    if not channels:
        raise Fault("no channel found")
    if widest[0] > args.limit:
        over = sum(1 for gap, _ in channels if gap > args.limit)
        raise Fault(f"widest channel {widest[0]:.3f} um {widest[1]}, {over} over the limit of {args.limit:g} um")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--lef", action="append", default=[], help="LEF of the macros and partition blocks")
    parser.add_argument("--outline", help="the floorplan's DIE_AREA and CORE_AREA, by default the core is the rows' extent")
    parser.add_argument("--edge", action="append", default=[],
                        help="SIDE:PATTERN, blocks (instance or master) meant to stand against that core edge")
    parser.add_argument("--limit", type=float, default=CHANNEL_LIMIT)
    parser.add_argument("--list", action="store_true", help="print every channel")
    args = parser.parse_args()
    try:
        check(args)
    except Fault as fault:
        print(f"CHECK FAIL channels: {fault}")
        return 1
    print("CHECK PASS channels")
    return 0


if __name__ == "__main__":
    sys.exit(main())
