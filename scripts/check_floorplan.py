#!/usr/bin/env python3
import argparse
import re
import sys
import tomllib
from pathlib import Path

# Placement adds port and repair buffers to the 63% of the outline, and a few points of legalization slack are
# normal. Below 60% the outline did not come from this netlist; above 70% repair has grown the design by more
# than the routing margin of the floorplan allows.
UTILIZATION_BAND = (0.60, 0.70)
MACRO_EDGE_DISTANCE = 10.0
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
PLAIN_FLOPS = re.compile(r"^(DFFHQN|DFFHQ|DFFLQN|DFFLQ)x\d_")
SCAN_FLOPS = re.compile(r"^SDF[HL]x\d_")
ROTATE = {
    "N": lambda x, y: (x, y), "W": lambda x, y: (-y, x), "S": lambda x, y: (-x, -y), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FW": lambda x, y: (-y, -x), "FS": lambda x, y: (x, -y), "FE": lambda x, y: (y, x),
}
SIDES = {"west": (-1, 0), "east": (1, 0), "south": (0, -1), "north": (0, 1)}

# top: partitions' north edges near the die's or the port buffers' strip, and their gaps, in um; memories within
# this share of the core width; a port buffer's centre within this distance of its pin along the edge, in um
PARTITION_EDGE = 2.0
PARTITION_GAP = (5.0, 6.0)
SOUTH_WEST = (0.15,)
PORT_BUFFER_REACH = 1.0
STRIP_CLASSES = ("CORE WELLTAP", "ENDCAP", "CORE SPACER")
# cells that may stand in the blocked rows beside the partitions
BAND_CLASSES = ("CORE WELLTAP", "ENDCAP")


def read_lefs(paths):
    masters = {}
    name = pin = None
    for path in paths:
        for line in Path(path).read_text().splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": (0.0, 0.0), "class": "", "pins": []}
            elif name and words[0] == "END" and words[1:] == [name]:
                name = None
            elif name and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "CLASS" and not masters[name]["class"]:
                masters[name]["class"] = " ".join(words[1:])
            elif name and words[0] == "PIN":
                pin = {"use": "SIGNAL", "rects": []}
                masters[name]["pins"].append(pin)
            elif name and pin is not None and words[0] == "USE":
                pin["use"] = words[1]
            elif name and pin is not None and words[0] == "RECT":
                pin["rects"].append(tuple(float(word) for word in words[1:5]))
    return masters


def read_def(path):
    text = Path(path).read_text()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / scale for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY (\d+) STEP (\S+) (\S+)", text, re.M):
        x, y, across, up, step_x, step_y = (float(value) for value in match.groups())
        rows.append((x / scale, y / scale, (x + across * max(step_x, 1)) / scale, y / scale))

    def section(name):
        match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.M | re.S)
        return [statement.strip() for statement in match.group(1).split(";") if statement.strip()] if match else []

    components = []
    for statement in section("COMPONENTS"):
        words = statement.split()
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (\S+) (\S+) \) (\S+)", statement)
        if place:
            components.append((words[1], words[2], float(place.group(1)) / scale, float(place.group(2)) / scale,
                               place.group(3)))
        else:
            components.append((words[1], words[2], None, None, None))

    pins = []
    for statement in section("PINS"):
        if "USE POWER" in statement or "USE GROUND" in statement:
            continue
        name = statement.split()[1]
        layer = re.search(r"\+ LAYER (\S+)", statement)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (\S+) (\S+) \)", statement)
        pins.append((name, layer.group(1) if layer else None,
                     (float(place.group(1)) / scale, float(place.group(2)) / scale) if place else None))

    nets = {}
    for statement in section("NETS"):
        head = statement.split(" + ")[0]
        nets[head.split()[1]] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
    wire_layers = set(re.findall(r"(?:ROUTED|NEW) (M\d)\b", "\n".join(section("NETS"))))

    regions = {}
    for statement in section("REGIONS"):
        boxes = re.findall(r"\( (\S+) (\S+) \) \( (\S+) (\S+) \)", statement)
        regions[statement.split()[1]] = [tuple(float(value) / scale for value in box) for box in boxes]
    fences = {}
    for statement in section("GROUPS"):
        words = statement.split()
        region = re.search(r"\+ REGION (\S+)", statement)
        members = words[2:words.index("+")] if "+" in words else words[2:]
        fences[words[1]] = (regions.get(region.group(1), []) if region else [], members)

    # hard placement blockages, without the soft and partial ones
    blockages = []
    for statement in section("BLOCKAGES"):
        if statement.split()[1] != "PLACEMENT" or "SOFT" in statement or "PARTIAL" in statement:
            continue
        for box in re.findall(r"\( (\S+) (\S+) \) \( (\S+) (\S+) \)", statement):
            blockages.append(tuple(float(value) / scale for value in box))
    return die, rows, components, pins, nets, wire_layers, fences, blockages


def read_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*(?:override\s+)?export\s+(\w+)\s*[:?]?=\s*(.*)", line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
    return settings


def pin_order_lines(path):
    # the rows under the header, past the note of the script that wrote the file
    return [line for line in Path(path).read_text().splitlines() if not line.startswith("#")][1:]


def read_pin_order(path):
    order = {}
    for line in pin_order_lines(path):
        edge, layer, _, _, port = line.split()
        order[port] = (edge, layer)
    return order


def pin_side(master, orientation):
    width, height = master["size"]
    counts = {}
    for pin in master["pins"]:
        if pin["use"] != "SIGNAL":
            continue
        for x0, y0, x1, y1 in pin["rects"]:
            distance = {"west": x0, "east": width - x1, "south": y0, "north": height - y1}
            side = min(distance, key=distance.get)
            counts[side] = counts.get(side, 0) + 1
    side = max(counts, key=counts.get)
    vector = ROTATE[orientation](*SIDES[side])
    return next(name for name, normal in SIDES.items() if normal == vector)


def edge_of(point, die, tolerance=0.5):
    x, y = point
    distance = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    edge = min(distance, key=distance.get)
    return edge if distance[edge] <= tolerance else "inside"


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def covered(low, high, spans):
    # whether the spans, taken together, cover low to high
    for start, end in sorted(spans):
        if start > low + 1e-6:
            break
        low = max(low, end)
    return low >= high - 1e-6


def check_top_macros(check, args, lefs, die, core, rows, row_height, components, placed, blockages, halo_y):
    # partitions: R0, in a row along the north edge in the order of their names, about 5 um apart
    partitions = sorted(((name, box, orientation) for name, (master, box, orientation) in placed.items()
                         if master == args.partition), key=lambda item: item[1][0])
    names = [name for name, *_ in partitions]
    wanted = sorted(names, key=lambda name: [int(part) if part.isdigit() else part
                                             for part in re.split(r"(\d+)", name)])
    check("partition row", names == wanted and len({round(box[1], 3) for _, box, _ in partitions}) == 1,
          f"{' '.join(names)} west to east, at y {' '.join(f'{box[1]:.3f}' for _, box, _ in partitions)}")
    turned = [name for name, _, orientation in partitions if orientation != "N"]
    check("partition R0", not turned, f"{len(partitions) - len(turned)} of {len(partitions)} {' '.join(turned)}")
    top = max(box[3] for _, box, _ in partitions) if partitions else die[3]
    strip = sorted(row[1] for row in rows if row[1] >= top + halo_y)
    if strip:
        under = strip[0] - top
        edge = die[3] - strip[-1] - row_height
        check("partition edge", 0.0 <= under <= PARTITION_EDGE and 0.0 <= edge <= PARTITION_EDGE,
              f"{under:.3f} um below a strip of {len(strip)} rows, which ends {edge:.3f} um below the north edge")
    else:
        check("partition edge", 0.0 <= die[3] - top <= PARTITION_EDGE, f"{die[3] - top:.3f} um below the north edge")
    gaps = [b[0] - a[2] for (_, a, _), (_, b, _) in zip(partitions, partitions[1:])]
    check("partition gaps", all(PARTITION_GAP[0] <= gap <= PARTITION_GAP[1] for gap in gaps),
          f"{' '.join(f'{gap:.3f}' for gap in gaps)} um, band {PARTITION_GAP[0]} to {PARTITION_GAP[1]}")

    # Beside the partitions the rows are blocked to cells, apart from their taps and end caps, since the gaps carry
    # wires only.
    bottom = min(box[1] for _, box, _ in partitions) - halo_y
    band_top = top + halo_y
    band_rows = [row for row in rows if row[1] + row_height > bottom and row[1] < band_top]
    taps = []
    high_cells = []
    for name, master, x, y, _ in components:
        kind = lefs.get(master, {}).get("class", "")
        if y is None or kind.startswith("BLOCK"):
            continue
        width, height = lefs.get(master, {"size": (0, 0)})["size"]
        if y + height > bottom and y < band_top:
            if kind in BAND_CLASSES:
                taps.append((x, y, x + width))
            else:
                high_cells.append(name)
    open_rows = []
    for row in band_rows:
        spans = [(box[0], box[2]) for box in blockages
                 if box[1] <= row[1] + 1e-6 and box[3] >= row[1] + row_height - 1e-6]
        spans += [(x0, x1) for x0, y, x1 in taps if abs(y - row[1]) < 1e-6]
        if not covered(row[0], row[2], spans):
            open_rows.append(row)
    check("partition band", not open_rows and not high_cells,
          f"{len(band_rows)} row pieces beside the partitions, {len(open_rows)} of them open to cells, "
          f"{len(high_cells)} cells {' '.join(high_cells[:3])}")

    # memories of the top in its south-west, pins facing the logic between their columns
    memories = [(name, master, box, orientation) for name, (master, box, orientation) in placed.items()
                if master != args.partition]
    if memories:
        middle = (min(box[0] for _, _, box, _ in memories) + max(box[2] for _, _, box, _ in memories)) / 2
    for name, master, box, orientation in memories:
        corner = box[2] <= core[0] + SOUTH_WEST[0] * (core[2] - core[0]) and box[3] <= bottom
        check("macro corner", corner, f"{name} at {box[0]:.2f} {box[1]:.2f}, in the south-west below the partitions")
        facing = pin_side(lefs[master], orientation)
        inward = "east" if (box[0] + box[2]) / 2 < middle else "west"
        check("macro pins", facing == inward, f"{name} {orientation}, pins face {facing}, its bank logic is {inward}")


def check_top_pins(check, args, pins, placed):
    # each link pin right over its partition's own pin, on the same layer
    partition_pins = {}
    for line in pin_order_lines(args.partition_pins):
        edge, layer, x, _, port = line.split()
        if edge == "north":
            partition_pins[port] = (layer, float(x))
    off = []
    link = 0
    for name, layer, point in pins:
        match = re.match(r"^lnk(\d+)_(.*)$", name)
        if not match or point is None:
            continue
        link += 1
        instance = f"u_port{match.group(1)}"
        own = partition_pins.get("lnk_" + match.group(2))
        if instance not in placed or own is None:
            off.append(f"{name} has no partition pin")
        elif layer != own[0] or abs(point[0] - (placed[instance][1][0] + own[1])) > 0.001:
            off.append(f"{name} {layer} at {point[0]:.3f}, not over {instance} at {placed[instance][1][0] + own[1]:.3f}")
    check("link pins", link and not off, f"{link - len(off)} of {link} over their partition's pins; " + "; ".join(off[:3]))

    # each channel's pins together in its own slot, channels west to east
    spans = {}
    for name, layer, point in pins:
        match = re.match(r"^wch(\d+)_", name)
        if match and point is not None:
            low, high = spans.get(int(match.group(1)), (point[0], point[0]))
            spans[int(match.group(1))] = (min(low, point[0]), max(high, point[0]))
    order = [spans[channel] for channel in sorted(spans)]
    apart = all(a[1] < b[0] for a, b in zip(order, order[1:]))
    check("channel slots", spans and apart,
          "; ".join(f"wch{channel} {low:.1f} to {high:.1f}" for channel, (low, high) in sorted(spans.items())[:3]) + " ...")


def check_port_buffers(check, lefs, components, pins, nets, top):
    # each link port reaches its partition's pin through one buffer of its own, in the strip over the partitions
    # and under its pin, and the strip holds nothing else but taps and fill
    where = {name.replace("\\", ""): (master, x, y) for name, master, x, y, _ in components}
    terminals = {}
    for net, connections in nets.items():
        for component, pin in connections:
            terminals.setdefault(component.replace("\\", ""), []).append((pin, net))
    buffers = set()
    off = []
    links = 0
    for name, _, point in pins:
        match = re.match(r"^lnk(\d+)_", name)
        if not match:
            continue
        links += 1
        net = next((net for pin, net in terminals.get("PIN", []) if pin == name), None)
        loads = [component.replace("\\", "") for component, _ in nets.get(net, []) if component != "PIN"]
        if len(loads) != 1 or not where.get(loads[0], ("",))[0].startswith("BUF"):
            off.append(f"{name} meets {' '.join(loads[:2]) or 'nothing'}")
            continue
        buffer = loads[0]
        master, x, y = where[buffer]
        inner = [other for _, other in terminals.get(buffer, []) if other != net]
        partition_side = [component for other in inner for component, _ in nets.get(other, [])
                          if component.replace("\\", "") != buffer]
        if partition_side != [f"u_port{match.group(1)}"]:
            off.append(f"{name} through {buffer} to {' '.join(partition_side[:2]) or 'nothing'}")
            continue
        centre = x + lefs[master]["size"][0] / 2 if x is not None else None
        if centre is None or point is None or y < top or abs(centre - point[0]) > PORT_BUFFER_REACH:
            off.append(f"{buffer} at {x} {y}, not in the strip under {name}")
            continue
        buffers.add(buffer)
    strangers = [name for name, (master, x, y) in where.items()
                 if y is not None and y >= top and name not in buffers
                 and not lefs.get(master, {}).get("class", "").startswith(("BLOCK",) + STRIP_CLASSES)]
    check("port buffers", links and not off and not strangers,
          f"{links - len(off)} of {links} link ports through a buffer of their own under the pin, "
          f"{len(strangers)} other cells in the strip; " + "; ".join((off + strangers)[:3]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--pin-order", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--partition", help="master of the hardened partitions, at a top")
    parser.add_argument("--partition-pins", help="the partition's pin order, at a top")
    args = parser.parse_args()

    lefs = read_lefs(args.lef)
    die, rows, components, pins, nets, wire_layers, fences, blockages = read_def(args.def_file)
    settings = read_settings(args.config)
    with open(args.limits, "rb") as handle:
        top_layer = tomllib.load(handle)["routing"]["top_layer"]
    order = read_pin_order(args.pin_order)
    results = []

    def check(name, good, detail):
        print(f"{'pass' if good else 'FAIL'}  {name:<14} {detail}")
        results.append(good)

    heights = sorted({row[1] for row in rows})
    row_height = min((b - a for a, b in zip(heights, heights[1:])), default=0.27)
    core = (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[2] for row in rows), max(row[3] for row in rows) + row_height)
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    unknown = sorted({master for _, master, *_ in components if master not in lefs})
    check("masters", not unknown, f"{len(unknown)} cells without a LEF view {' '.join(unknown[:5])}")

    # utilization, a target of the partition alone
    area = sum(lefs[master]["size"][0] * lefs[master]["size"][1] for _, master, *_ in components if master in lefs)
    utilization = area / core_area
    low, high = UTILIZATION_BAND
    if not args.partition:
        check("utilization", low <= utilization <= high,
              f"{utilization:.3f} of a {core[2] - core[0]:.1f} x {core[3] - core[1]:.1f} um core, band {low} to {high}")

    # macros: placed, apart, nothing placed in their halo
    halo_x = float(settings.get("MACRO_ROWS_HALO_X", 0))
    halo_y = float(settings.get("MACRO_ROWS_HALO_Y", 0))
    macros = [component for component in components if lefs.get(component[1], {}).get("class", "").startswith("BLOCK")]
    unplaced = [name for name, _, x, *_ in macros if x is None]
    check("macros placed", not unplaced, f"{len(macros) - len(unplaced)} of {len(macros)} {' '.join(unplaced[:5])}")
    boxes = []
    placed = {}
    for name, master, x, y, orientation in macros:
        if x is None:
            continue
        width, height = lefs[master]["size"]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = (x, y, x + width, y + height)
        boxes.append(box)
        placed[name] = (master, box, orientation)
    clashes = [(a, b) for index, a in enumerate(boxes) for b in boxes[index + 1:] if overlaps(a, b)]
    check("macro overlap", not clashes, f"{len(clashes)} overlapping pairs {' '.join(map(str, clashes[:2]))}")

    if args.partition:
        check_top_macros(check, args, lefs, die, core, rows, row_height, components, placed, blockages, halo_y)
    else:
        # memories near an edge, pins facing the centre
        for name, (master, box, orientation) in placed.items():
            gaps = {"west": box[0] - core[0], "east": core[2] - box[2], "south": box[1] - core[1], "north": core[3] - box[3]}
            edge = min(gaps, key=gaps.get)
            check("macro edge", gaps[edge] <= MACRO_EDGE_DISTANCE, f"{name} {gaps[edge]:.2f} um from the {edge} edge")
            facing = pin_side(lefs[master], orientation)
            wanted = {"west": "east", "east": "west", "south": "north", "north": "south"}[edge]
            check("macro pins", facing == wanted, f"{name} {orientation}, pins face {facing}, the centre is {wanted}")

    halos = [(box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y) for box in boxes]
    row_hits = [row for row in rows if any(overlaps((row[0], row[1], row[2], row[3] + row_height), halo)
                                           for halo in halos)]
    check("keep-out rows", not row_hits, f"{len(row_hits)} row pieces in a macro halo of {halo_x} x {halo_y} um")
    cell_hits = []
    for name, master, x, y, orientation in components:
        if x is None or lefs.get(master, {}).get("class", "").startswith("BLOCK") or master not in lefs:
            continue
        width, height = lefs[master]["size"]
        if any(overlaps((x, y, x + width, y + height), halo) for halo in halos):
            cell_hits.append(name)
    check("keep-out cells", not cell_hits, f"{len(cell_hits)} cells in a macro halo {' '.join(cell_hits[:5])}")

    # port register banks and units: every member stands in its region
    where = {name: (master, x, y) for name, master, x, y, _ in components}
    for fence, (boxes, members) in fences.items():
        outside = []
        for member in members:
            master, x, y = where.get(member.replace("\\", ""), where.get(member, (None, None, None)))
            width, height = lefs.get(master, {"size": (0.0, 0.0)})["size"]
            # the legalizer lets a cell overhang the far edge of its region by part of its width
            if x is None or not any(box[0] <= x + width / 2 <= box[2] and box[1] <= y + height / 2 <= box[3]
                                    for box in boxes):
                outside.append(member)
        check("fence", boxes and not outside, f"{fence}: {len(members) - len(outside)} of {len(members)} cells "
              f"inside {' '.join(outside[:3])}")

    # pins: edge and layer as the pin order gives them
    wrong = []
    for name, layer, point in pins:
        if name not in order:
            wrong.append(f"{name} not in the pin order")
        elif point is None:
            wrong.append(f"{name} unplaced")
        elif (edge_of(point, die), layer) != order[name]:
            wrong.append(f"{name} {edge_of(point, die)} {layer}, not {' '.join(order[name])}")
    placed_well = len(pins) - len(wrong)
    wrong += [f"{name} missing" for name in sorted(set(order) - {name for name, *_ in pins})]
    check("pin sides", not wrong, f"{placed_well} of {len(order)} ordered pins in place; " + "; ".join(wrong[:4]))

    if args.partition:
        check_top_pins(check, args, pins, placed)
        tops = [box[3] for master, box, _ in placed.values() if master == args.partition]
        check_port_buffers(check, lefs, components, pins, nets, max(tops, default=die[3]))

    # routing layers
    limit = LAYERS.index(top_layer)
    above = sorted({layer for _, layer, _ in pins if layer in LAYERS and LAYERS.index(layer) > limit}
                   | {layer for layer in wire_layers if LAYERS.index(layer) > limit})
    flow_top = settings.get("MAX_ROUTING_LAYER", "")
    check("layers", not above and flow_top in LAYERS and LAYERS.index(flow_top) <= limit,
          f"router's top {flow_top}, pins and wires above {top_layer}: {' '.join(above) or 'none'}")

    # scan: every register a scan flop, but for the asynchronously reset ones
    plain = [name for name, master, *_ in components if PLAIN_FLOPS.match(master)]
    scan = sum(1 for _, master, *_ in components if SCAN_FLOPS.match(master))
    check("scan flops", not plain and scan > 0, f"{scan} scan flops, {len(plain)} plain {' '.join(plain[:3])}")

    print(f"{results.count(True)} passed, {results.count(False)} failed")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
